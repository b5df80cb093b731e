# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $::env(FLOORPLAN_DB)
read_flow_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, which hides its load from
# repair. It is freed for the repair so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

global_connect
check_macros
check_supplies
check_endpoints

estimate_parasitics -placement
source flow/report.tcl

write_db  $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
