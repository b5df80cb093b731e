// ----------------------------------------------------------------------------
// sch_mbist.sv
// March C- memory BIST for all thirteen macros
// ----------------------------------------------------------------------------

module sch_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         bist_active,
  output logic         mbist_done,
  output logic         mbist_fail,
  output logic         session_done,
  output logic [12:0]  bist_result,

  // demand table
  output logic         bist_dem_ce,
  output logic         bist_dem_we,
  output logic [7:0]   bist_dem_addr,
  output logic [33:0]  bist_dem_wdata,
  input  logic [33:0]  dem_rdata,

  // occupancy banks
  output logic         bist_occ_ren,
  output logic [6:0]   bist_occ_raddr,
  output logic         bist_occ_wen,
  output logic [6:0]   bist_occ_waddr,
  output logic [63:0]  bist_occ_wdata,
  output logic [63:0]  bist_occ_wmask,
  input  logic [511:0] occ_rdata,

  // map banks
  output logic         bist_map_ce,
  output logic         bist_map_we,
  output logic [7:0]   bist_map_addr,
  output logic [127:0] bist_map_wdata,
  input  logic [511:0] map_rdata
);

  // ==========================================================================
  // Mode and start
  // ==========================================================================

  logic start_level;
  logic start_armed;
  logic start;

  sync_bit u_sync_mode (
    .clk (clk),
    .rst (rst),
    .d   (mbist_mode),
    .q   (bist_active)
  );

  sync_bit u_sync_start (
    .clk (clk),
    .rst (rst),
    .d   (mbist_start),
    .q   (start_level)
  );

  // The two synchronizers can resolve one edge apart, so the start is the
  // rise of both levels together, whichever comes first.
  always_ff @(posedge clk) begin
    if (rst)
      start_armed <= 1'b0;
    else
      start_armed <= bist_active & start_level;
  end

  assign start = bist_active & start_level & ~start_armed;

  // ==========================================================================
  // Sequencers
  // ==========================================================================

  // Sequencer 0 steps the 256-word macros and sequencer 1 the 128-word
  // banks, which end halfway and wait. Elements of March C-:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam int SEQUENCERS = 2;
  localparam logic [7:0] LAST_ADDRESS [SEQUENCERS] = '{8'd255, 8'd127};

  logic       busy        [SEQUENCERS];
  logic [2:0] element     [SEQUENCERS];
  logic       second      [SEQUENCERS];
  logic [7:0] address     [SEQUENCERS];
  logic       is_read     [SEQUENCERS];
  logic       read_value  [SEQUENCERS];
  logic       write_value [SEQUENCERS];
  logic       descending  [SEQUENCERS];
  logic       last_op     [SEQUENCERS];
  logic       last_step   [SEQUENCERS];
  logic       check       [SEQUENCERS];
  logic       expected    [SEQUENCERS];

  always_comb begin
    for (int index = 0; index < SEQUENCERS; index++) begin
      is_read[index]     = (element[index] == 3'd5) || (element[index] != 3'd0 && !second[index]);
      read_value[index]  = (element[index] == 3'd2) || (element[index] == 3'd4);
      write_value[index] = (element[index] == 3'd1) || (element[index] == 3'd3);
      descending[index]  = (element[index] == 3'd3) || (element[index] == 3'd4);
      last_op[index]     = (element[index] == 3'd0) || (element[index] == 3'd5) || second[index];
      last_step[index]   = descending[index] ? (address[index] == 8'd0) : (address[index] == LAST_ADDRESS[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SEQUENCERS; index++) begin
      if (rst || !bist_active) begin
        busy[index]    <= 1'b0;
        element[index] <= '0;
        second[index]  <= 1'b0;
        address[index] <= '0;
      end else if (start) begin
        busy[index]    <= 1'b1;
        element[index] <= '0;
        second[index]  <= 1'b0;
        address[index] <= '0;
      end else if (busy[index]) begin
        if (!last_op[index]) begin
          second[index] <= 1'b1;
        end else begin
          second[index] <= 1'b0;
          if (!last_step[index]) begin
            address[index] <= descending[index] ? address[index] - 8'd1 : address[index] + 8'd1;
          end else if (element[index] == 3'd5) begin
            busy[index] <= 1'b0;
          end else begin
            element[index] <= element[index] + 3'd1;
            address[index] <= (element[index] == 3'd2 || element[index] == 3'd3) ? LAST_ADDRESS[index] : 8'd0;
          end
        end
      end
    end
  end

  // A read's data appears in the cycle after the edge that takes its address.
  always_ff @(posedge clk) begin
    for (int index = 0; index < SEQUENCERS; index++) begin
      if (rst || !bist_active) begin
        check[index]    <= 1'b0;
        expected[index] <= 1'b0;
      end else begin
        check[index]    <= busy[index] & is_read[index] & ~start;
        expected[index] <= read_value[index];
      end
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  assign bist_dem_ce    = busy[0];
  assign bist_dem_we    = busy[0] & ~is_read[0];
  assign bist_dem_addr  = address[0];
  assign bist_dem_wdata = {34{write_value[0]}};

  assign bist_map_ce    = busy[0];
  assign bist_map_we    = busy[0] & ~is_read[0];
  assign bist_map_addr  = address[0];
  assign bist_map_wdata = {128{write_value[0]}};

  assign bist_occ_ren   = busy[1] & is_read[1];
  assign bist_occ_raddr = address[1][6:0];
  assign bist_occ_wen   = busy[1] & ~is_read[1];
  assign bist_occ_waddr = address[1][6:0];
  assign bist_occ_wdata = {64{write_value[1]}};
  assign bist_occ_wmask = '1;

  // ==========================================================================
  // Comparison and results
  // ==========================================================================

  logic [12:0] mismatch;
  logic        run;
  logic        run_end;

  // A solid background lets each comparison be a wide AND or OR.
  always_comb begin
    mismatch[0] = check[0] && (expected[0] ? !(&dem_rdata) : (|dem_rdata));
    for (int bank = 0; bank < 8; bank++)
      mismatch[1 + bank] = check[1] && (expected[1] ? !(&occ_rdata[64*bank +: 64]) : (|occ_rdata[64*bank +: 64]));
    for (int bank = 0; bank < 4; bank++)
      mismatch[9 + bank] = check[0] && (expected[0] ? !(&map_rdata[128*bank +: 128]) : (|map_rdata[128*bank +: 128]));
  end

  assign run_end = bist_active & run & ~busy[0] & ~busy[1] & ~check[0] & ~check[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_result <= '0;
      run         <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else if (start) begin
      bist_result <= '0;
      run         <= 1'b1;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
    end else begin
      bist_result <= bist_result | mismatch;
      if (!bist_active) begin
        run <= 1'b0;
      end else if (run_end) begin
        run        <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= |bist_result;
      end
    end
  end

  // The flags above stay for STATUS. The pins show only a run that ended
  // since the mode last rose.
  always_ff @(posedge clk) begin
    if (rst || !bist_active || start) begin
      session_done <= 1'b0;
    end else if (run_end) begin
      session_done <= 1'b1;
    end
  end

endmodule
