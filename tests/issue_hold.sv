// ----------------------------------------------------------------------------
// issue_hold.sv
// Issued operation held from its read edge to its data edge
// ----------------------------------------------------------------------------

// The intake runs from the real time base, with every other input free. At an
// edge that ends an even cycle the issued operation keeps its fields, and its
// valid bit may fall but not rise.
module issue_hold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic [63:0] req_data,
  input  logic [3:0]  req_valid,
  input  logic        req_ready,
  input  logic [3:0]  retry_limit,
  input  logic        demand_req,
  input  logic [7:0]  demand_addr,
  input  logic [3:0]  bank_full,
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic [3:0]  op_ingress,
  input  logic [3:0]  op_egress,
  input  logic [6:0]  op_slot,
  input  logic        op_retry,
  input  logic [2:0]  op_entry,
  input  logic [8:0]  op_stamp,
  input  logic        op_late,
  input  logic        op_kill,
  input  logic        path_placed,
  input  logic        reserve_failed,
  input  logic        release_unmatched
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
  logic        odd_cycle;
  logic        even_cycle;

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

  assign odd_cycle  = running & phase[0];
  assign even_cycle = running & ~phase[0];

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic       intake_ready;
  logic       demand_done;
  logic [3:0] retry_count;
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic [3:0] issue_ingress;
  logic [3:0] issue_egress;
  logic [6:0] issue_slot;
  logic [1:0] issue_bank;
  logic       issue_retry;
  logic [2:0] issue_entry;
  logic [8:0] issue_stamp;
  logic       issue_late;
  logic       issue_kill;
  logic       kill_next;
  logic       retry_enter;
  logic       retry_refuse;
  logic       retry_cancel;
  logic       ev_retried;
  logic       ev_refused;
  logic       ev_cancelled;
  logic       ev_release_error;
  logic       lat_valid;
  logic [7:0] lat_cycles;

  sch_intake #(
    .QUEUE_DEPTH (6)
  ) u_intake (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bist_active       (bist_active),
    .odd_cycle         (odd_cycle),
    .even_cycle        (even_cycle),
    .frame_tick        (frame_tick),
    .req_data          (req_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .intake_ready      (intake_ready),
    .retry_limit       (retry_limit),
    .demand_req        (demand_req),
    .demand_addr       (demand_addr),
    .demand_done       (demand_done),
    .retry_count       (retry_count),
    .bank_full         (bank_full),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_ingress     (issue_ingress),
    .issue_egress      (issue_egress),
    .issue_slot        (issue_slot),
    .issue_bank        (issue_bank),
    .issue_retry       (issue_retry),
    .issue_entry       (issue_entry),
    .issue_stamp       (issue_stamp),
    .issue_late        (issue_late),
    .issue_kill        (issue_kill),
    .kill_next         (kill_next),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_ingress        (op_ingress),
    .op_egress         (op_egress),
    .op_slot           (op_slot),
    .op_retry          (op_retry),
    .op_entry          (op_entry),
    .op_stamp          (op_stamp),
    .op_late           (op_late),
    .op_kill           (op_kill),
    .path_placed       (path_placed),
    .reserve_failed    (reserve_failed),
    .release_unmatched (release_unmatched),
    .retry_enter       (retry_enter),
    .retry_refuse      (retry_refuse),
    .retry_cancel      (retry_cancel),
    .ev_retried        (ev_retried),
    .ev_refused        (ev_refused),
    .ev_cancelled      (ev_cancelled),
    .ev_release_error  (ev_release_error),
    .lat_valid         (lat_valid),
    .lat_cycles        (lat_cycles)
  );

  // ==========================================================================
  // Hold
  // ==========================================================================

  logic       was_even;
  logic       was_valid;
  logic [1:0] was_kind;
  logic [3:0] was_egress;
  logic [6:0] was_slot;
  logic [1:0] was_bank;

  always_ff @(posedge clk) begin
    was_even   <= even_cycle;
    was_valid  <= issue_valid;
    was_kind   <= issue_kind;
    was_egress <= issue_egress;
    was_slot   <= issue_slot;
    was_bank   <= issue_bank;
  end

  always_comb begin
    if (was_even) begin
      assert (issue_kind == was_kind && issue_egress == was_egress && issue_slot == was_slot &&
              issue_bank == was_bank && (was_valid || !issue_valid));
    end
  end

endmodule
