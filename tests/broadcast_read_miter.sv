// ----------------------------------------------------------------------------
// broadcast_read_miter.sv
// Broadcaster use of the egress read data
// ----------------------------------------------------------------------------

// Two copies of the broadcaster run from one time base and see the same
// inputs, except that their egress read data are free and equal only in a
// cycle after a read edge at which neither a reset nor the BIST was active.
// Every output must match in every cycle, so the broadcaster takes the read
// data in no other cycle.
module broadcast_read_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_active,
  input  logic [15:0]  cm_disable,
  input  logic [127:0] bc_map0,
  input  logic [127:0] bc_map1,
  input  logic [63:0]  first_egress,
  input  logic [63:0]  second_egress,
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

  typedef struct packed {
    logic         bc_read;
    logic [6:0]   bc_slot;
    logic [1:0]   bc_pair;
    logic [127:0] grant_data;
    logic [31:0]  grant_valid;
    logic         grant_start;
    logic [6:0]   grant_slot;
    logic [127:0] map_data;
    logic [31:0]  map_valid;
    logic         map_start;
    logic [6:0]   map_slot;
  } outputs_t;

  outputs_t first;
  outputs_t second;

  sch_broadcast u_first (
    .clk         (clk),
    .rst         (rst),
    .running     (running),
    .phase       (phase),
    .slot        (slot),
    .cm_disable  (cm_disable),
    .bc_read     (first.bc_read),
    .bc_slot     (first.bc_slot),
    .bc_pair     (first.bc_pair),
    .bc_map0     (bc_map0),
    .bc_map1     (bc_map1),
    .bc_egress   (first_egress),
    .grant_data  (first.grant_data),
    .grant_valid (first.grant_valid),
    .grant_start (first.grant_start),
    .grant_slot  (first.grant_slot),
    .map_data    (first.map_data),
    .map_valid   (first.map_valid),
    .map_start   (first.map_start),
    .map_slot    (first.map_slot),
    .scan_en     (scan_en)
  );

  sch_broadcast u_second (
    .clk         (clk),
    .rst         (rst),
    .running     (running),
    .phase       (phase),
    .slot        (slot),
    .cm_disable  (cm_disable),
    .bc_read     (second.bc_read),
    .bc_slot     (second.bc_slot),
    .bc_pair     (second.bc_pair),
    .bc_map0     (bc_map0),
    .bc_map1     (bc_map1),
    .bc_egress   (second_egress),
    .grant_data  (second.grant_data),
    .grant_valid (second.grant_valid),
    .grant_start (second.grant_start),
    .grant_slot  (second.grant_slot),
    .map_data    (second.map_data),
    .map_valid   (second.map_valid),
    .map_start   (second.map_start),
    .map_slot    (second.map_slot),
    .scan_en     (scan_en)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic was_read;

  always_ff @(posedge clk) begin
    was_read <= first.bc_read & ~rst & ~bist_active;
  end

  always_comb begin
    if (was_read)
      assume (first_egress == second_egress);
  end

  // ==========================================================================
  // Outputs and invariants
  // ==========================================================================

  logic same_fill;
  logic same_send;

  always_comb begin
    same_fill = 1'b1;
    same_send = 1'b1;
    for (int m = 0; m < 16; m++) begin
      same_fill = same_fill && u_first.fill_valid[m] == u_second.fill_valid[m];
      same_send = same_send && u_first.send_valid[m] == u_second.send_valid[m];
      for (int i = 0; i < 16; i++) begin
        same_fill = same_fill && u_first.fill_om[m][i] == u_second.fill_om[m][i];
        same_send = same_send && u_first.send_om[m][i] == u_second.send_om[m][i];
      end
    end
  end

  always_comb begin
    assert (first == second);
    assert (u_first.pair_ready == u_second.pair_ready);
    assert (u_first.pair_second == u_second.pair_second);
    assert (u_first.beat == u_second.beat);
    assert (u_first.swap == u_second.swap);
    assert (u_first.grant_on == u_second.grant_on);
    assert (u_first.cm_off == u_second.cm_off);
    assert (u_first.hold_map == u_second.hold_map);
    assert (u_first.hold_egress == u_second.hold_egress);
    assert (same_fill);
    assert (same_send);
    if (u_first.pair_ready)
      assert (was_read);
  end

endmodule
