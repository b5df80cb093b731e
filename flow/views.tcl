# ----------------------------------------------------------------------------
# views.tcl
# Timing model and parasitics of one corner
# ----------------------------------------------------------------------------

# Each session loads one corner alone. With several corners loaded, a model
# takes the slow clock-to-output at every corner, which hides hold misses at
# the level above.

source flow/common.tcl
source flow/backend.tcl

set corner  $::env(VIEW_CORNER)
set library $::env(VIEW_LIBRARY)
set views   $::env(VIEWS_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# The functional constraints without the input driving cells, which a model
# would count into every arc from an input.
set ::clock_tree_built 1
read_flow_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set scenes [lmap scene [sta::scenes] {$scene name}]
if {[llength $scenes] != 1} {
    error "views: [llength $scenes] scenes are loaded ($scenes), so the model would mix corners"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$library.spef
read_spef $views/$library.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name $library -cell_name $::env(DESIGN_NAME) $views/$library.lib
puts [format "views: %s setup %.1f ps, hold %.1f ps, clock pin slew %.1f ps" $library \
    [worst_slack -max] [worst_slack -min] [worst_clock_pin_slew]]
