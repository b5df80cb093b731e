# ----------------------------------------------------------------------------
# synth_units.tcl
# Synthesis of monetite_sch with the units kept apart
# ----------------------------------------------------------------------------

# The units keep their borders, and everything else is as in the production
# synthesis, which flattens.
set_keep_hierarchy {*}$::env(UNIT_MODULES)

source [file join [file dirname [info script]] synth.tcl]
