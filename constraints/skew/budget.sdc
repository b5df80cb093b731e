# ----------------------------------------------------------------------------
# budget.sdc
# Skew budget between the core_clk and ctl_clk ports
# ----------------------------------------------------------------------------

# The level above may deliver a ctl_clk edge up to 20 ps before or after the
# core_clk edge that it is aligned with, at every corner. Paths between the
# two clocks take that offset in both directions on top of the uncertainty
# that each clock has alone: 35 ps setup and 8 ps hold.
set port_skew 20

set_clock_uncertainty -setup [expr {35 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup [expr {35 + $port_skew}] -from [get_clocks ctl_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from [get_clocks ctl_clk]  -to [get_clocks core_clk]
