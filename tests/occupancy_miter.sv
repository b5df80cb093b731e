// ----------------------------------------------------------------------------
// occupancy_miter.sv
// Occupancy access against a copy with one change
// ----------------------------------------------------------------------------

// The write-stage outcome comes from the real sch_rearrange, whose inputs are
// free like every other input of both copies. The copies must drive the same
// bank pins, except that a write enable may differ where the write mask of
// that bank is 0, because a bank then stores nothing.
module occupancy_miter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              odd_cycle,
  input  logic              even_cycle,
  input  logic              sweep_active,
  input  logic [6:0]        sweep_addr,
  input  logic              issue_valid,
  input  logic [1:0]        issue_kind,
  input  logic [3:0]        issue_egress,
  input  logic [6:0]        issue_slot,
  input  logic [1:0]        issue_bank,
  input  logic              op_valid,
  input  logic [1:0]        op_kind,
  input  logic [3:0]        op_ingress,
  input  logic [3:0]        op_egress,
  input  logic [15:0]       op_egress_odd,
  input  logic [6:0]        op_slot,
  input  logic [1:0]        op_bank,
  input  logic              op_kill,
  input  logic [127:0]      map_word,
  input  logic [15:0]       pointer_mask,
  input  logic              direct_found,
  input  logic [3:0]        direct_cm,
  input  logic [15:0]       move_ready,
  input  logic [15:0][15:0] move_target,
  input  logic              release_found,
  input  logic [3:0]        release_cm,
  input  logic              bc_read,
  input  logic [6:0]        bc_slot,
  input  logic [1:0]        bc_pair,
  input  logic [3:0][63:0]  ingress_rdata,
  input  logic [3:0][63:0]  egress_rdata
);

  // ==========================================================================
  // Write stage
  // ==========================================================================

  logic              write_occupancy;
  logic [15:0]       own_mask;
  logic [15:0]       own_data;
  logic              moved_valid;
  logic [3:0]        moved_ingress;
  logic [15:0]       moved_mask;
  logic [15:0]       moved_data;
  logic [15:0]       egress_field_mask;
  logic [15:0]       egress_field_data;
  logic              write_map;
  logic [127:0]      map_update;
  logic              path_placed;
  logic              path_moved;
  logic              path_freed;
  logic              reserve_failed;
  logic              release_unmatched;
  logic              ev_placed;
  logic              ev_moved;
  logic              ev_released;

  sch_rearrange u_rearrange (
    .clk               (clk),
    .rst               (rst),
    .odd_cycle         (odd_cycle),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_ingress        (op_ingress),
    .op_egress_odd     (op_egress_odd),
    .op_kill           (op_kill),
    .map_word          (map_word),
    .pointer_mask      (pointer_mask),
    .direct_found      (direct_found),
    .direct_cm         (direct_cm),
    .move_ready        (move_ready),
    .move_target       (move_target),
    .release_found     (release_found),
    .release_cm        (release_cm),
    .write_occupancy   (write_occupancy),
    .own_mask          (own_mask),
    .own_data          (own_data),
    .moved_valid       (moved_valid),
    .moved_ingress     (moved_ingress),
    .moved_mask        (moved_mask),
    .moved_data        (moved_data),
    .egress_field_mask (egress_field_mask),
    .egress_field_data (egress_field_data),
    .write_map         (write_map),
    .map_update        (map_update),
    .path_placed       (path_placed),
    .path_moved        (path_moved),
    .path_freed        (path_freed),
    .reserve_failed    (reserve_failed),
    .release_unmatched (release_unmatched),
    .ev_placed         (ev_placed),
    .ev_moved          (ev_moved),
    .ev_released       (ev_released)
  );

  // ==========================================================================
  // Copies
  // ==========================================================================

  typedef struct packed {
    logic [255:0]     ingress_busy;
    logic [15:0]      egress_busy;
    logic [63:0]      bc_egress;
    logic [3:0]       ingress_ren;
    logic [3:0][6:0]  ingress_raddr;
    logic [3:0]       ingress_wen;
    logic [3:0][6:0]  ingress_waddr;
    logic [3:0][63:0] ingress_wdata;
    logic [3:0][63:0] ingress_wmask;
    logic [3:0]       egress_ren;
    logic [3:0][6:0]  egress_raddr;
    logic [3:0]       egress_wen;
    logic [3:0][6:0]  egress_waddr;
    logic [3:0][63:0] egress_wdata;
    logic [3:0][63:0] egress_wmask;
  } pins_t;

  pins_t reference;
  pins_t changed;

  sch_occupancy u_reference (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .odd_cycle         (odd_cycle),
    .even_cycle        (even_cycle),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr),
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
    .bc_egress         (reference.bc_egress),
    .ingress_ren       (reference.ingress_ren),
    .ingress_raddr     (reference.ingress_raddr),
    .ingress_rdata     (ingress_rdata),
    .ingress_wen       (reference.ingress_wen),
    .ingress_waddr     (reference.ingress_waddr),
    .ingress_wdata     (reference.ingress_wdata),
    .ingress_wmask     (reference.ingress_wmask),
    .egress_ren        (reference.egress_ren),
    .egress_raddr      (reference.egress_raddr),
    .egress_rdata      (egress_rdata),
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
    .sweep_addr        (sweep_addr),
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
    .bc_egress         (changed.bc_egress),
    .ingress_ren       (changed.ingress_ren),
    .ingress_raddr     (changed.ingress_raddr),
    .ingress_rdata     (ingress_rdata),
    .ingress_wen       (changed.ingress_wen),
    .ingress_waddr     (changed.ingress_waddr),
    .ingress_wdata     (changed.ingress_wdata),
    .ingress_wmask     (changed.ingress_wmask),
    .egress_ren        (changed.egress_ren),
    .egress_raddr      (changed.egress_raddr),
    .egress_rdata      (egress_rdata),
    .egress_wen        (changed.egress_wen),
    .egress_waddr      (changed.egress_waddr),
    .egress_wdata      (changed.egress_wdata),
    .egress_wmask      (changed.egress_wmask)
  );

  // ==========================================================================
  // Pins
  // ==========================================================================

  pins_t reference_seen;
  pins_t changed_seen;

  // write enables of banks whose mask is 0 do not count
  always_comb begin
    reference_seen = reference;
    changed_seen   = changed;
    for (int b = 0; b < 4; b++) begin
      if (reference.ingress_wmask[b] == '0)
        reference_seen.ingress_wen[b] = 1'b0;
      if (changed.ingress_wmask[b] == '0)
        changed_seen.ingress_wen[b] = 1'b0;
    end
  end

  always_comb begin
    assert (changed_seen == reference_seen);
  end

endmodule
