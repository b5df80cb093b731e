# ----------------------------------------------------------------------------
# abstract.tcl
# LEF abstract and constraints of each mode
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/backend.tcl

set name  $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(TYP_LIB_FILES) $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/$name.lef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every mode is read at all three corners, so that each port budget counts
# from a register near the mean clock arrival at each of them. The written
# files name that register, and need no helper to be read.
set ::clock_tree_built 1
foreach mode $::env(MODES) {
    read_mode_sdc $mode {slow typical fast}
}
propagate_all_clocks $::env(MODES)
foreach mode $::env(MODES) {
    write_sdc -mode $mode $views/${name}_$mode.sdc
}
puts "views: abstract and constraints of [llength $::env(MODES)] modes written"
