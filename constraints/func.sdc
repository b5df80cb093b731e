# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

source $constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]   ;# clock muxes select core_clk and ctl_clk
set_case_analysis 0 [get_ports scan_en]     ;# scan flops take functional data
set_case_analysis 0 [get_ports scan_clk]    ;# the scan clock is stopped

source $constraints/environment.sdc
source $constraints/interfaces.sdc
