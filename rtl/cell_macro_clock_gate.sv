// ----------------------------------------------------------------------------
// cell_macro_clock_gate.sv
// Clock gate for one SRAM clock pin
// ----------------------------------------------------------------------------

module cell_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The strongest kit gate drives the 25 fF macro clock pin on its own, well
  // inside the clock slew limit at the slow corner, where the smallest gate
  // would give about 290 ps.
  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
