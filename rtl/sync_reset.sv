// ----------------------------------------------------------------------------
// sync_reset.sv
// Reset synchronizer with early and registered outputs
// ----------------------------------------------------------------------------

module sync_reset #(
  parameter int DELAY = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_early,
  output logic rst
);

  logic             stage1;
  logic             stage2;
  logic [DELAY-1:0] delay;

  // Assertion is synchronous as well, because the scan flops have no
  // asynchronous reset. The clock must run while the reset input is low.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // The registered reset follows the early one by DELAY edges, so that the
  // ready outputs have fallen before any register behind them is reset.
  always_ff @(posedge clk) begin
    delay[0] <= stage2;
    for (int index = 1; index < DELAY; index++)
      delay[index] <= delay[index - 1];
  end

  // scan bypass
  logic rst_in;
  logic functional;

  assign rst_in     = ~rst_n_in;
  assign functional = ~test_mode;

  // The bypass stands on fixed kit cells. Left to synthesis it was merged into
  // the logic behind it, and the timer then saw the raw reset reach registers
  // past the synchronizer with test_mode held at 0.
  AO22x1_ASAP7_75t_L u_bypass_early (
    .A1 (rst_in),
    .A2 (test_mode),
    .B1 (stage2),
    .B2 (functional),
    .Y  (rst_early)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (rst_in),
    .A2 (test_mode),
    .B1 (delay[DELAY-1]),
    .B2 (functional),
    .Y  (rst)
  );

endmodule
