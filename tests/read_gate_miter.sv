// ----------------------------------------------------------------------------
// read_gate_miter.sv
// Occupancy bank read gate against a copy with one change
// ----------------------------------------------------------------------------

// Both copies see the same free inputs, test_enable included, and write the
// same words, so their arrays stay equal. The read register of each copy
// loads only at an edge with its read enable set, which both copies share.
module read_gate_miter (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        bist_active,
  input  logic        ren,
  input  logic [6:0]  raddr,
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

  // ==========================================================================
  // Copies
  // ==========================================================================

  logic [63:0] reference_rdata;
  logic [63:0] changed_rdata;

  mem_occupancy u_reference (
    .clk         (clk),
    .test_enable (test_enable),
    .bist_active (bist_active),
    .ren         (ren),
    .raddr       (raddr),
    .rdata       (reference_rdata),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (wdata),
    .wmask       (wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask)
  );

  mem_occupancy_changed u_changed (
    .clk         (clk),
    .test_enable (test_enable),
    .bist_active (bist_active),
    .ren         (ren),
    .raddr       (raddr),
    .rdata       (changed_rdata),
    .wen         (wen),
    .waddr       (waddr),
    .wdata       (wdata),
    .wmask       (wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask)
  );

  // ==========================================================================
  // Output
  // ==========================================================================

  always_comb begin
    assert (changed_rdata == reference_rdata);
  end

  // ==========================================================================
  // Arrays
  // ==========================================================================

  always_comb begin
    assert (u_changed.u_ram.mem == u_reference.u_ram.mem);
  end

endmodule
