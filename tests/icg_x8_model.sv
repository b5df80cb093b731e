// ----------------------------------------------------------------------------
// icg_x8_model.sv
// Latch-based model of the macro clock gate cell
// ----------------------------------------------------------------------------

module ICGx8DC_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled <= ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
