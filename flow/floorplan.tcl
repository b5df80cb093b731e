# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, taps, power grid, pins and scan swap
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_flow_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die    [$block getDieArea]
set core   [$block getCoreArea]
set die_w  [expr {double([$die dx]) / $dbu}]
set die_h  [expr {double([$die dy]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------------
# Macros, taps and grid
# ----------------------------------------------------------------------------

source flow/macros.tcl

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO) \
    -halo_width_y   $::env(MACRO_HALO)

source flow/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins.tcl

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl
global_connect

# ----------------------------------------------------------------------------
# Checks and save
# ----------------------------------------------------------------------------

check_macros
check_supplies

write_db  $::env(STAGE_DIR)/floorplan.odb
write_def $::env(STAGE_DIR)/floorplan.def
