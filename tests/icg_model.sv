// ----------------------------------------------------------------------------
// icg_model.sv
// Latch-based clock gate model for the proofs
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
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
