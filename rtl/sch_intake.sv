// ----------------------------------------------------------------------------
// sch_intake.sv
// Beat register, ingress queues, retry queue and arbiter
// ----------------------------------------------------------------------------

module sch_intake #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        odd_cycle,
  input  logic        even_cycle,
  input  logic        frame_tick,

  // request port
  input  logic [63:0] req_data,
  input  logic [3:0]  req_valid,
  input  logic        req_ready,
  output logic        intake_ready,

  // registers
  input  logic [3:0]  retry_limit,
  input  logic        demand_req,
  input  logic [7:0]  demand_addr,
  output logic        demand_done,
  output logic [3:0]  retry_count,

  // map buffer space
  input  logic [3:0]  bank_full,

  // issued operation
  output logic        issue_valid,
  output logic [1:0]  issue_kind,
  output logic [3:0]  issue_ingress,
  output logic [3:0]  issue_egress,
  output logic [6:0]  issue_slot,
  output logic [1:0]  issue_bank,
  output logic        issue_retry,
  output logic [2:0]  issue_entry,
  output logic [8:0]  issue_stamp,
  output logic        issue_late,
  output logic        issue_kill,
  output logic        kill_next,

  // operation in the select and write cycles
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

  // outcome at the coming edge
  input  logic        path_placed,
  input  logic        reserve_failed,
  input  logic        release_unmatched,
  output logic        retry_enter,
  output logic        retry_refuse,
  output logic        retry_cancel,

  // event pulses and latency
  output logic        ev_retried,
  output logic        ev_refused,
  output logic        ev_cancelled,
  output logic        ev_release_error,
  output logic        lat_valid,
  output logic [7:0]  lat_cycles
);

  localparam logic [1:0] KIND_RESERVE = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_READ    = 2'd2;

  localparam int POINTER_WIDTH = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_WIDTH   = 23;
  localparam int STORE_DEPTH   = 2 ** POINTER_WIDTH;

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

  // oldest members of a set
  function automatic logic [7:0] oldest(input logic [7:0] members, input logic [7:0][7:0] older);
    logic [7:0] result;
    for (int e = 0; e < 8; e++) begin
      result[e] = members[e] & ~|(members & older[e]);
    end
    return result;
  endfunction

  // map bank of a pair and slot
  function automatic logic [1:0] bank_of(input logic [1:0] pair, input logic [1:0] slot);
    return pair + slot;
  endfunction

  function automatic logic [7:0] lowest_entry(input logic [7:0] request);
    logic [7:0] below;
    below = {request[6:0], 1'b0};
    below = below | {below[6:0], 1'b0};
    below = below | {below[5:0], 2'b0};
    below = below | {below[3:0], 4'b0};
    return request & ~below;
  endfunction

  logic flush;

  assign flush = rst | bist_active;

  // ----------------------------------------------------------------------------
  // Edge counter
  // ----------------------------------------------------------------------------

  logic [8:0] edge_count;
  logic       tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_count <= '0;
    end else begin
      edge_count <= edge_count + 9'd1;
    end
  end

  // Waits are stamped in 9 bits, and a request is marked late at the first
  // tick at which it has waited 256 edges or more. Ticks come every 128
  // edges, at counts ending in 127, so a request that is not late has waited
  // under 384 edges and its 9-bit difference is exact. The tick is registered
  // because it reaches every queue entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      tick <= 1'b0;
    end else begin
      tick <= edge_count[6:0] == 7'd126;
    end
  end

  // wait of 256 or more at a tick, from the top two stamp bits
  function automatic logic waited_long(input logic [1:0] stamp_high, input logic [1:0] count_high);
    logic [1:0] difference;
    difference = count_high - stamp_high;
    return difference[1];
  endfunction

  // ----------------------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------------------

  logic                         take;
  logic [3:0]                   beat_pending;
  logic [63:0]                  beat_data;
  logic [8:0]                   beat_stamp;
  logic                         beat_late;
  logic                         beat_late_next;
  logic                         beat_clk;
  logic [3:0][3:0]              lane_ingress;
  logic [3:0][ENTRY_WIDTH-1:0]  lane_entry;
  logic [3:0]                   lane_blocked;
  logic [3:0]                   lane_go;
  logic [15:0]                  queue_full;

  assign take = req_ready & (|req_valid);

  cell_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= req_data;
    beat_stamp <= edge_count;
  end

  assign beat_late_next = beat_late | (tick & waited_long(beat_stamp[8:7], edge_count[8:7]));

  always_ff @(posedge clk) begin
    if (take) begin
      beat_late <= 1'b0;
    end else begin
      beat_late <= beat_late_next;
    end
  end

  // A lane waits behind a lower pending lane of the same IM, to keep the port
  // order of that IM.
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [3:0] same;

    assign lane_ingress[l] = beat_data[16*l+11 +: 4];
    assign lane_entry[l]   = {bank_of(beat_data[16*l+8 +: 2], beat_data[16*l +: 2]), beat_data[16*l+15], beat_data[16*l+7 +: 4], beat_data[16*l +: 7], beat_stamp};

    for (genvar k = 0; k < 4; k++) begin : g_lower
      if (k < l) begin : g_compare
        assign same[k] = beat_pending[k] & (lane_ingress[k] == lane_ingress[l]);
      end else begin : g_none
        assign same[k] = 1'b0;
      end
    end

    assign lane_blocked[l] = |same;
    assign lane_go[l]      = beat_pending[l] & ~queue_full[lane_ingress[l]] & ~lane_blocked[l];
  end

  assign intake_ready = &(~beat_pending | lane_go);

  always_ff @(posedge clk) begin
    if (flush) begin
      beat_pending <= '0;
    end else if (take) begin
      beat_pending <= req_valid;
    end else begin
      beat_pending <= beat_pending & ~lane_go;
    end
  end

  // ----------------------------------------------------------------------------
  // Ingress queues
  // ----------------------------------------------------------------------------

  logic [15:0]                  queue_push;
  logic [15:0]                  queue_pop;
  logic [15:0][ENTRY_WIDTH-1:0] queue_word;
  logic [15:0][ENTRY_WIDTH-1:0] head_word;
  logic [15:0]                  head_late;
  logic [15:0]                  queue_ready;

  for (genvar x = 0; x < 16; x++) begin : g_queue
    logic [COUNT_WIDTH-1:0]                  count;
    logic [POINTER_WIDTH-1:0]                head;
    logic [POINTER_WIDTH-1:0]                tail;
    logic [STORE_DEPTH-1:0][ENTRY_WIDTH-1:0] store;
    logic [STORE_DEPTH-1:0]                  store_late;
    logic [3:0]                              lane_here;
    logic                                    head_reserve;
    logic                                    late_clk;

    // push from the lanes
    for (genvar l = 0; l < 4; l++) begin : g_push
      assign lane_here[l] = lane_go[l] & (lane_ingress[l] == 4'(x));
    end

    assign queue_push[x] = |lane_here;

    cell_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (tick | queue_push[x]),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );

    always_comb begin
      queue_word[x] = '0;
      for (int l = 0; l < 4; l++) begin
        queue_word[x] = queue_word[x] | (lane_entry[l] & {ENTRY_WIDTH{lane_here[l]}});
      end
    end

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic                   entry_clk;
      logic [ENTRY_WIDTH-1:0] entry;
      logic                   late;

      cell_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (queue_push[x] & (tail == POINTER_WIDTH'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= queue_word[x];
      end

      always_ff @(posedge late_clk) begin
        if (queue_push[x] && tail == POINTER_WIDTH'(e)) begin
          late <= beat_late_next;
        end else begin
          late <= late | (tick & waited_long(entry[8:7], edge_count[8:7]));
        end
      end

      assign store[e]      = entry;
      assign store_late[e] = late;
    end

    // codes past the last entry
    for (genvar e = QUEUE_DEPTH; e < STORE_DEPTH; e++) begin : g_unused
      assign store[e]      = '0;
      assign store_late[e] = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (flush) begin
        count <= '0;
        head  <= '0;
        tail  <= '0;
      end else begin
        count <= count + COUNT_WIDTH'(queue_push[x]) - COUNT_WIDTH'(queue_pop[x]);
        if (queue_push[x]) begin
          tail <= (tail == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : tail + 1'b1;
        end
        if (queue_pop[x]) begin
          head <= (head == POINTER_WIDTH'(QUEUE_DEPTH - 1)) ? '0 : head + 1'b1;
        end
      end
    end

    assign queue_full[x]  = count == COUNT_WIDTH'(QUEUE_DEPTH);
    assign head_word[x]   = store[head];
    assign head_late[x]   = store_late[head];

    // reserves held for map buffer space
    assign head_reserve   = ~head_word[x][20];
    assign queue_ready[x] = (count != '0) & ~(head_reserve & bank_full[head_word[x][22:21]]);
  end

  // ----------------------------------------------------------------------------
  // Retry queue
  // ----------------------------------------------------------------------------

  logic [7:0]        retry_valid;
  logic [7:0]        retry_waiting;
  logic [7:0]        retry_flight;
  logic [7:0][3:0]   retry_tries;
  logic [7:0][14:0]  retry_request;
  logic [7:0][7:0]   retry_older;
  logic [7:0][7:0]   retry_newer;
  logic [7:0]        retry_ready;
  logic [7:0]        retry_pick;
  logic [7:0]        free_pick;
  logic [7:0]        cancel_match;
  logic [7:0]        cancel_pick;
  logic              cancel_hit;
  logic              can_enter;
  logic              allocate;
  logic              requeue;
  logic              finish;
  logic              choose_read;
  logic              choose_retry;
  logic              choose_queue;

  // transposed age matrix
  for (genvar e = 0; e < 8; e++) begin : g_age
    for (genvar k = 0; k < 8; k++) begin : g_column
      assign retry_newer[e][k] = retry_older[k][e];
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_ready
    assign retry_ready[e] = retry_valid[e] & ~retry_waiting[e] & ~retry_flight[e]
                          & ~bank_full[bank_of(retry_request[e][9:8], retry_request[e][1:0])];
  end

  assign retry_pick = oldest(retry_ready, retry_newer);
  assign free_pick  = lowest_entry(~retry_valid);

  // The retry queue holds still from the odd edge before the select cycle to
  // the write edge, so the cancel target and the refusal are found a cycle early.
  for (genvar e = 0; e < 8; e++) begin : g_cancel
    assign cancel_match[e] = retry_valid[e] & (retry_request[e] == {op_ingress, op_egress, op_slot});
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      cancel_pick <= oldest(cancel_match, retry_newer);
      cancel_hit  <= |cancel_match;
      if (op_retry) begin
        can_enter <= ({1'b0, retry_tries[op_entry]} + 5'd1) < {1'b0, retry_limit};
      end else begin
        can_enter <= ~&retry_valid & (retry_limit != '0);
      end
    end
  end

  // outcome at the write edge
  assign retry_enter  = reserve_failed & can_enter;
  assign retry_refuse = reserve_failed & ~can_enter;
  assign retry_cancel = release_unmatched & cancel_hit;

  assign allocate = retry_enter & ~op_retry;
  assign requeue  = retry_enter & op_retry;
  assign finish   = (path_placed | retry_refuse) & op_retry;

  for (genvar e = 0; e < 8; e++) begin : g_retry
    logic        entry_clk;
    logic [14:0] request;
    logic allocated_here;
    logic requeued_here;
    logic freed_here;

    assign allocated_here = allocate & free_pick[e];
    assign requeued_here  = requeue & (op_entry == 3'(e));
    assign freed_here     = (finish & (op_entry == 3'(e))) | (retry_cancel & cancel_pick[e]);

    always_ff @(posedge clk) begin
      if (flush) begin
        retry_valid[e]   <= 1'b0;
        retry_waiting[e] <= 1'b0;
        retry_flight[e]  <= 1'b0;
        retry_tries[e]   <= '0;
        retry_older[e]   <= '0;
      end else begin
        if (allocated_here) begin
          retry_valid[e] <= 1'b1;
        end else if (freed_here) begin
          retry_valid[e] <= 1'b0;
        end

        // eligible after the next frame boundary
        if (allocated_here || requeued_here) begin
          retry_waiting[e] <= 1'b1;
        end else if (frame_tick) begin
          retry_waiting[e] <= 1'b0;
        end

        if (odd_cycle && choose_retry && retry_pick[e]) begin
          retry_flight[e] <= 1'b1;
        end else if (allocated_here || requeued_here || freed_here) begin
          retry_flight[e] <= 1'b0;
        end

        if (allocated_here) begin
          retry_tries[e] <= '0;
        end else if (requeued_here) begin
          retry_tries[e] <= retry_tries[e] + 4'd1;
        end

        // age of a new entry
        for (int k = 0; k < 8; k++) begin
          if (allocated_here) begin
            retry_older[e][k] <= 1'b0;
          end else if (allocate && free_pick[k]) begin
            retry_older[e][k] <= retry_valid[e];
          end
        end
      end
    end

    cell_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocated_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request <= {op_ingress, op_egress, op_slot};
    end

    assign retry_request[e] = request;
  end

  assign retry_count = 4'(retry_valid[0]) + 4'(retry_valid[1]) + 4'(retry_valid[2]) + 4'(retry_valid[3])
                     + 4'(retry_valid[4]) + 4'(retry_valid[5]) + 4'(retry_valid[6]) + 4'(retry_valid[7]);

  // ----------------------------------------------------------------------------
  // Arbiter
  // ----------------------------------------------------------------------------

  logic                   demand_pending;
  logic [7:0]             demand_pair;
  logic                   read_issued;
  logic                   read_selected;
  logic                   read_finish;
  logic [3:0]             round_robin;
  logic [15:0]            round_robin_mask;
  logic [15:0]            queue_pick;
  logic [ENTRY_WIDTH-1:0] queue_chosen;
  logic                   late_chosen;
  logic [14:0]            retry_chosen;
  logic [2:0]             retry_index;
  logic [1:0]             next_kind;
  logic [3:0]             next_ingress;
  logic [3:0]             next_egress;
  logic [6:0]             next_slot;
  logic [1:0]             next_bank;

  // issue priority
  assign queue_pick   = pick_from(queue_ready, round_robin_mask);
  assign choose_read  = demand_pending & ~read_issued & ~read_selected;
  assign choose_retry = ~choose_read & (|retry_ready);
  assign choose_queue = ~choose_read & ~(|retry_ready) & (|queue_ready);

  always_comb begin
    queue_chosen = '0;
    late_chosen  = 1'b0;
    for (int x = 0; x < 16; x++) begin
      queue_chosen = queue_chosen | (head_word[x] & {ENTRY_WIDTH{queue_pick[x]}});
      late_chosen  = late_chosen | (head_late[x] & queue_pick[x]);
    end
    retry_chosen = '0;
    retry_index  = '0;
    for (int e = 0; e < 8; e++) begin
      retry_chosen = retry_chosen | (retry_request[e] & {15{retry_pick[e]}});
      retry_index  = retry_index | (3'(e) & {3{retry_pick[e]}});
    end
  end

  always_comb begin
    if (choose_read) begin
      next_kind    = KIND_READ;
      next_ingress = demand_pair[7:4];
      next_egress  = demand_pair[3:0];
      next_slot    = '0;
      next_bank    = '0;
    end else if (choose_retry) begin
      next_kind    = KIND_RESERVE;
      next_ingress = retry_chosen[14:11];
      next_egress  = retry_chosen[10:7];
      next_slot    = retry_chosen[6:0];
      next_bank    = bank_of(retry_chosen[9:8], retry_chosen[1:0]);
    end else begin
      next_kind    = queue_chosen[20] ? KIND_RELEASE : KIND_RESERVE;
      next_ingress = encode(queue_pick);
      next_egress  = queue_chosen[19:16];
      next_slot    = queue_chosen[15:9];
      next_bank    = queue_chosen[22:21];
    end
  end

  for (genvar x = 0; x < 16; x++) begin : g_pop
    assign queue_pop[x] = odd_cycle & choose_queue & queue_pick[x];
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      issue_valid <= 1'b0;
    end else if (odd_cycle) begin
      issue_valid <= choose_read | choose_retry | choose_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_cycle) begin
      issue_kind    <= next_kind;
      issue_ingress <= next_ingress;
      issue_egress  <= next_egress;
      issue_slot    <= next_slot;
      issue_bank    <= next_bank;
      issue_retry   <= choose_retry;
      issue_entry   <= retry_index;
      issue_stamp   <= queue_chosen[8:0];
      issue_late    <= late_chosen;
      issue_kill    <= retry_cancel & choose_retry & (|(retry_pick & cancel_pick));
    end
  end

  // An issued operation of the cancelled entry is marked, and makes no writes.
  assign kill_next = retry_cancel & issue_valid & issue_retry & cancel_pick[issue_entry];

  // the start mask is formed in the even cycle before each issue
  always_ff @(posedge clk) begin
    if (rst) begin
      round_robin      <= '0;
      round_robin_mask <= '1;
    end else if (odd_cycle && choose_queue) begin
      round_robin <= encode(queue_pick) + 4'd1;
    end else if (even_cycle) begin
      round_robin_mask <= at_or_above(round_robin);
    end
  end

  // A demand read stays pending until its word is written. A new address
  // replaces the read in flight, and the BIST mode empties the pipeline that
  // carries it; in both cases the read is issued again.
  assign read_finish = op_valid & odd_cycle & (op_kind == KIND_READ) & read_selected & ~demand_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      demand_pending <= 1'b0;
      demand_pair    <= '0;
    end else if (demand_req) begin
      demand_pending <= 1'b1;
      demand_pair    <= demand_addr;
    end else if (read_finish) begin
      demand_pending <= 1'b0;
    end
  end

  // read in the issue and operation registers
  always_ff @(posedge clk) begin
    if (flush || demand_req) begin
      read_issued   <= 1'b0;
      read_selected <= 1'b0;
    end else if (odd_cycle) begin
      read_issued   <= choose_read;
      read_selected <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      demand_done <= 1'b0;
    end else begin
      demand_done <= read_finish;
    end
  end

  // ----------------------------------------------------------------------------
  // Events and latency
  // ----------------------------------------------------------------------------

  logic op_done;

  assign op_done = op_valid & odd_cycle & ~op_kill;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_retried       <= 1'b0;
      ev_refused       <= 1'b0;
      ev_cancelled     <= 1'b0;
      ev_release_error <= 1'b0;
      lat_valid        <= 1'b0;
    end else begin
      ev_retried       <= retry_enter;
      ev_refused       <= retry_refuse;
      ev_cancelled     <= retry_cancel;
      ev_release_error <= release_unmatched & ~cancel_hit;
      lat_valid        <= op_done & ~op_retry & (op_kind != KIND_READ);
    end
  end

  logic [8:0] wait_edges;

  assign wait_edges = edge_count - op_stamp;

  always_ff @(posedge clk) begin
    if (op_done) begin
      lat_cycles <= (op_late || wait_edges[8]) ? 8'hFF : wait_edges[7:0];
    end
  end

endmodule
