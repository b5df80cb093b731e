// ----------------------------------------------------------------------------
// swap_reset_miter.sv
// Broadcaster against a copy with another swap reset
// ----------------------------------------------------------------------------

// Both broadcasters run from one time base and see the same inputs, which are
// otherwise free. Every output must match in every cycle.
module swap_reset_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_active,
  input  logic [15:0]  cm_disable,
  input  logic [127:0] bc_map0,
  input  logic [127:0] bc_map1,
  input  logic [63:0]  bc_egress,
  input  logic         scan_en
);

  // ==========================================================================
  // Time base
  // ==========================================================================

  logic        running;
  logic [2:0]  phase;
  logic [6:0]  slot;
  logic [15:0] frame;
  logic        frame_tick;
  logic        sweep_active;
  logic [7:0]  sweep_addr;

  sch_timebase u_timebase (
    .clk          (clk),
    .rst          (rst),
    .bist_active  (bist_active),
    .running      (running),
    .phase        (phase),
    .slot         (slot),
    .frame        (frame),
    .frame_tick   (frame_tick),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr)
  );

  // ==========================================================================
  // Broadcasters
  // ==========================================================================

  logic         reference_read;
  logic [6:0]   reference_slot;
  logic [1:0]   reference_pair;
  logic [127:0] reference_grant_data;
  logic [31:0]  reference_grant_valid;
  logic         reference_grant_start;
  logic [6:0]   reference_grant_slot;
  logic [127:0] reference_map_data;
  logic [31:0]  reference_map_valid;
  logic         reference_map_start;
  logic [6:0]   reference_map_slot;

  logic         changed_read;
  logic [6:0]   changed_slot;
  logic [1:0]   changed_pair;
  logic [127:0] changed_grant_data;
  logic [31:0]  changed_grant_valid;
  logic         changed_grant_start;
  logic [6:0]   changed_grant_slot;
  logic [127:0] changed_map_data;
  logic [31:0]  changed_map_valid;
  logic         changed_map_start;
  logic [6:0]   changed_map_slot;

  sch_broadcast u_reference (
    .clk         (clk),
    .rst         (rst),
    .running     (running),
    .phase       (phase),
    .slot        (slot),
    .cm_disable  (cm_disable),
    .bc_read     (reference_read),
    .bc_slot     (reference_slot),
    .bc_pair     (reference_pair),
    .bc_map0     (bc_map0),
    .bc_map1     (bc_map1),
    .bc_egress   (bc_egress),
    .grant_data  (reference_grant_data),
    .grant_valid (reference_grant_valid),
    .grant_start (reference_grant_start),
    .grant_slot  (reference_grant_slot),
    .map_data    (reference_map_data),
    .map_valid   (reference_map_valid),
    .map_start   (reference_map_start),
    .map_slot    (reference_map_slot),
    .scan_en     (scan_en)
  );

  sch_broadcast_changed u_changed (
    .clk         (clk),
    .rst         (rst),
    .running     (running),
    .phase       (phase),
    .slot        (slot),
    .cm_disable  (cm_disable),
    .bc_read     (changed_read),
    .bc_slot     (changed_slot),
    .bc_pair     (changed_pair),
    .bc_map0     (bc_map0),
    .bc_map1     (bc_map1),
    .bc_egress   (bc_egress),
    .grant_data  (changed_grant_data),
    .grant_valid (changed_grant_valid),
    .grant_start (changed_grant_start),
    .grant_slot  (changed_grant_slot),
    .map_data    (changed_map_data),
    .map_valid   (changed_map_valid),
    .map_start   (changed_map_start),
    .map_slot    (changed_map_slot),
    .scan_en     (scan_en)
  );

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // At level 0 both copies hold one state. An edge at which the control
  // flops reset (a reset, or a cycle in which the time base is not running)
  // gives level 1, where the changed copy swaps on its own. The reference
  // copy's first swap after that gives level 2, where only the send half may
  // differ, and its second swap level 0 again.
  logic [1:0] level;

  always_ff @(posedge clk) begin
    if (rst || !running)
      level <= 2'd1;
    else if (u_reference.swap && level == 2'd1)
      level <= 2'd2;
    else if (u_reference.swap && level == 2'd2)
      level <= 2'd0;
  end

  logic same_fill;
  logic same_fill_om;
  logic same_send;
  logic same_send_om;

  always_comb begin
    same_fill    = 1'b1;
    same_fill_om = 1'b1;
    same_send    = 1'b1;
    same_send_om = 1'b1;
    for (int m = 0; m < 16; m++) begin
      same_fill = same_fill && u_changed.fill_valid[m] == u_reference.fill_valid[m];
      same_send = same_send && u_changed.send_valid[m] == u_reference.send_valid[m];
      for (int i = 0; i < 16; i++) begin
        same_fill_om = same_fill_om && u_changed.fill_om[m][i] == u_reference.fill_om[m][i];
        same_send_om = same_send_om && u_changed.send_om[m][i] == u_reference.send_om[m][i];
      end
    end
  end

  always_comb begin
    assert (level != 2'd3);
    assert (u_changed.pair_ready == u_reference.pair_ready);
    assert (u_changed.pair_second == u_reference.pair_second);
    assert (u_changed.beat == u_reference.beat);
    assert (u_changed.grant_on == u_reference.grant_on);
    assert (u_changed.hold_map == u_reference.hold_map);
    assert (u_changed.hold_egress == u_reference.hold_egress);
    assert (same_fill_om);
    if (level == 2'd0) begin
      assert (u_changed.swap == u_reference.swap);
      assert (u_changed.cm_off == u_reference.cm_off);
      assert (same_fill);
      assert (same_send);
      assert (same_send_om);
    end
    if (level == 2'd1) begin
      assert (!u_reference.pair_ready && !u_reference.pair_second && !u_reference.grant_on);
      assert (u_changed.swap);
      if (u_reference.swap)
        assert (u_reference.bc_read && u_timebase.counting && phase == 3'd1);
      else
        assert (!u_reference.bc_read && (!u_timebase.counting || phase == 3'd0));
    end
    if (level == 2'd2) begin
      assert (!u_reference.grant_on);
      assert (u_changed.swap == u_reference.swap);
      assert (u_changed.cm_off == u_reference.cm_off);
      assert (same_fill);
      assert (same_send_om);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    assert (changed_read == reference_read);
    assert (changed_slot == reference_slot);
    assert (changed_pair == reference_pair);
    assert (changed_grant_data == reference_grant_data);
    assert (changed_grant_valid == reference_grant_valid);
    assert (changed_grant_start == reference_grant_start);
    assert (changed_grant_slot == reference_grant_slot);
    assert (changed_map_data == reference_map_data);
    assert (changed_map_valid == reference_map_valid);
    assert (changed_map_start == reference_map_start);
    assert (changed_map_slot == reference_map_slot);
  end

endmodule
