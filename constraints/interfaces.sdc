# ----------------------------------------------------------------------------
# interfaces.sdc
# Port budgets and asynchronous inputs for func and mbist
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Fabric buses on core_clk
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set fabric_in    [get_ports {req_data[*] req_valid[*]}]
set fabric_out   [get_ports {req_ready grant_* map_*}]

set_input_delay  {*}$core_outside -max 450 $fabric_in
set_input_delay  {*}$core_outside -min 0   $fabric_in
set_output_delay {*}$core_outside -max 500 $fabric_out
set_output_delay {*}$core_outside -min 0   $fabric_out

# ----------------------------------------------------------------------------
# BIST status on core_clk
# ----------------------------------------------------------------------------

set bist_out [get_ports {mbist_done mbist_fail}]

set_output_delay {*}$core_outside -max 500 $bist_out
set_output_delay {*}$core_outside -min 0   $bist_out

# ----------------------------------------------------------------------------
# AXI4-Lite slave on ctl_clk
# ----------------------------------------------------------------------------

set control_outside [at_mean_arrival ctl_clk]
set axi_in          [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_out         [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]

set_input_delay  {*}$control_outside -max 1100 $axi_in
set_input_delay  {*}$control_outside -min 0    $axi_in
set_output_delay {*}$control_outside -max 1100 $axi_out
set_output_delay {*}$control_outside -min 0    $axi_out

# ----------------------------------------------------------------------------
# Scan ports on core_clk
# ----------------------------------------------------------------------------

# The chains are idle outside shift, but their ends are real paths. They take
# the fabric budgets so that every endpoint has a check.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

set_input_delay  {*}$core_outside -max 450 $scan_in
set_input_delay  {*}$core_outside -min 0   $scan_in
set_output_delay {*}$core_outside -max 500 $scan_out
set_output_delay {*}$core_outside -min 0   $scan_out

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set core_async    [get_ports {core_rst_n mbist_mode mbist_start}]
set control_async [get_ports ctl_rst_n]

set_input_delay 0 -clock core_clk $core_async
set_input_delay 0 -clock ctl_clk  $control_async

# The resets and BIST pins may change at any time and reach only the first
# stage of their synchronizers. Their wire to that stage is bounded to one
# core_clk period so the synchronizer keeps its full settling time.
set_max_delay 1120 -ignore_clock_latency -from [concat $core_async $control_async]

# No hold relation exists to an asynchronous edge.
set_false_path -hold -from [concat $core_async $control_async]
