// ----------------------------------------------------------------------------
// occupancy_read_miter.sv
// Occupancy reads against a copy with one change
// ----------------------------------------------------------------------------

// Each copy has its own read-data registers for the eight banks. A bank read
// loads them with the data of that edge, which is free but the same for both
// copies, because both write the same words and read the same address. The
// copies must drive the same bank pins apart from the read enables, capture
// the same busy words, and give the broadcaster the same egress word in
// every cycle that follows one of its reads.
module occupancy_read_miter (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_active,
  input  logic              bist_ren,
  input  logic              scan_en,
  input  logic              issue_valid,
  input  logic [1:0]        issue_kind,
  input  logic [3:0]        issue_egress,
  input  logic [6:0]        issue_slot,
  input  logic [1:0]        issue_bank,
  input  logic [3:0]        op_ingress,
  input  logic [3:0]        op_egress,
  input  logic [6:0]        op_slot,
  input  logic [1:0]        op_bank,
  input  logic              write_occupancy,
  input  logic [15:0]       own_mask,
  input  logic [15:0]       own_data,
  input  logic              moved_valid,
  input  logic [3:0]        moved_ingress,
  input  logic [15:0]       moved_mask,
  input  logic [15:0]       moved_data,
  input  logic [15:0]       egress_field_mask,
  input  logic [15:0]       egress_field_data,
  input  logic              bc_read,
  input  logic [6:0]        bc_slot,
  input  logic [1:0]        bc_pair,
  input  logic [3:0][63:0]  ingress_fresh,
  input  logic [3:0][63:0]  egress_fresh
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

  // The issued operation changes only at odd edges, and a flush may end it
  // at any edge, as the issue register of sch_intake does (proved by the
  // intake job).
  logic was_even;
  logic was_valid;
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

  // scan_en is 0 in functional operation (interface description, section
  // 1.1). At 1 it opens the capture gate at every edge, and the changed
  // copy's extra read data would then be captured.
  always_comb begin
    assume (!scan_en);
  end

  always_comb begin
    if (was_even) begin
      assume (issue_kind == was_kind && issue_egress == was_egress && issue_slot == was_slot &&
              issue_bank == was_bank && (was_valid || !issue_valid));
    end
  end

  // ==========================================================================
  // Copies
  // ==========================================================================

  typedef struct packed {
    logic [255:0]     ingress_busy;
    logic [15:0]      egress_busy;
    logic [3:0][6:0]  ingress_raddr;
    logic [3:0]       ingress_wen;
    logic [3:0][6:0]  ingress_waddr;
    logic [3:0][63:0] ingress_wdata;
    logic [3:0][63:0] ingress_wmask;
    logic [3:0][6:0]  egress_raddr;
    logic [3:0]       egress_wen;
    logic [3:0][6:0]  egress_waddr;
    logic [3:0][63:0] egress_wdata;
    logic [3:0][63:0] egress_wmask;
  } pins_t;

  pins_t            reference;
  pins_t            changed;
  logic [63:0]      reference_bc_egress;
  logic [63:0]      changed_bc_egress;
  logic [3:0]       reference_ingress_ren;
  logic [3:0]       changed_ingress_ren;
  logic [3:0]       reference_egress_ren;
  logic [3:0]       changed_egress_ren;
  logic [3:0][63:0] reference_ingress_rdata;
  logic [3:0][63:0] changed_ingress_rdata;
  logic [3:0][63:0] reference_egress_rdata;
  logic [3:0][63:0] changed_egress_rdata;

  sch_occupancy u_reference (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .odd_cycle         (odd_cycle),
    .even_cycle        (even_cycle),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr[6:0]),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_egress      (issue_egress),
    .issue_slot        (issue_slot),
    .issue_bank        (issue_bank),
    .op_ingress        (op_ingress),
    .op_egress         (op_egress),
    .op_slot           (op_slot),
    .op_bank           (op_bank),
    .write_occupancy   (write_occupancy),
    .own_mask          (own_mask),
    .own_data          (own_data),
    .moved_valid       (moved_valid),
    .moved_ingress     (moved_ingress),
    .moved_mask        (moved_mask),
    .moved_data        (moved_data),
    .egress_field_mask (egress_field_mask),
    .egress_field_data (egress_field_data),
    .ingress_busy      (reference.ingress_busy),
    .egress_busy       (reference.egress_busy),
    .bc_read           (bc_read),
    .bc_slot           (bc_slot),
    .bc_pair           (bc_pair),
    .bc_egress         (reference_bc_egress),
    .ingress_ren       (reference_ingress_ren),
    .ingress_raddr     (reference.ingress_raddr),
    .ingress_rdata     (reference_ingress_rdata),
    .ingress_wen       (reference.ingress_wen),
    .ingress_waddr     (reference.ingress_waddr),
    .ingress_wdata     (reference.ingress_wdata),
    .ingress_wmask     (reference.ingress_wmask),
    .egress_ren        (reference_egress_ren),
    .egress_raddr      (reference.egress_raddr),
    .egress_rdata      (reference_egress_rdata),
    .egress_wen        (reference.egress_wen),
    .egress_waddr      (reference.egress_waddr),
    .egress_wdata      (reference.egress_wdata),
    .egress_wmask      (reference.egress_wmask)
  );

  sch_occupancy_changed u_changed (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .odd_cycle         (odd_cycle),
    .even_cycle        (even_cycle),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr[6:0]),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_egress      (issue_egress),
    .issue_slot        (issue_slot),
    .issue_bank        (issue_bank),
    .op_ingress        (op_ingress),
    .op_egress         (op_egress),
    .op_slot           (op_slot),
    .op_bank           (op_bank),
    .write_occupancy   (write_occupancy),
    .own_mask          (own_mask),
    .own_data          (own_data),
    .moved_valid       (moved_valid),
    .moved_ingress     (moved_ingress),
    .moved_mask        (moved_mask),
    .moved_data        (moved_data),
    .egress_field_mask (egress_field_mask),
    .egress_field_data (egress_field_data),
    .ingress_busy      (changed.ingress_busy),
    .egress_busy       (changed.egress_busy),
    .bc_read           (bc_read),
    .bc_slot           (bc_slot),
    .bc_pair           (bc_pair),
    .bc_egress         (changed_bc_egress),
    .ingress_ren       (changed_ingress_ren),
    .ingress_raddr     (changed.ingress_raddr),
    .ingress_rdata     (changed_ingress_rdata),
    .ingress_wen       (changed.ingress_wen),
    .ingress_waddr     (changed.ingress_waddr),
    .ingress_wdata     (changed.ingress_wdata),
    .ingress_wmask     (changed.ingress_wmask),
    .egress_ren        (changed_egress_ren),
    .egress_raddr      (changed.egress_raddr),
    .egress_rdata      (changed_egress_rdata),
    .egress_wen        (changed.egress_wen),
    .egress_waddr      (changed.egress_waddr),
    .egress_wdata      (changed.egress_wdata),
    .egress_wmask      (changed.egress_wmask)
  );

  // ==========================================================================
  // Bank read ports
  // ==========================================================================

  // In BIST mode the banks take the BIST's read enable instead.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bist_active ? bist_ren : reference_ingress_ren[b])
        reference_ingress_rdata[b] <= ingress_fresh[b];
      if (bist_active ? bist_ren : changed_ingress_ren[b])
        changed_ingress_rdata[b] <= ingress_fresh[b];
      if (bist_active ? bist_ren : reference_egress_ren[b])
        reference_egress_rdata[b] <= egress_fresh[b];
      if (bist_active ? bist_ren : changed_egress_ren[b])
        changed_egress_rdata[b] <= egress_fresh[b];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The broadcaster takes its read data only in the cycle after a read that
  // it made while running, so never after a reset or a BIST edge.
  logic was_bc_read;

  always_ff @(posedge clk) begin
    was_bc_read <= bc_read & ~rst & ~bist_active;
  end

  always_comb begin
    assert (changed == reference);
    if (was_bc_read)
      assert (changed_bc_egress == reference_bc_egress);
  end

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // The copies' own flops match, an odd cycle follows an even one, the read
  // data match after a read edge of an operation other than a demand-table
  // read, and so do the banks that the broadcaster read at the last edge.
  always_comb begin
    assert (u_changed.slot_ahead == u_reference.slot_ahead);
    assert (u_changed.egress_ahead == u_reference.egress_ahead);
    assert (u_changed.bc_override_mask == u_reference.bc_override_mask);
    assert (u_changed.bc_override_data == u_reference.bc_override_data);
    assert (u_changed.bc_select_first == u_reference.bc_select_first);
    assert (u_changed.bc_select_second == u_reference.bc_select_second);
    if (u_timebase.counting && phase[0])
      assert (was_even);
    if (was_even && was_valid && was_kind != 2'd2) begin
      assert (changed_ingress_rdata == reference_ingress_rdata);
      assert (changed_egress_rdata[was_bank] == reference_egress_rdata[was_bank]);
    end
    if (was_bc_read) begin
      for (int b = 0; b < 4; b++) begin
        if (u_reference.bc_select_first[2 * b] || u_reference.bc_select_first[2 * b + 1] ||
            u_reference.bc_select_second[2 * b] || u_reference.bc_select_second[2 * b + 1])
          assert (changed_egress_rdata[b] == reference_egress_rdata[b]);
      end
    end
  end

endmodule
