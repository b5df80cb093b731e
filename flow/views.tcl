# ----------------------------------------------------------------------------
# views.tcl
# Timing model, parasitics and abstract of one corner
# ----------------------------------------------------------------------------

# One session serves one corner. With several corners loaded, a timing model
# takes the slow clock-to-output at every corner, which hides hold at the
# level above.

source flow/common.tcl
source flow/backend.tcl

set corner $::env(VIEW_CORNER)
set name   $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# The constraints are the functional ones without the input driving cells,
# which a model would count into every arc from an input.
set ::clock_tree_built 1
read_flow_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
puts [format "views: %s setup %.1f ps, hold %.1f ps, clock pin slew %.1f ps" $corner \
    [worst_slack -max] [worst_slack -min] [worst_clock_pin_slew]]

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views/$name.v
    write_sdc $views/$name.sdc
}
