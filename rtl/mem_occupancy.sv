// ----------------------------------------------------------------------------
// mem_occupancy.sv
// Occupancy bank macro with BIST input selection
// ----------------------------------------------------------------------------

module mem_occupancy (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        bist_active,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_ren,
  input  logic [6:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask
);

  logic        ram_ren;
  logic [6:0]  ram_raddr;
  logic        ram_wen;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic        read_clk;
  logic        write_clk;

  assign ram_ren   = bist_active ? bist_ren   : ren;
  assign ram_raddr = bist_active ? bist_raddr : raddr;
  assign ram_wen   = bist_active ? bist_wen   : wen;
  assign ram_waddr = bist_active ? bist_waddr : waddr;
  assign ram_wdata = bist_active ? bist_wdata : wdata;
  assign ram_wmask = bist_active ? bist_wmask : wmask;

  // clock of each port

  cell_macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ram_ren),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  cell_macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ram_wen),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask)
  );

endmodule
