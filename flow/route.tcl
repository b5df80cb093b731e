# ----------------------------------------------------------------------------
# route.tcl
# Global route, repair, fillers and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CTS_DB)

set ::clock_tree_built 1
foreach mode $::env(MODES) {
    read_mode_sdc $mode {slow fast}
}
propagate_all_clocks $::env(MODES)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# M8 and M9 carry the bump mesh alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CTS_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A report is written only where gcells overflow, so old ones go first.
foreach report {congestion.rpt congestion_repair.rpt drc.rpt} {
    file delete -force $::env(STAGE_DIR)/$report
}

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
write_guides $::env(STAGE_DIR)/route.guide

estimate_parasitics -global_routing
report_stage groute

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) {*}[router_options repair_hold]
set_dont_use $::env(HOLD_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
set repair_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "route: $repair_cells cells added by repair on global routes"

estimate_parasitics -global_routing
report_stage repair

# Detailed routing starts only with no gcell over its capacity and timing
# nearly met.
set overflow [count_route_markers $::env(STAGE_DIR)/congestion_repair.rpt]
puts "route: $overflow gcells over capacity after repair"

# The incremental route gives up after a few passes, and once left two gcell
# edges one track over. A full route with its congestion rounds clears such
# remains.
# The router keeps the incremental route's markers and writes them into the
# next report when a route adds none, so they are removed first.
if {$overflow} {
    file delete -force $::env(STAGE_DIR)/congestion_repair.rpt
    set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$old_markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $old_markers
    }
    global_route -congestion_iterations 100 \
        -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
    set overflow [count_route_markers $::env(STAGE_DIR)/congestion_repair.rpt]
    puts "route: $overflow gcells over capacity after a full route"
}
if {$overflow} {
    error "global route leaves $overflow gcells over capacity"
}
check_route_gate $::env(ROUTE_GATE)

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna_groute.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
}

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Decaps go in before detailed routing, so the router sees their rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc $::env(STAGE_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]
set markers  [count_route_markers $::env(STAGE_DIR)/drc.rpt]
puts "route: $markers router violations, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Save, then time on extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
check_macros
check_supplies
write_db  $::env(STAGE_DIR)/route.odb
write_def $::env(STAGE_DIR)/route.def

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage route [list router_violations $markers antenna_violations $antennas \
    repair_cells $repair_cells]
