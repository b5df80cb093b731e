# ----------------------------------------------------------------------------
# mbist.sdc
# Memory BIST mode constraints
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]   ;# clock muxes select core_clk and ctl_clk
set_case_analysis 0 [get_ports scan_en]     ;# scan flops take functional data
set_case_analysis 0 [get_ports scan_clk]    ;# the scan clock is stopped

# mbist_mode reaches only its synchronizer, and the memories follow the
# synchronized level, so no case analysis can select the BIST paths. This
# mode times the same paths as func, with mbist_mode as an asynchronous input.

source $constraints/environment.sdc
source $constraints/interfaces.sdc
