// ----------------------------------------------------------------------------
// cell_clock_mux.sv
// Clock multiplexer on a fixed kit cell
// ----------------------------------------------------------------------------

module cell_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // The kit has no two-input multiplexer. AO22 passes either clock without
  // inversion, and as a placed instance it gives the constraints a fixed pin
  // that synthesis will not restructure.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
