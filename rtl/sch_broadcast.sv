// ----------------------------------------------------------------------------
// sch_broadcast.sv
// Map and grant burst broadcaster
// ----------------------------------------------------------------------------

module sch_broadcast (
  input  logic         clk,
  input  logic         rst,

  // time base and control
  input  logic         running,
  input  logic [2:0]   phase,
  input  logic [6:0]   slot,
  input  logic [15:0]  cm_disable,

  // map store read
  output logic         bc_read,
  output logic [6:0]   bc_slot,
  output logic [1:0]   bc_pair,
  input  logic [127:0] bc_map0,
  input  logic [127:0] bc_map1,
  input  logic [63:0]  bc_egress,

  // grant bus
  output logic [127:0] grant_data,
  output logic [31:0]  grant_valid,
  output logic         grant_start,
  output logic [6:0]   grant_slot,

  // map bus
  output logic [127:0] map_data,
  output logic [31:0]  map_valid,
  output logic         map_start,
  output logic [6:0]   map_slot,

  // test
  input  logic         scan_en
);

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // Every control flop is loaded one cycle ahead from the phase of the time
  // base, so that the wide data path sees local flops only.

  logic        pair_ready;
  logic        pair_second;
  logic [2:0]  beat;
  logic        swap;
  logic        grant_on;
  logic [15:0] cm_off;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      bc_read     <= 1'b0;
      bc_pair     <= 2'd0;
      bc_slot     <= 7'd0;
      pair_ready  <= 1'b0;
      pair_second <= 1'b0;
      beat        <= 3'd0;
      swap        <= 1'b0;
    end else begin
      bc_read     <= !phase[0];
      bc_pair     <= phase[2:1];
      bc_slot     <= slot + 7'd2;
      pair_ready  <= bc_read;
      pair_second <= pair_ready;
      beat        <= phase - 3'd1;
      swap        <= phase == 3'd0;
    end
  end

  // grant burst window, phases 2 to 1
  always_ff @(posedge clk) begin
    if (rst || !running) begin
      grant_on <= 1'b0;
    end else if (swap) begin
      grant_on <= pair_second;
    end
  end

  // The disabled-CM mask is taken at the first read of a burst and held for
  // all its beats, so that every beat of one burst uses the same mask.
  always_ff @(posedge clk) begin
    if (rst) begin
      cm_off <= 16'd0;
    end else if (swap) begin
      cm_off <= cm_disable;
    end
  end

  // ==========================================================================
  // Beat source
  // ==========================================================================

  logic [127:0] hold_map;
  logic [31:0]  hold_egress;
  logic [127:0] beat_map;
  logic [31:0]  beat_egress;
  logic         beat_on;

  // second beat of the pair
  always_ff @(posedge clk) begin
    if (pair_ready) begin
      hold_map    <= bc_map1;
      hold_egress <= bc_egress[63:32];
    end
  end

  assign beat_map    = pair_second ? hold_map : bc_map0;
  assign beat_egress = pair_second ? hold_egress : bc_egress[31:0];
  assign beat_on     = pair_ready || pair_second;

  // ==========================================================================
  // Link filter
  // ==========================================================================

  // links shown in this burst, [m][i] for IM i to CM m
  logic [15:0] fill_valid [16];
  logic [3:0]  fill_om    [16][16];
  logic [3:0]  source0    [16];
  logic [3:0]  source1    [16];
  logic [15:0] lane_on;
  logic [15:0] take0;
  logic [15:0] take1;

  // Output 2k+1 of a CM loses to output 2k on a shared source IM. Both look
  // up the same shown bit, so the check needs only output 2k's egress bit.
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      source0[m] = beat_map[8*m +: 4];
      source1[m] = beat_map[8*m+4 +: 4];
      lane_on[m] = beat_on && !cm_off[m];
      take0[m]   = lane_on[m] && beat_egress[m] && !fill_valid[m][source0[m]];
      take1[m]   = lane_on[m] && beat_egress[16+m] && !fill_valid[m][source1[m]]
                   && !(beat_egress[m] && source0[m] == source1[m]);
    end
  end

  // ==========================================================================
  // Grant store
  // ==========================================================================

  logic [15:0] next_valid [16];
  logic [3:0]  next_om    [16][16];
  logic [15:0] send_valid [16];
  logic [3:0]  send_om    [16][16];
  logic        send_clk;
  logic        hit0;
  logic        hit1;

  // inverted write, field (i, m) takes OM j
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      for (int i = 0; i < 16; i++) begin
        hit0             = take0[m] && source0[m] == 4'(i);
        hit1             = take1[m] && source1[m] == 4'(i);
        next_valid[m][i] = fill_valid[m][i] || hit0 || hit1;
        next_om[m][i]    = (hit0 || hit1) ? {beat, hit1} : fill_om[m][i];
      end
    end
  end

  // Fill half. The shown links are cleared at edge 1, where the last beat of
  // a burst goes to the send half instead.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      if (rst || swap) begin
        fill_valid[m] <= 16'd0;
      end else begin
        fill_valid[m] <= next_valid[m];
      end
      for (int i = 0; i < 16; i++) begin
        fill_om[m][i] <= next_om[m][i];
      end
    end
  end

  // The send half is clocked only at edge 1, once a slot period, and needs
  // no reset because grant_on masks it until a whole burst has been loaded.
  cell_clock_gate send_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    for (int m = 0; m < 16; m++) begin
      send_valid[m] <= next_valid[m];
      for (int i = 0; i < 16; i++) begin
        send_om[m][i] <= next_om[m][i];
      end
    end
  end

  // ==========================================================================
  // Map bus
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      map_data  <= 128'd0;
      map_valid <= 32'd0;
      map_start <= 1'b0;
      map_slot  <= 7'd0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        map_data[8*m +: 4]   <= take0[m] ? source0[m] : 4'd0;
        map_data[8*m+4 +: 4] <= take1[m] ? source1[m] : 4'd0;
        map_valid[2*m]       <= take0[m];
        map_valid[2*m+1]     <= take1[m];
      end
      map_start <= pair_ready && beat == 3'd0;
      if (pair_ready && beat == 3'd0) begin
        map_slot <= bc_slot;
      end else if (!beat_on) begin
        map_slot <= 7'd0;
      end
    end
  end

  // ==========================================================================
  // Grant bus
  // ==========================================================================

  logic [3:0]  cm_even;
  logic [3:0]  cm_odd;
  logic [15:0] grant_even;
  logic [15:0] grant_odd;

  // CM 2k and 2k+1 of every lane in beat k
  assign cm_even = {beat, 1'b0};
  assign cm_odd  = {beat, 1'b1};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      grant_even[i] = grant_on && send_valid[cm_even][i];
      grant_odd[i]  = grant_on && send_valid[cm_odd][i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      grant_data  <= 128'd0;
      grant_valid <= 32'd0;
      grant_start <= 1'b0;
      grant_slot  <= 7'd0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        grant_data[8*i +: 4]   <= grant_even[i] ? send_om[cm_even][i] : 4'd0;
        grant_data[8*i+4 +: 4] <= grant_odd[i] ? send_om[cm_odd][i] : 4'd0;
        grant_valid[2*i]       <= grant_even[i];
        grant_valid[2*i+1]     <= grant_odd[i];
      end
      grant_start <= grant_on && beat == 3'd0;
      if (grant_on && beat == 3'd0) begin
        grant_slot <= map_slot;
      end else if (!grant_on) begin
        grant_slot <= 7'd0;
      end
    end
  end

endmodule
