// ----------------------------------------------------------------------------
// sch_timebase.sv
// Initialization sweep, phase, slot and frame counters
// ----------------------------------------------------------------------------

module sch_timebase (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_active,
  output logic        running,
  output logic [2:0]  phase,
  output logic [6:0]  slot,
  output logic [15:0] frame,
  output logic        frame_tick,
  output logic        sweep_active,
  output logic [7:0]  sweep_addr
);

  logic sweeping;
  logic counting;
  logic sweep_last;

  assign sweep_last = &sweep_addr;

  // The sweep starts again while BIST runs, and both flags are masked until
  // it ends, so the first cycle after BIST sweeps address 0.
  always_ff @(posedge clk) begin
    if (rst || bist_active) begin
      sweeping   <= 1'b1;
      counting   <= 1'b0;
      sweep_addr <= '0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_last) begin
        sweeping <= 1'b0;
        counting <= 1'b1;
      end
    end
  end

  assign sweep_active = sweeping & ~bist_active;
  assign running      = counting & ~bist_active;

  // slot and frame counters
  always_ff @(posedge clk) begin
    if (rst || !counting) begin
      phase <= '0;
      slot  <= '0;
      frame <= '0;
    end else begin
      phase <= phase + 3'd1;
      if (&phase)
        slot <= slot + 7'd1;
      if (frame_tick)
        frame <= frame + 16'd1;
    end
  end

  assign frame_tick = running & (&slot) & (&phase);

endmodule
