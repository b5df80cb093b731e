# ----------------------------------------------------------------------------
# clocks.sdc
# Core and control clocks for func and mbist
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1120 [get_ports core_clk]

# ----------------------------------------------------------------------------
# ctl_clk
# ----------------------------------------------------------------------------

# ctl_clk is divided from core_clk outside the block with aligned rising
# edges. Defining it as a generated clock at its own port makes the two one
# domain, so their paths are single-cycle and need no exception.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 [get_ports ctl_clk]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [get_clocks {core_clk ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ctl_clk}]

# The level above may deliver a ctl_clk edge up to 20 ps before or after the
# core_clk edge that it is aligned with, at every corner. Paths between the
# two clocks take that offset in both directions on top of the uncertainty
# of each clock alone.
set port_skew 20

set_clock_uncertainty -setup [expr {35 + $port_skew}] -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup [expr {35 + $port_skew}] -from [get_clocks ctl_clk]  -to [get_clocks core_clk]
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from [get_clocks ctl_clk]  -to [get_clocks core_clk]
