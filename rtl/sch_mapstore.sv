// ----------------------------------------------------------------------------
// sch_mapstore.sv
// Connection map banks with their write buffers
// ----------------------------------------------------------------------------

module sch_mapstore (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              bist_active,
  input  logic              odd_cycle,
  input  logic              even_cycle,

  // issued operation
  input  logic              issue_valid,
  input  logic [1:0]        issue_kind,
  input  logic              issue_upper,
  input  logic [6:0]        issue_slot,
  input  logic [1:0]        issue_bank,

  // operation in the select and write cycles
  input  logic              op_valid,
  input  logic [1:0]        op_kind,
  input  logic              op_kill,
  input  logic              op_upper,
  input  logic [6:0]        op_slot,
  input  logic [1:0]        op_bank,
  input  logic              write_map,
  input  logic [127:0]      map_update,

  // read data and buffer space
  output logic [127:0]      map_word,
  output logic [3:0]        bank_full,

  // broadcaster read
  input  logic              bc_read,
  input  logic [6:0]        bc_slot,
  input  logic [1:0]        bc_pair,
  output logic [127:0]      bc_map0,
  output logic [127:0]      bc_map1,

  // map banks
  output logic [3:0]        map_ce,
  output logic [3:0]        map_we,
  output logic [3:0][7:0]   map_addr,
  output logic [3:0][127:0] map_wdata,
  input  logic [3:0][127:0] map_rdata
);

  localparam logic [1:0] KIND_RESERVE = 2'd0;
  localparam logic [1:0] KIND_READ    = 2'd2;

  function automatic logic [3:0] lowest(input logic [3:0] request);
    logic [3:0] below;
    below[0] = 1'b0;
    for (int e = 1; e < 4; e++) begin
      below[e] = below[e-1] | request[e-1];
    end
    return request & ~below;
  endfunction

  logic       read_cycle;
  logic       data_cycle;
  logic [7:0] issue_word;
  logic [7:0] op_word;
  logic [7:0] bc_word;
  logic [1:0] bc_bank_first;
  logic [1:0] bc_bank_second;

  assign read_cycle = issue_valid & even_cycle & (issue_kind != KIND_READ);
  assign data_cycle = issue_valid & odd_cycle & (issue_kind != KIND_READ);

  assign issue_word = {issue_slot, issue_upper};
  assign op_word    = {op_slot, op_upper};
  assign bc_word    = {bc_slot, bc_pair[1]};

  assign bc_bank_first  = bc_slot[1:0] + {bc_pair[0], 1'b0};
  assign bc_bank_second = bc_bank_first + 2'd1;

  // ----------------------------------------------------------------------------
  // Write buffers
  // ----------------------------------------------------------------------------

  logic [3:0][3:0]        buffer_valid;
  logic [3:0][3:0][7:0]   buffer_addr;
  logic [3:0][3:0][127:0] buffer_data;
  logic [3:0][3:0]        buffer_load;
  logic [3:0][3:0]        same_entry;
  logic [3:0]             merge_found;
  logic [3:0][3:0]        free_pick;
  logic [3:0]             drain;
  logic [3:0][3:0]        drain_pick;
  logic [3:0][7:0]        drain_addr;
  logic [3:0][127:0]      drain_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic op_reads;
    logic bc_reads;

    // bank use at this edge
    assign op_reads = read_cycle & (issue_bank == 2'(b));
    assign bc_reads = bc_read & ((bc_bank_first == 2'(b)) | (bc_bank_second == 2'(b)));
    assign drain[b] = ~op_reads & ~bc_reads & (|buffer_valid[b]);

    assign drain_pick[b] = lowest(buffer_valid[b]);

    always_comb begin
      drain_addr[b] = '0;
      drain_data[b] = '0;
      for (int e = 0; e < 4; e++) begin
        drain_addr[b] = drain_addr[b] | (buffer_addr[b][e] & {8{drain_pick[b][e]}});
        drain_data[b] = drain_data[b] | (buffer_data[b][e] & {128{drain_pick[b][e]}});
      end
    end

    // bank port
    assign map_ce[b]    = op_reads | bc_reads | drain[b];
    assign map_we[b]    = drain[b];
    assign map_addr[b]  = op_reads ? issue_word : (bc_reads ? bc_word : drain_addr[b]);
    assign map_wdata[b] = drain_data[b];

    // merge or allocate
    for (genvar e = 0; e < 4; e++) begin : g_match
      assign same_entry[b][e] = buffer_valid[b][e] & (buffer_addr[b][e] == op_word);
    end

    assign merge_found[b] = |same_entry[b];
    assign free_pick[b]   = lowest(~buffer_valid[b]);

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         entry_clk;
      logic [7:0]   addr;
      logic [127:0] data;

      assign buffer_load[b][e] = write_map & (op_bank == 2'(b)) & (merge_found[b] ? same_entry[b][e] : free_pick[b][e]);

      always_ff @(posedge clk) begin
        if (rst || bist_active) begin
          buffer_valid[b][e] <= 1'b0;
        end else if (buffer_load[b][e]) begin
          buffer_valid[b][e] <= 1'b1;
        end else if (drain[b] && drain_pick[b][e]) begin
          buffer_valid[b][e] <= 1'b0;
        end
      end

      cell_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (buffer_load[b][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        addr <= op_word;
        data <= map_update;
      end

      assign buffer_addr[b][e] = addr;
      assign buffer_data[b][e] = data;
    end
  end

  // ----------------------------------------------------------------------------
  // Buffer space
  // ----------------------------------------------------------------------------

  // Counts the reserves already issued to a bank as if each added a word, so a
  // reserve is held only when the buffer could be full at its write edge. The
  // flag is taken at the even edge before the arbiter uses it, and a drain at
  // that edge only makes it more cautious.
  for (genvar b = 0; b < 4; b++) begin : g_space
    logic [2:0] held;
    logic [2:0] coming;
    logic       issue_here;
    logic       op_here;

    assign held       = {2'b0, buffer_valid[b][0]} + {2'b0, buffer_valid[b][1]} + {2'b0, buffer_valid[b][2]} + {2'b0, buffer_valid[b][3]};
    assign issue_here = issue_valid & (issue_kind == KIND_RESERVE) & (issue_bank == 2'(b));
    assign op_here    = op_valid & ~op_kill & (op_kind == KIND_RESERVE) & (op_bank == 2'(b));
    assign coming     = {2'b0, issue_here} + {2'b0, op_here};

    always_ff @(posedge clk) begin
      if (rst || bist_active) begin
        bank_full[b] <= 1'b0;
      end else if (even_cycle) begin
        bank_full[b] <= (held + coming) >= 3'd4;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Operation read
  // ----------------------------------------------------------------------------

  // The buffer entry that holds the word is found at the read edge. It cannot
  // change before the data edge, where the operation ahead may replace it.
  logic [3:0][3:0] read_hit;
  logic [3:0][3:0] read_entry;
  logic [127:0]    read_buffered;
  logic            word_ahead;
  logic            data_clk;

  for (genvar b = 0; b < 4; b++) begin : g_read
    for (genvar e = 0; e < 4; e++) begin : g_entry
      assign read_hit[b][e] = buffer_valid[b][e] & (issue_bank == 2'(b)) & (buffer_addr[b][e] == issue_word);
    end
  end

  always_ff @(posedge clk) begin
    if (read_cycle) begin
      read_entry <= read_hit;
    end
  end

  always_comb begin
    read_buffered = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        read_buffered = read_buffered | (buffer_data[b][e] & {128{read_entry[b][e]}});
      end
    end
  end

  // bypass of the operation ahead
  always_ff @(posedge clk) begin
    if (even_cycle) begin
      word_ahead <= (op_bank == issue_bank) & (op_word == issue_word);
    end
  end

  cell_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_cycle),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (write_map && word_ahead) begin
      map_word <= map_update;
    end else if (|read_entry) begin
      map_word <= read_buffered;
    end else begin
      map_word <= map_rdata[issue_bank];
    end
  end

  // ----------------------------------------------------------------------------
  // Broadcaster read
  // ----------------------------------------------------------------------------

  // An entry loaded at the read edge holds the newest copy of the word for the
  // cycle after it, so the entry is selected rather than its data copied.
  logic [3:0][3:0] bc_hit_first;
  logic [3:0][3:0] bc_hit_second;
  logic [3:0][3:0] bc_entry_first;
  logic [3:0][3:0] bc_entry_second;
  logic [3:0]      bc_select_first;
  logic [3:0]      bc_select_second;
  logic [127:0]    bc_buffered_first;
  logic [127:0]    bc_buffered_second;
  logic [127:0]    bc_raw_first;
  logic [127:0]    bc_raw_second;

  for (genvar b = 0; b < 4; b++) begin : g_bc
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic holds;

      assign holds = (buffer_valid[b][e] & (buffer_addr[b][e] == bc_word)) | (buffer_load[b][e] & (op_word == bc_word));

      assign bc_hit_first[b][e]  = holds & (bc_bank_first == 2'(b));
      assign bc_hit_second[b][e] = holds & (bc_bank_second == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_entry_first   <= '0;
      bc_entry_second  <= '0;
      bc_select_first  <= '0;
      bc_select_second <= '0;
    end else if (bc_read) begin
      bc_entry_first   <= bc_hit_first;
      bc_entry_second  <= bc_hit_second;
      bc_select_first  <= 4'(1) << bc_bank_first;
      bc_select_second <= 4'(1) << bc_bank_second;
    end
  end

  always_comb begin
    bc_buffered_first  = '0;
    bc_buffered_second = '0;
    bc_raw_first       = '0;
    bc_raw_second      = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 4; e++) begin
        bc_buffered_first  = bc_buffered_first | (buffer_data[b][e] & {128{bc_entry_first[b][e]}});
        bc_buffered_second = bc_buffered_second | (buffer_data[b][e] & {128{bc_entry_second[b][e]}});
      end
      bc_raw_first  = bc_raw_first | (map_rdata[b] & {128{bc_select_first[b]}});
      bc_raw_second = bc_raw_second | (map_rdata[b] & {128{bc_select_second[b]}});
    end
  end

  assign bc_map0 = (|bc_entry_first) ? bc_buffered_first : bc_raw_first;
  assign bc_map1 = (|bc_entry_second) ? bc_buffered_second : bc_raw_second;

endmodule
