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

# Solve (aspect * h - 2 margin) (h - 2 margin) = core area for the die height
# h, then round the die up to whole rows and sites. The margin is a multiple
# of both the row height and the M4 pitch, so macros flush with the south core
# edge have their pins on M4 tracks.
set margin    $::env(CORE_MARGIN)
set aspect    $::env(DIE_ASPECT_RATIO)
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set linear    [expr {2.0 * $margin * ($aspect + 1)}]
set constant  [expr {4.0 * $margin * $margin - $core_area}]
set die_h     [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set die_h     [expr {ceil($die_h / 0.27) * 0.27}]
set die_w     [expr {ceil($aspect * $die_h / 0.054) * 0.054}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_w [expr {$die_w - 2 * $margin}]
set core_h [expr {$die_h - 2 * $margin}]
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
