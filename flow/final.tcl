# ----------------------------------------------------------------------------
# final.tcl
# Final database, DEF, netlist and timing report
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

read_libraries
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)

set ::clock_tree_built 1
foreach mode $::env(MODES) {
    read_mode_sdc $mode {slow fast}
}
propagate_all_clocks $::env(MODES)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(STAGE_DIR)/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage final [list \
    clock_slew_ps    [format %.1f [worst_clock_pin_slew]] \
    limit_violations [count_limit_violations]]
