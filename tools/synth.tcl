# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of monetite_sch with gatesyn
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the time unit.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
    read_lef $lef
}

# DFFHQx4 and the latches have no scan twin, and the swap after the floorplan
# needs one for every register.
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $::env(TOP) -parameter QUEUE_DEPTH=$::env(QUEUE_DEPTH) {*}$::env(RTL_FILES)

# Registers keep their names and stay even where they are equal or constant
# from reset, so the register-by-register check of the layout can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_checks -path_count 20 > $::env(SYNTH_DIR)/timing.rpt
write_netlist $::env(SYNTH_NETLIST)
