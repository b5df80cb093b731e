// ----------------------------------------------------------------------------
// sch_select.sv
// Operation register, free link selection and release match
// ----------------------------------------------------------------------------

module sch_select (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_active,
  input  logic              odd_cycle,
  input  logic              even_cycle,

  // issued operation
  input  logic              issue_valid,
  input  logic [1:0]        issue_kind,
  input  logic [3:0]        issue_ingress,
  input  logic [3:0]        issue_egress,
  input  logic [6:0]        issue_slot,
  input  logic [1:0]        issue_bank,
  input  logic              issue_retry,
  input  logic [2:0]        issue_entry,
  input  logic [8:0]        issue_stamp,
  input  logic              issue_late,
  input  logic              issue_kill,
  input  logic              kill_next,

  // operation in the select and write cycles
  output logic              op_valid,
  output logic [1:0]        op_kind,
  output logic [3:0]        op_ingress,
  output logic [3:0]        op_egress,
  output logic [6:0]        op_slot,
  output logic [1:0]        op_bank,
  output logic              op_retry,
  output logic [2:0]        op_entry,
  output logic [8:0]        op_stamp,
  output logic              op_late,
  output logic              op_kill,
  output logic [15:0]       op_egress_odd,

  // read data with the previous writes merged
  input  logic [255:0]      ingress_busy,
  input  logic [15:0]       egress_busy,
  input  logic [127:0]      map_word,
  input  logic [15:0]       cm_disable,

  // rotating priority
  input  logic              path_placed,
  output logic [15:0]       pointer_mask,

  // results for the write cycle
  output logic              direct_found,
  output logic [3:0]        direct_cm,
  output logic [15:0]       move_ready,
  output logic [15:0][15:0] move_target,
  output logic              release_found,
  output logic [3:0]        release_cm
);

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  // lowest request, with a log-depth prefix of the requests below
  function automatic logic [15:0] lowest(input logic [15:0] request);
    logic [15:0] below;
    below = {request[14:0], 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    return request & ~below;
  endfunction

  // lowest request at or above the start, else the lowest
  function automatic logic [15:0] pick_from(input logic [15:0] request, input logic [15:0] start_mask);
    if (|(request & start_mask)) begin
      return lowest(request & start_mask);
    end
    return lowest(request);
  endfunction

  function automatic logic [15:0] at_or_above(input logic [3:0] start);
    logic [15:0] mask;
    for (int m = 0; m < 16; m++) begin
      mask[m] = 4'(m) >= start;
    end
    return mask;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int m = 0; m < 16; m++) begin
      if (onehot[m]) begin
        index = index | 4'(m);
      end
    end
    return index;
  endfunction

  // ----------------------------------------------------------------------------
  // Operation register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || bist_active) begin
      op_valid <= 1'b0;
    end else if (odd_cycle) begin
      op_valid <= issue_valid;
    end
  end

  // One copy of the OM parity for each CM keeps the fan-out of the field
  // selects low.
  logic [15:0] ingress_select;

  always_ff @(posedge clk) begin
    if (odd_cycle) begin
      op_kind    <= issue_kind;
      op_ingress <= issue_ingress;
      op_egress  <= issue_egress;
      op_slot    <= issue_slot;
      op_bank    <= issue_bank;
      op_retry   <= issue_retry;
      op_entry   <= issue_entry;
      op_stamp   <= issue_stamp;
      op_late    <= issue_late;
      op_kill    <= issue_kill | kill_next;

      ingress_select <= 16'(1) << issue_ingress;
      op_egress_odd  <= {16{issue_egress[0]}};
    end
  end

  // pointer P, with the CMs from P upwards kept as a mask
  logic [3:0] pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer      <= '0;
      pointer_mask <= '1;
    end else if (path_placed) begin
      pointer      <= pointer + 4'd1;
      pointer_mask <= at_or_above(pointer + 4'd1);
    end
  end

  // ----------------------------------------------------------------------------
  // Link sets
  // ----------------------------------------------------------------------------

  logic [15:0]       enabled;
  logic [15:0]       ingress_free;
  logic [15:0]       egress_free;
  logic [15:0][3:0]  source;
  logic [15:0]       direct_set;
  logic [15:0]       move_from;
  logic [15:0][15:0] target_set;
  logic [15:0]       match;
  logic [15:0]       match_disabled;
  logic [15:0]       release_pick;

  assign enabled      = ~cm_disable;
  always_comb begin
    ingress_free = '1;
    for (int x = 0; x < 16; x++) begin
      ingress_free = ingress_free & ~(ingress_busy[16*x +: 16] & {16{ingress_select[x]}});
    end
  end
  assign egress_free  = ~egress_busy;

  for (genvar m = 0; m < 16; m++) begin : g_source
    assign source[m] = op_egress_odd[m] ? map_word[8*m+4 +: 4] : map_word[8*m +: 4];
  end

  // direct placement
  assign direct_set = enabled & ingress_free & egress_free;

  // move candidates and their targets
  assign move_from = enabled & ingress_free & egress_busy;

  for (genvar a = 0; a < 16; a++) begin : g_target
    assign target_set[a] = enabled & egress_free & ~ingress_busy[source[a]*16 +: 16];
  end

  // release match, disabled CMs first
  for (genvar m = 0; m < 16; m++) begin : g_match
    assign match[m] = egress_busy[m] & (source[m] == op_ingress);
  end

  assign match_disabled = match & cm_disable;
  assign release_pick   = (|match_disabled) ? lowest(match_disabled) : lowest(match);

  // ----------------------------------------------------------------------------
  // Result register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      direct_found  <= |direct_set;
      direct_cm     <= encode(pick_from(direct_set, pointer_mask));
      release_found <= |match;
      release_cm    <= encode(release_pick);
      for (int a = 0; a < 16; a++) begin
        move_ready[a]  <= move_from[a] & (|target_set[a]);
        move_target[a] <= pick_from(target_set[a], pointer_mask);
      end
    end
  end

endmodule
