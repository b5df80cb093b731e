// ----------------------------------------------------------------------------
// mem_map.sv
// Connection map bank macro with BIST input selection
// ----------------------------------------------------------------------------

module mem_map (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         bist_active,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic         ram_clk;

  assign ram_ce    = bist_active ? bist_ce    : ce;
  assign ram_we    = bist_active ? bist_we    : we;
  assign ram_addr  = bist_active ? bist_addr  : addr;
  assign ram_wdata = bist_active ? bist_wdata : wdata;

  // macro clock

  cell_macro_clock_gate u_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
