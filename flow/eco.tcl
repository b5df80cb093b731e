# ----------------------------------------------------------------------------
# eco.tcl
# Repair of the last violations on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ROUTE_DB)

set ::clock_tree_built 1
foreach mode $::env(MODES) {
    read_mode_sdc $mode {slow fast}
}
propagate_all_clocks $::env(MODES)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The ECO reads the router's own extraction, so that the layout depends on
# the committed files alone. Its hold margin covers the measured difference
# from sign-off's extraction.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage before

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

file delete -force $::env(STAGE_DIR)/drc.rpt
remove_fillers
set before [layout_snapshot]

global_route -start_incremental
if {[count_limit_violations]} {
    repair_design
}
if {[worst_slack_all max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[worst_slack_all min] < $::env(ECO_HOLD_MARGIN)} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}[router_options repair_hold]
    set_dont_use $::env(HOLD_CELLS)
}

# Port budgets count from a register near the mean clock arrival. Sign-off
# picks that register at each corner alone, and this session, with both
# corners loaded, one register for both. At SS sign-off's register of the
# release 1.3 layout arrived 14.5 ps earlier than this session's, and a scan
# input that kept 14 ps of hold here missed by 0.4 ps there. Paths from the
# input ports therefore keep PORT_HOLD_MARGIN, with a delay cell ahead of
# each endpoint that does not, where setup has room for it.
unset_dont_use $::env(HOLD_CELLS)
set port_ends {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
        -slack_max $::env(PORT_HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    dict set port_ends [get_full_name $pin] $pin
}
set port_cells 0
dict for {name pin} $port_ends {
    if {[get_property $pin slack_max] < $::env(PORT_HOLD_SETUP_ROOM)} continue
    insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins [list $pin] \
        -buffer_name port_hold_$port_cells -net_name port_hold_net_$port_cells
    incr port_cells
}
set_dont_use $::env(HOLD_CELLS)
puts "eco: [dict size $port_ends] port input endpoints under $::env(PORT_HOLD_MARGIN) ps of hold, $port_cells delay cells added"

# Only new and resized cells move. Every other cell is locked while the
# placement is legalized.
set moved [changed_cells $before]
lock_cells_except $moved
detailed_placement
unlock_cells

set touched [changed_nets $before]
puts "eco: [llength $moved] cells added or resized, [llength $touched] nets touched"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and fillers
# ----------------------------------------------------------------------------

if {[llength $touched]} {
    detailed_route \
        -output_drc $::env(STAGE_DIR)/drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set markers  [count_route_markers $::env(STAGE_DIR)/drc.rpt]
puts "eco: $markers router violations, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Save, then time on extracted wires
# ----------------------------------------------------------------------------

check_macros
check_supplies
write_db  $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage eco [list router_violations $markers antenna_violations $antennas \
    changed_cells [llength $moved] touched_nets [llength $touched]]
