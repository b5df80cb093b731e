// ----------------------------------------------------------------------------
// monetite_sch.sv
// Clos fabric path scheduler, top level
// ----------------------------------------------------------------------------

module monetite_sch #(
  parameter int QUEUE_DEPTH = 4
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,

  // request bus
  input  logic [63:0]  req_data,
  input  logic [3:0]   req_valid,
  output logic         req_ready,

  // grant bus
  output logic [127:0] grant_data,
  output logic [31:0]  grant_valid,
  output logic         grant_start,
  output logic [6:0]   grant_slot,

  // map bus
  output logic [127:0] map_data,
  output logic [31:0]  map_valid,
  output logic         map_start,
  output logic [6:0]   map_slot,

  // AXI4-Lite slave
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

endmodule
