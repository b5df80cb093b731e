// ----------------------------------------------------------------------------
// sync_reset.sv
// Reset synchronizer with early and registered outputs
// ----------------------------------------------------------------------------

module sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Assertion is synchronous as well, because the scan flops have no
  // asynchronous reset. The clock must run while the reset input is low.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // scan bypass
  assign rst_early = test_mode ? ~rst_n_in : stage2;
  assign rst       = test_mode ? ~rst_n_in : stage3;

endmodule
