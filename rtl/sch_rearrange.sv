// ----------------------------------------------------------------------------
// sch_rearrange.sv
// Move choice, write data and operation outcome
// ----------------------------------------------------------------------------

module sch_rearrange (
  input  logic              clk,
  input  logic              rst,
  input  logic              odd_cycle,

  // operation in the write cycle
  input  logic              op_valid,
  input  logic [1:0]        op_kind,
  input  logic [3:0]        op_ingress,
  input  logic [15:0]       op_egress_odd,
  input  logic              op_kill,
  input  logic [127:0]      map_word,
  input  logic [15:0]       pointer_mask,

  // select results
  input  logic              direct_found,
  input  logic [3:0]        direct_cm,
  input  logic [15:0]       move_ready,
  input  logic [15:0][15:0] move_target,
  input  logic              release_found,
  input  logic [3:0]        release_cm,

  // occupancy writes at the coming edge
  output logic              write_occupancy,
  output logic [15:0]       own_mask,
  output logic [15:0]       own_data,
  output logic              moved_valid,
  output logic [3:0]        moved_ingress,
  output logic [15:0]       moved_mask,
  output logic [15:0]       moved_data,
  output logic [15:0]       egress_field_mask,
  output logic [15:0]       egress_field_data,

  // map write at the coming edge
  output logic              write_map,
  output logic [127:0]      map_update,

  // outcome at the coming edge
  output logic              path_placed,
  output logic              path_moved,
  output logic              path_freed,
  output logic              reserve_failed,
  output logic              release_unmatched,

  // event pulses
  output logic              ev_placed,
  output logic              ev_moved,
  output logic              ev_released
);

  localparam logic [1:0] KIND_RESERVE = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;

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

  function automatic logic [15:0] decode(input logic [3:0] index);
    return 16'(1) << index;
  endfunction

  // ----------------------------------------------------------------------------
  // Outcome
  // ----------------------------------------------------------------------------

  logic op_done;
  logic is_reserve;
  logic is_release;
  logic move_found;
  logic place_direct;
  logic place_moved;

  assign op_done    = odd_cycle & op_valid & ~op_kill;
  assign is_reserve = op_kind == KIND_RESERVE;
  assign is_release = op_kind == KIND_RELEASE;
  assign move_found = |move_ready;

  assign place_direct      = op_done & is_reserve & direct_found;
  assign place_moved       = op_done & is_reserve & ~direct_found & move_found;
  assign path_placed       = place_direct | place_moved;
  assign path_moved        = place_moved;
  assign reserve_failed    = op_done & is_reserve & ~direct_found & ~move_found;
  assign path_freed        = op_done & is_release & release_found;
  assign release_unmatched = op_done & is_release & ~release_found;

  // ----------------------------------------------------------------------------
  // Move choice
  // ----------------------------------------------------------------------------

  logic [15:0]      moved_from;
  logic [15:0]      moved_to;
  logic [15:0][3:0] source;

  for (genvar m = 0; m < 16; m++) begin : g_source
    assign source[m] = op_egress_odd[m] ? map_word[8*m+4 +: 4] : map_word[8*m +: 4];
  end

  assign moved_from = pick_from(move_ready, pointer_mask);

  always_comb begin
    moved_to      = '0;
    moved_ingress = '0;
    for (int a = 0; a < 16; a++) begin
      moved_to      = moved_to | (move_target[a] & {16{moved_from[a]}});
      moved_ingress = moved_ingress | (source[a] & {4{moved_from[a]}});
    end
  end

  // ----------------------------------------------------------------------------
  // Occupancy writes
  // ----------------------------------------------------------------------------

  logic [15:0] own_cm;
  logic [15:0] egress_cm;

  always_comb begin
    if (is_release) begin
      own_cm = decode(release_cm);
    end else if (direct_found) begin
      own_cm = decode(direct_cm);
    end else begin
      own_cm = moved_from;
    end
  end

  assign egress_cm = place_moved ? moved_to : own_cm;

  assign write_occupancy   = path_placed | path_freed;
  assign own_mask          = write_occupancy ? own_cm : '0;
  assign own_data          = is_reserve ? own_mask : '0;
  assign moved_valid       = place_moved;
  assign moved_mask        = place_moved ? (moved_from | moved_to) : '0;
  assign moved_data        = place_moved ? moved_to : '0;
  assign egress_field_mask = write_occupancy ? egress_cm : '0;
  assign egress_field_data = is_reserve ? egress_field_mask : '0;

  // ----------------------------------------------------------------------------
  // Map write
  // ----------------------------------------------------------------------------

  assign write_map = path_placed;

  for (genvar m = 0; m < 16; m++) begin : g_update
    logic [3:0] entry;

    always_comb begin
      if (own_cm[m]) begin
        entry = op_ingress;
      end else if (place_moved && moved_to[m]) begin
        entry = moved_ingress;
      end else begin
        entry = source[m];
      end
    end

    assign map_update[8*m +: 4]   = op_egress_odd[m] ? map_word[8*m +: 4] : entry;
    assign map_update[8*m+4 +: 4] = op_egress_odd[m] ? entry : map_word[8*m+4 +: 4];
  end

  // ----------------------------------------------------------------------------
  // Event pulses
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_placed   <= 1'b0;
      ev_moved    <= 1'b0;
      ev_released <= 1'b0;
    end else begin
      ev_placed   <= path_placed;
      ev_moved    <= path_moved;
      ev_released <= path_freed;
    end
  end

endmodule
