# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------------

set constraints [file dirname [info script]]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

set_case_analysis 1 [get_ports test_mode]   ;# every clock mux selects scan_clk
set_case_analysis 1 [get_ports scan_en]     ;# every scan flop takes its scan input
set_case_analysis 0 [get_ports core_clk]    ;# the clock muxes pass scan_clk instead
set_case_analysis 0 [get_ports ctl_clk]     ;# the clock muxes pass scan_clk instead

source $constraints/environment.sdc

# ----------------------------------------------------------------------------
# Ports on scan_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every register shifts on scan_clk, so the tester sees all data ports as
# ordinary ports of that clock.
set scan_outside [at_mean_arrival scan_clk]
set shift_in     [get_ports {req_data[*] req_valid[*] axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready scan_in[*]}]
set shift_out    [all_outputs]

set_input_delay  {*}$scan_outside -max 2000 $shift_in
set_input_delay  {*}$scan_outside -min 0    $shift_in
set_output_delay {*}$scan_outside -max 2000 $shift_out
set_output_delay {*}$scan_outside -min 0    $shift_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set async_in [get_ports {core_rst_n ctl_rst_n mbist_mode mbist_start}]

set_input_delay 0 -clock scan_clk $async_in

# In test_mode the resets bypass their synchronizers and reach every register,
# while mbist_mode and mbist_start still enter through synchronizers. None of
# them moves during a shift, so half a scan_clk period bounds them loosely.
set_max_delay 5000 -ignore_clock_latency -from $async_in

# No hold relation exists to an asynchronous edge.
set_false_path -hold -from $async_in
