// ----------------------------------------------------------------------------
// monetite_sch_tb.sv
// Self-checking top-level testbench of the scheduler
// ----------------------------------------------------------------------------

module monetite_sch_tb;

  // ==========================================================================
  // Command file
  // ==========================================================================

  localparam int          PROGRAM_LINES = 16384;
  localparam logic [31:0] MAGIC         = 32'h4D534348;

  logic [95:0] program_lines [PROGRAM_LINES];
  logic        framed;
  longint      frame_mark;
  longint      watchdog_limit;

  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_HEADER        = 8'h01;
  localparam logic [7:0] OP_BEAT          = 8'h02;
  localparam logic [7:0] OP_IDLE          = 8'h03;
  localparam logic [7:0] OP_WRITE         = 8'h04;
  localparam logic [7:0] OP_READ          = 8'h05;
  localparam logic [7:0] OP_POLL          = 8'h06;
  localparam logic [7:0] OP_SYNC_FRAME    = 8'h07;
  localparam logic [7:0] OP_UNFRAME       = 8'h08;
  localparam logic [7:0] OP_CHECK_MAP     = 8'h09;
  localparam logic [7:0] OP_CHECK_COUNT   = 8'h0A;
  localparam logic [7:0] OP_FORBID        = 8'h0B;
  localparam logic [7:0] OP_LABEL         = 8'h0C;
  localparam logic [7:0] OP_DEMAND        = 8'h0D;
  localparam logic [7:0] OP_STREAM        = 8'h0E;
  localparam logic [7:0] OP_JOIN          = 8'h0F;
  localparam logic [7:0] OP_RATE          = 8'h10;
  localparam logic [7:0] OP_CM_EMPTY      = 8'h11;
  localparam logic [7:0] OP_READ_FRAME    = 8'h12;
  localparam logic [7:0] OP_READ_LATENCY  = 8'h13;
  localparam logic [7:0] OP_REBUILD       = 8'h20;
  localparam logic [7:0] OP_LATENCY_SWEEP = 8'h21;
  localparam logic [7:0] OP_CORE_RESET    = 8'h22;
  localparam logic [7:0] OP_CTL_RESET     = 8'h23;
  localparam logic [7:0] OP_BIST          = 8'h24;
  localparam logic [7:0] OP_LINK_FILTER   = 8'h25;
  localparam logic [7:0] OP_OVERTAKE      = 8'h26;
  localparam logic [7:0] OP_SLOT_TIMING   = 8'h27;
  localparam logic [7:0] OP_TEST_MODE     = 8'h28;
  localparam logic [7:0] OP_RETRY_RACE    = 8'h29;
  localparam logic [7:0] OP_SPLIT_WRITE   = 8'h2A;
  localparam logic [7:0] OP_DEMAND_RACE   = 8'h2B;
  localparam logic [7:0] OP_DEMAND_BIST   = 8'h2C;
  localparam logic [7:0] OP_BIST_SESSION  = 8'h2D;
  localparam logic [7:0] OP_LATENCY_LOAD  = 8'h2E;

  // registers
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_CM_DISABLE    = 12'h00C;
  localparam logic [11:0] REG_RETRY_LIMIT   = 12'h010;
  localparam logic [11:0] REG_LATENCY       = 12'h014;
  localparam logic [11:0] REG_DEMAND_ADDR   = 12'h018;
  localparam logic [11:0] REG_DEMAND_COUNT  = 12'h01C;
  localparam logic [11:0] REG_DEMAND_STATUS = 12'h020;
  localparam logic [11:0] REG_BIST_RESULT   = 12'h024;
  localparam logic [11:0] REG_FRAME         = 12'h028;
  localparam logic [11:0] REG_PLACED        = 12'h040;
  localparam logic [11:0] REG_RELEASED      = 12'h044;
  localparam logic [11:0] REG_CANCELLED     = 12'h058;
  localparam logic [11:0] REG_COMPLETED     = 12'h060;
  localparam logic [31:0] ID_VALUE          = 32'h4D530001;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  logic   core_clk;
  logic   ctl_clk;
  logic   scan_clk;
  logic   clocks_on;
  logic   ctl_phase;
  longint cycle;

  // The control clock toggles on every core rising edge, so its rising edges
  // fall on odd cycle numbers in the same time step as the core edge. Both
  // stay low while clocks_on is 0, and the cycle count goes on.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.12;
    core_clk  = 1'b0;
    ctl_clk   = 1'b0;
    ctl_phase = 1'b0;
    clocks_on = 1'b1;
    cycle     = 0;
    forever begin
      #(period_ns / 2.0);
      cycle     = cycle + 1;
      ctl_phase = ~ctl_phase;
      core_clk  = clocks_on;
      ctl_clk   = clocks_on & ctl_phase;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n;
  logic         ctl_rst_n;
  logic [63:0]  req_data;
  logic [3:0]   req_valid;
  logic         req_ready;
  logic [127:0] grant_data;
  logic [31:0]  grant_valid;
  logic         grant_start;
  logic [6:0]   grant_slot;
  logic [127:0] map_data;
  logic [31:0]  map_valid;
  logic         map_start;
  logic [6:0]   map_slot;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic         mbist_fail;

  // Inputs reach the design at the falling edge after the bench sets them.
  // Values driven at a rising edge would race the design's muxed and gated
  // clocks, so registers on different clock branches could take them in
  // different cycles.
  logic [63:0]  pin_req_data;
  logic [3:0]   pin_req_valid;
  logic [11:0]  pin_axi_awaddr;
  logic         pin_axi_awvalid;
  logic [31:0]  pin_axi_wdata;
  logic [3:0]   pin_axi_wstrb;
  logic         pin_axi_wvalid;
  logic         pin_axi_bready;
  logic [11:0]  pin_axi_araddr;
  logic         pin_axi_arvalid;
  logic         pin_axi_rready;
  logic         pin_test_mode;
  logic         pin_scan_en;
  logic [15:0]  pin_scan_in;
  logic         pin_mbist_mode;
  logic         pin_mbist_start;

`ifdef QUEUE_DEPTH
  monetite_sch #(.QUEUE_DEPTH(`QUEUE_DEPTH)) dut (
`else
  monetite_sch dut (
`endif
    .core_clk    (core_clk),
    .ctl_clk     (ctl_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .req_data    (pin_req_data),
    .req_valid   (pin_req_valid),
    .req_ready   (req_ready),
    .grant_data  (grant_data),
    .grant_valid (grant_valid),
    .grant_start (grant_start),
    .grant_slot  (grant_slot),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_start   (map_start),
    .map_slot    (map_slot),
    .axi_awaddr  (pin_axi_awaddr),
    .axi_awvalid (pin_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (pin_axi_wdata),
    .axi_wstrb   (pin_axi_wstrb),
    .axi_wvalid  (pin_axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (pin_axi_bready),
    .axi_araddr  (pin_axi_araddr),
    .axi_arvalid (pin_axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (pin_axi_rready),
    .test_mode   (pin_test_mode),
    .scan_en     (pin_scan_en),
    .scan_in     (pin_scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (pin_mbist_mode),
    .mbist_start (pin_mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Samples taken in the middle of each core cycle
  // ==========================================================================

  logic        s_req_ready;
  logic        s_awready;
  logic        s_wready;
  logic        s_bvalid;
  logic [1:0]  s_bresp;
  logic        s_arready;
  logic        s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0]  s_rresp;
  logic        s_awvalid;
  logic        s_wvalid;
  logic        s_arvalid;
  logic        s_mbist_done;
  logic        s_mbist_fail;

  // AXI protocol state of the bench's master
  logic        axi_checks_on;
  logic        scan_clocked;
  longint      mbist_low_cycles;
  logic        write_open;
  logic        read_open;
  logic        lone_handshake;
  longint      handshake_edges [$];

  function automatic void drive_pins();
    pin_req_data    = req_data;
    pin_req_valid   = req_valid;
    pin_axi_awaddr  = axi_awaddr;
    pin_axi_awvalid = axi_awvalid;
    pin_axi_wdata   = axi_wdata;
    pin_axi_wstrb   = axi_wstrb;
    pin_axi_wvalid  = axi_wvalid;
    pin_axi_bready  = axi_bready;
    pin_axi_araddr  = axi_araddr;
    pin_axi_arvalid = axi_arvalid;
    pin_axi_rready  = axi_rready;
    pin_test_mode   = test_mode;
    pin_scan_en     = scan_en;
    pin_scan_in     = scan_in;
    pin_mbist_mode  = mbist_mode;
    pin_mbist_start = mbist_start;
  endfunction

  // While the functional clocks are stopped in test mode, the inputs follow
  // the falling edge of scan_clk instead.
  always @(negedge scan_clk) begin
    if (scan_clocked)
      drive_pins();
  end

  always @(negedge core_clk) begin
    drive_pins();

    s_req_ready  = req_ready;
    s_awready    = axi_awready;
    s_wready     = axi_wready;
    s_bvalid     = axi_bvalid;
    s_bresp      = axi_bresp;
    s_arready    = axi_arready;
    s_rvalid     = axi_rvalid;
    s_rdata      = axi_rdata;
    s_rresp      = axi_rresp;
    s_awvalid    = axi_awvalid;
    s_wvalid     = axi_wvalid;
    s_arvalid    = axi_arvalid;
    s_mbist_done = mbist_done;
    s_mbist_fail = mbist_fail;
    mbist_low_cycles = mbist_mode ? 0 : mbist_low_cycles + 1;
    if (axi_checks_on && mbist_low_cycles > 4 && mbist_done)
      fail("mbist_done high outside BIST mode");
    if (axi_checks_on) begin
      if (axi_bvalid && !write_open)
        fail("bvalid with no write open");
      if (axi_rvalid && !read_open)
        fail("rvalid with no read open");
      if (axi_awready != axi_wready && !lone_handshake)
        fail("awready and wready differ");
    end
  end

  // every address or data handshake, by edge
  always @(posedge ctl_clk) begin
    if ((s_awvalid && s_awready) || (s_wvalid && s_wready) || (s_arvalid && s_arready))
      handshake_edges.push_back(cycle);
  end

  // ==========================================================================
  // Burst monitor
  // ==========================================================================

  logic        bursts_suspended;
  logic        bursts_running;
  longint      quiet_cycles;
  longint      map_start_cycle;
  int          map_beat;
  int          map_burst_slot;
  longint      grant_due_cycle;
  int          grant_due_slot;
  int          grant_beat;
  int          grant_burst_slot;
  longint      bursts_done;
  longint      frames_seen;
  longint      last_slot2_cycle;
  logic [15:0] cm_mask_value;
  longint      cm_mask_since;
  logic [15:0] cm_mask_inflight;
  logic [15:0] cm_check;
  logic        shown [16][16];
  logic        sched_valid [128][16][16];
  logic [3:0]  sched_source [128][16][16];
  longint      snap_cycle [128];
  logic        inverse_valid [128][16][16];
  logic [3:0]  inverse_egress [128][16][16];
  logic        forbidden [128][256];

  function automatic void check_map_beat();
    int slot;
    int egress;
    logic valid;
    logic [3:0] source;
    slot = map_burst_slot;
    if (map_slot != 7'(slot))
      fail($sformatf("map_slot changed inside the burst of slot %0d", slot));
    for (int cm = 0; cm < 16; cm++) begin
      for (int half = 0; half < 2; half++) begin
        egress = 2 * map_beat + half;
        valid  = map_valid[2 * cm + half];
        source = map_data[8 * cm + 4 * half +: 4];
        if (!valid && source != 4'd0)
          fail($sformatf("map slot %0d CM %0d OM %0d: data %0d where invalid", slot, cm, egress, source));
        if (valid) begin
          if (shown[source][cm])
            fail($sformatf("map slot %0d: link IM %0d to CM %0d shown twice in one burst", slot, source, cm));
          shown[source][cm] = 1'b1;
          if (cm_check[cm])
            fail($sformatf("map slot %0d: valid entry on disabled CM %0d", slot, cm));
          if (forbidden[slot][16 * source + egress])
            fail($sformatf("map slot %0d: path IM %0d to OM %0d must not exist", slot, source, egress));
          inverse_valid[slot][source][cm]  = 1'b1;
          inverse_egress[slot][source][cm] = 4'(egress);
        end
        sched_valid[slot][cm][egress]  = valid;
        sched_source[slot][cm][egress] = valid ? source : 4'd0;
      end
    end
  endfunction

  function automatic void check_grant_beat();
    int slot;
    int cm;
    logic valid;
    logic [3:0] egress;
    slot = grant_burst_slot;
    if (grant_slot != 7'(slot))
      fail($sformatf("grant_slot changed inside the burst of slot %0d", slot));
    for (int ingress = 0; ingress < 16; ingress++) begin
      for (int half = 0; half < 2; half++) begin
        cm     = 2 * grant_beat + half;
        valid  = grant_valid[2 * ingress + half];
        egress = grant_data[8 * ingress + 4 * half +: 4];
        if (valid != inverse_valid[slot][ingress][cm] ||
            egress != (inverse_valid[slot][ingress][cm] ? inverse_egress[slot][ingress][cm] : 4'd0))
          fail($sformatf("grant slot %0d IM %0d CM %0d: valid %0d OM %0d, map gives valid %0d OM %0d",
                         slot, ingress, cm, valid, egress, inverse_valid[slot][ingress][cm],
                         inverse_egress[slot][ingress][cm]));
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (bursts_suspended) begin
      bursts_running  = 1'b0;
      map_beat        = 8;
      grant_beat      = 8;
      grant_due_cycle = -1;
      quiet_cycles++;
      if (quiet_cycles > 24 && (map_start || grant_start))
        fail("burst while the time base is stopped");
    end else begin
      quiet_cycles = 0;

      // grant burst of the map burst 8 cycles before
      if (grant_start) begin
        if (grant_due_cycle != cycle)
          fail($sformatf("grant burst of slot %0d not 8 cycles after a map burst", grant_slot));
        else if (grant_slot != 7'(grant_due_slot))
          fail($sformatf("grant burst of slot %0d follows the map burst of slot %0d", grant_slot, grant_due_slot));
        grant_beat       = 0;
        grant_burst_slot = grant_slot;
      end else begin
        if (grant_due_cycle == cycle)
          fail($sformatf("grant burst of slot %0d missing", grant_due_slot));
        if (grant_beat < 8)
          grant_beat++;
      end
      if (grant_beat < 8)
        check_grant_beat();

      // map burst every 8 cycles
      if (map_start) begin
        if (bursts_running) begin
          if (cycle != map_start_cycle + 8)
            fail($sformatf("map burst of slot %0d started %0d cycles after the last", map_slot, cycle - map_start_cycle));
          else if (map_slot != 7'((map_burst_slot + 1) % 128))
            fail($sformatf("map slot %0d follows slot %0d", map_slot, map_burst_slot));
        end else begin
          // No run can show the reset value of the broadcaster's swap flag.
          // The fill half that an early swap clears holds no entry before the
          // first beat, and the send half that it loads stays masked until the
          // first whole burst replaces it.
          if (map_slot != 7'd2)
            fail($sformatf("first map burst after the sweep is for slot %0d, not 2", map_slot));
          frames_seen = 0;
        end
        bursts_running  = 1'b1;
        map_start_cycle = cycle;
        map_beat        = 0;
        map_burst_slot  = map_slot;
        grant_due_cycle = cycle + 8;
        grant_due_slot  = map_slot;
        snap_cycle[map_slot] = cycle;
        if (cycle >= cm_mask_since + 8)
          cm_check = cm_mask_value & cm_mask_inflight;
        else
          cm_check = cm_check & cm_mask_value & cm_mask_inflight;
        foreach (shown[ingress, cm])
          shown[ingress][cm] = 1'b0;
        for (int ingress = 0; ingress < 16; ingress++)
          for (int cm = 0; cm < 16; cm++)
            inverse_valid[map_slot][ingress][cm] = 1'b0;
        if (map_slot == 7'd2) begin
          frames_seen++;
          last_slot2_cycle = cycle;
        end
      end else if (bursts_running) begin
        if (cycle == map_start_cycle + 8) begin
          fail($sformatf("map burst after slot %0d missing", map_burst_slot));
          bursts_running = 1'b0;
        end
        if (map_beat < 8)
          map_beat++;
      end else if (grant_start) begin
        fail("grant burst before the first map burst");
      end
      if (bursts_running && map_beat < 8) begin
        check_map_beat();
        if (map_beat == 7)
          bursts_done++;
      end
    end
  end

  // ==========================================================================
  // Request port
  // ==========================================================================

  logic [67:0] stream_beats [$];
  logic        stream_busy;
  logic        stream_abort;
  longint      stream_requests;

  // Call right after a core edge; returns right after the edge that took it.
  task automatic send_beat(input logic [63:0] data, input logic [3:0] valid, input logic abortable);
    longint start;
    start = cycle;
    req_data  = data;
    req_valid = valid;
    forever begin
      @(posedge core_clk);
      if (s_req_ready)
        break;
      if (abortable && stream_abort)
        break;
      if (cycle - start > 20000) begin
        fail("req_ready stayed low");
        break;
      end
    end
    req_valid = 4'd0;
  endtask

  task automatic beat_at(input longint planned, input logic [63:0] data, input logic [3:0] valid);
    if (cycle >= planned)
      fail($sformatf("planned beat edge %0d already passed", planned));
    while (cycle < planned - 1)
      @(posedge core_clk);
    req_data  = data;
    req_valid = valid;
    @(posedge core_clk);
    if (!s_req_ready)
      fail($sformatf("beat not taken at its planned edge %0d", planned));
    req_valid = 4'd0;
  endtask

  task automatic stream_run();
    logic [67:0] lanes;
    while (stream_beats.size() > 0 && !stream_abort) begin
      lanes = stream_beats.pop_front();
      if (lanes[67:64] == 4'd0) begin
        @(posedge core_clk);
      end else begin
        send_beat(lanes[63:0], lanes[67:64], 1'b1);
        stream_requests += $countones(lanes[67:64]);
      end
    end
    stream_beats.delete();
    stream_busy = 1'b0;
  endtask

  task automatic stream_start();
    stream_busy     = 1'b1;
    stream_abort    = 1'b0;
    stream_requests = 0;
    fork
      stream_run();
    join_none
  endtask

  task automatic stream_join();
    while (stream_busy)
      @(posedge core_clk);
  endtask

  function automatic logic [15:0] request(input logic op, input int ingress, input int egress, input int slot);
    return {op, 4'(ingress), 4'(egress), 7'(slot)};
  endfunction

  // edge that took each request, while logged
  longint taken_edges [$];
  logic   taken_log;

  always @(posedge core_clk) begin
    if (taken_log && s_req_ready)
      for (int lane = 0; lane < 4; lane++)
        if (pin_req_valid[lane])
          taken_edges.push_back(cycle);
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  longint ar_edge;
  longint r_edge;
  longint aw_edge;
  logic   hold_rready;
  logic   hold_bready;
  logic   write_dropped;
  logic   read_dropped;

  function automatic logic [15:0] merge_mask(input logic [15:0] old, input logic [31:0] data, input logic [3:0] strobes);
    logic [15:0] value;
    value = old;
    for (int lane = 0; lane < 2; lane++)
      if (strobes[lane])
        value[8 * lane +: 8] = data[8 * lane +: 8];
    return value;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    logic   address_open;
    logic   data_open;
    longint start;
    @(posedge ctl_clk);
    start         = cycle;
    write_dropped = 1'b0;
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobes;
    axi_wvalid  = 1'b1;
    address_open = 1'b1;
    data_open    = 1'b1;
    while (address_open || data_open) begin
      @(posedge ctl_clk);
      if (address_open && s_awready) begin
        address_open = 1'b0;
        axi_awvalid = 1'b0;
        aw_edge = cycle;
      end
      if (data_open && s_wready) begin
        data_open = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (!address_open && !data_open) begin
        write_open = 1'b1;

        // A CM enabled again may show up in the burst being read.
        if (address == REG_CM_DISABLE) begin
          cm_mask_inflight = merge_mask(cm_mask_value, data, strobes);
          cm_check &= cm_mask_inflight;
        end
      end
      if (cycle - start > 4000) begin
        fail($sformatf("write to 0x%03h not taken", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    forever begin
      @(posedge ctl_clk);
      if (write_dropped) begin
        response = 2'bxx;
        return;
      end
      if (s_bvalid && !hold_bready)
        break;
      if (cycle - start > 4000) begin
        fail($sformatf("no write response for 0x%03h", address));
        response = 2'bxx;
        return;
      end
    end
    write_open       = 1'b0;
    response         = s_bresp;
    cm_mask_inflight = 16'hFFFF;
    if (address == REG_CM_DISABLE && response == OKAY) begin
      cm_mask_value = merge_mask(cm_mask_value, data, strobes);
      cm_mask_since = cycle;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint start;
    @(posedge ctl_clk);
    start        = cycle;
    read_dropped = 1'b0;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    forever begin
      @(posedge ctl_clk);
      if (s_arready)
        break;
      if (cycle - start > 4000) begin
        fail($sformatf("read of 0x%03h not taken", address));
        axi_arvalid = 1'b0;
        data     = 'x;
        response = 2'bxx;
        return;
      end
    end
    ar_edge = cycle;
    axi_arvalid = 1'b0;
    read_open = 1'b1;
    forever begin
      @(posedge ctl_clk);
      if (read_dropped) begin
        data     = 'x;
        response = 2'bxx;
        return;
      end
      if (s_rvalid && !hold_rready)
        break;
      if (cycle - start > 4000) begin
        fail($sformatf("no read data for 0x%03h", address));
        data     = 'x;
        response = 2'bxx;
        return;
      end
    end
    r_edge    = cycle;
    read_open = 1'b0;
    data      = s_rdata;
    response  = s_rresp;
  endtask


  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== value)
      fail($sformatf("%s: register 0x%03h reads 0x%08h (response %0d), expected 0x%08h", what, address, data, response, value));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("register 0x%03h read response %0d", address, response));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%03h: response %0d", data, address, response));
  endtask

  // ==========================================================================
  // Waits on the time base
  // ==========================================================================

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_running(input string what);
    longint start;
    start = cycle;
    while (!bursts_running) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: no map burst", what));
        return;
      end
    end
  endtask

  // Waits until every slot has been shown by a burst whose reads followed now.
  task automatic wait_fresh_frame();
    longint target;
    wait_running("fresh frame");
    target = bursts_done + 130;
    while (bursts_done < target) begin
      @(posedge core_clk);
      if (!bursts_running) begin
        fail("bursts stopped while a frame was awaited");
        return;
      end
    end
  endtask

  // Returns the cycle of the next map_start of slot, at least lead cycles ahead.
  function automatic longint start_of(input int slot, input longint lead);
    longint at;
    at = map_start_cycle + 8 * ((slot - map_burst_slot + 128) % 128);
    while (at < cycle + lead)
      at += 1024;
    return at;
  endfunction

  // Waits for the next map_start and returns its cycle and slot.
  task automatic next_map_start(output longint at, output int slot);
    longint seen;
    seen = map_start_cycle;
    while (map_start_cycle == seen || !bursts_running)
      @(posedge core_clk);
    at   = map_start_cycle;
    slot = map_burst_slot;
  endtask

  // ==========================================================================
  // Settled-state checks
  // ==========================================================================

  logic       expected_valid [128][16][16];
  logic [3:0] expected_source [128][16][16];
  logic [7:0] expected_count [128][256];

  task automatic check_map(input int first_line, input int entries, input logic reuse);
    logic [23:0] entry;
    int          mismatches;
    foreach (expected_valid[slot, cm, egress])
      expected_valid[slot][cm][egress] = 1'b0;
    for (int index = 0; index < entries; index++) begin
      entry = program_lines[first_line + index / 4][24 * (index % 4) +: 24];
      expected_valid[entry[22:16]][entry[15:12]][entry[11:8]]  = 1'b1;
      expected_source[entry[22:16]][entry[15:12]][entry[11:8]] = entry[3:0];
    end
    if (!reuse)
      wait_fresh_frame();
    mismatches = 0;
    foreach (expected_valid[slot, cm, egress]) begin
      if (sched_valid[slot][cm][egress] != expected_valid[slot][cm][egress] ||
          (expected_valid[slot][cm][egress] && sched_source[slot][cm][egress] != expected_source[slot][cm][egress])) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("map slot %0d CM %0d OM %0d: valid %0d IM %0d, model valid %0d IM %0d",
                         slot, cm, egress, sched_valid[slot][cm][egress], sched_source[slot][cm][egress],
                         expected_valid[slot][cm][egress], expected_source[slot][cm][egress]));
      end
    end
    if (mismatches == 0)
      $display("map of the frame equals the model (%0d paths)", entries);
  endtask

  task automatic check_counts(input int first_line, input int entries, input logic reuse);
    logic [23:0] entry;
    logic [7:0]  count [128][256];
    int          mismatches;
    foreach (expected_count[slot, pair])
      expected_count[slot][pair] = 8'd0;
    for (int index = 0; index < entries; index++) begin
      entry = program_lines[first_line + index / 4][24 * (index % 4) +: 24];
      expected_count[entry[22:16]][entry[15:8]] = entry[7:0];
    end
    if (!reuse)
      wait_fresh_frame();
    foreach (count[slot, pair])
      count[slot][pair] = 8'd0;
    foreach (sched_valid[slot, cm, egress])
      if (sched_valid[slot][cm][egress])
        count[slot][16 * sched_source[slot][cm][egress] + egress]++;
    mismatches = 0;
    foreach (count[slot, pair]) begin
      if (count[slot][pair] != expected_count[slot][pair]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("slot %0d pair (%0d, %0d): %0d paths shown, model gives %0d",
                         slot, pair / 16, pair % 16, count[slot][pair], expected_count[slot][pair]));
      end
    end
    if (mismatches == 0)
      $display("path counts of the frame equal the model (%0d slot-pair entries)", entries);
  endtask

  task automatic check_cm_empty(input logic [15:0] cms, input logic reuse);
    if (!reuse)
      wait_fresh_frame();
    foreach (sched_valid[slot, cm, egress])
      if (cms[cm] && sched_valid[slot][cm][egress])
        fail($sformatf("slot %0d: path IM %0d to OM %0d still on CM %0d", slot, sched_source[slot][cm][egress], egress, cm));
  endtask

  function automatic logic path_shown(input int slot, input int ingress, input int egress);
    for (int cm = 0; cm < 16; cm++)
      if (sched_valid[slot][cm][egress] && sched_source[slot][cm][egress] == 4'(ingress))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_demand(input logic [7:0] pair, input logic [31:0] count, input logic [31:0] status);
    logic [31:0] data;
    logic [31:0] seen_count;
    int          polls;
    write_okay(REG_DEMAND_ADDR, {24'd0, pair});
    polls = 0;
    do begin
      read_value(REG_DEMAND_STATUS, data);
      polls++;
    end while (!data[31] && polls < 50);
    if (!data[31])
      fail($sformatf("demand read of pair (%0d, %0d) never completed", pair[7:4], pair[3:0]));
    read_value(REG_DEMAND_COUNT, seen_count);
    if (seen_count != count || data != status)
      fail($sformatf("demand pair (%0d, %0d): needed %0d allocated %0d retries %0d moves %0d parity %0d, model %0d %0d %0d %0d %0d",
                     pair[7:4], pair[3:0], seen_count[11:0], seen_count[23:12], data[3:0], data[7:4], data[9:8],
                     count[11:0], count[23:12], status[3:0], status[7:4], status[9:8]));
  endtask

  // ==========================================================================
  // Rates
  // ==========================================================================

  task automatic measure_rate(input string figure, input longint window, input real minimum);
    logic [31:0] first;
    logic [31:0] last;
    longint      first_ar;
    longint      first_latency;
    real         rate;
    read_value(REG_COMPLETED, first);
    first_ar      = ar_edge;
    first_latency = r_edge - ar_edge;
    while (cycle < first_ar + window - 4)
      @(posedge core_clk);
    read_value(REG_COMPLETED, last);
    if (!stream_busy)
      fail($sformatf("%s: the requests ran out inside the window", figure));
    if (r_edge - ar_edge != first_latency)
      fail($sformatf("%s: read latency %0d then %0d, so the window is not exact", figure, first_latency, r_edge - ar_edge));
    rate = real'(last - first) * 1000.0 / real'(ar_edge - first_ar);
    $display("%s: %0d operations in %0d cycles", figure, last - first, ar_edge - first_ar);
    $display("FIGURE %s %.2f", figure, rate);
    if (rate < minimum)
      fail($sformatf("%s %.2f is below %.2f", figure, rate, minimum));
  endtask

  // ==========================================================================
  // test=workload: frame rebuild after a CM fails
  // ==========================================================================

  task automatic rebuild(input int failed, input longint window, input real minimum);
    logic [15:0] requests [$];
    logic [31:0] placed;
    logic [31:0] released;
    logic [31:0] completed;
    logic [63:0] data;
    logic [3:0]  valid;
    int          paths;

    // every path on the failed CM, in OM order
    wait_fresh_frame();
    for (int egress = 0; egress < 16; egress++)
      for (int slot = 0; slot < 128; slot++)
        if (sched_valid[slot][failed][egress]) begin
          requests.push_back(request(1'b1, sched_source[slot][failed][egress], egress, slot));
          requests.push_back(request(1'b0, sched_source[slot][failed][egress], egress, slot));
        end
    paths = requests.size() / 2;
    $display("rebuild: %0d paths on CM %0d", paths, failed);
    if (2 * (2 * paths - 300) < window)
      window = 2 * (2 * paths - 300);
    if (window < 400) begin
      fail($sformatf("rebuild: only %0d paths on CM %0d", paths, failed));
      return;
    end

    read_value(REG_PLACED, placed);
    read_value(REG_RELEASED, released);
    read_value(REG_COMPLETED, completed);
    write_okay(REG_CM_DISABLE, 32'(1 << failed));

    // release and place again at full rate
    while (requests.size() > 0) begin
      data  = '0;
      valid = '0;
      for (int lane = 0; lane < 4 && requests.size() > 0; lane++) begin
        data[16 * lane +: 16] = requests.pop_front();
        valid[lane] = 1'b1;
      end
      stream_beats.push_back({valid, data});
    end
    stream_start();
    while (stream_requests < 100)
      @(posedge core_clk);
    measure_rate("ops_per_kcycle", window, minimum);
    stream_join();
    wait_cycles(300);

    // every path placed again, none through the failed CM
    read_expect(REG_PLACED, placed + 32'(paths), "rebuild PLACED");
    read_expect(REG_RELEASED, released + 32'(paths), "rebuild RELEASED");
    read_expect(REG_COMPLETED, completed + 32'(2 * paths), "rebuild COMPLETED");
  endtask

  // ==========================================================================
  // test=latency: a lone request at every phase, OM pair and nearby slot
  // ==========================================================================

  task automatic latency_sweep();
    longint      at;
    int          broadcast;
    int          slot;
    int          ingress;
    int          egress;
    int          largest;
    logic [31:0] data;
    largest = 0;
    for (int offset = -1; offset <= 2; offset++)
      for (int pair = 0; pair < 8; pair++)
        for (int phase = 0; phase < 8; phase++)
          for (int op = 0; op < 2; op++) begin
            next_map_start(at, broadcast);
            if (op == 0)
              slot = (broadcast + 1 + offset + 128) % 128;
            egress  = 2 * pair + (phase & 1);
            ingress = (phase + 3 * pair + offset + 1) & 15;
            beat_at(at + 8 + phase + 1, {48'd0, request(op[0], ingress, egress, slot)}, 4'b0001);
            wait_cycles(10);
            read_value(REG_LATENCY, data);
            $display("latency %s OM pair %0d slot %0d (map burst of slot %0d) phase %0d: %0d cycles",
                     op == 0 ? "reserve" : "release", pair, slot, (broadcast + 1) % 128, phase, data[7:0]);
            if (data[7:0] > 8 || data[7:0] < 6)
              fail($sformatf("latency %0d outside 6 to 8", data[7:0]));
            if (int'(data[7:0]) > largest)
              largest = data[7:0];
            if (data[15:8] != 8'(largest))
              fail($sformatf("LATENCY largest field %0d, expected %0d", data[15:8], largest));
          end
    $display("FIGURE idle_latency_cycles %0d", largest);
    if (largest > 8)
      fail("idle latency above 8 cycles");
  endtask

  // ==========================================================================
  // test=reset_core and test=reset_ctl
  // ==========================================================================

  longint core_reset_seen;
  longint core_release_seen;
  longint core_low_edge;
  longint core_high_edge;
  logic   guard_active;

  // req_ready must stay low from the edge after E2 until the sweep after the
  // reset has ended; the first rise after the release ends the watch.
  task automatic guard_ready(input string what);
    forever begin
      @(negedge core_clk);
      if (cycle >= core_reset_seen && req_ready) begin
        if (cycle <= core_release_seen)
          fail($sformatf("%s: req_ready high while the core is in reset", what));
        else
          $display("%s: req_ready rose %0d cycles after the reset ended", what, cycle - core_release_seen);
        guard_active = 1'b0;
        return;
      end
    end
  endtask

  // Asserts the core reset in the middle of a cycle, so that the next edge
  // is E1 and E2 follows it.
  task automatic assert_core_reset(input string what);
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n        = 1'b0;
    bursts_suspended  = 1'b1;
    stream_abort      = 1'b1;
    cm_mask_value     = 16'd0;
    cm_check          = 16'd0;
    core_low_edge     = cycle + 1;
    core_reset_seen   = cycle + 2;
    core_release_seen = 64'h7FFF_FFFF_FFFF_FFFF;
    if (!guard_active) begin
      guard_active = 1'b1;
      fork
        guard_ready(what);
      join_none
    end
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.6);
    core_rst_n        = 1'b1;
    bursts_suspended  = 1'b0;
    core_high_edge    = cycle + 1;
    core_release_seen = cycle + 2;
  endtask

  // Edges of the core reset sequence, from E1 or R1. The readies fall after
  // the first ctl_clk edge at or after E3, which is the last that can take a
  // transfer, and rise after the first ctl_clk edge at or after R6.
  function automatic longint ctl_edge_from(input longint core_edge);
    return (core_edge % 2 == 1) ? core_edge : core_edge + 1;
  endfunction

  function automatic longint last_take_edge(input longint low_edge);
    return ctl_edge_from(low_edge + 2);
  endfunction

  function automatic longint ready_rise_edge(input longint high_edge);
    return ctl_edge_from(high_edge + 5);
  endfunction

  // Waits for req_ready and checks that the first map burst follows it.
  task automatic await_sweep(input string what);
    longint start;
    start = cycle;
    while (!s_req_ready) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: req_ready never rose", what));
        return;
      end
    end
    start = cycle;
    wait_running(what);
    if (cycle - start > 12)
      fail($sformatf("%s: first map burst %0d cycles after req_ready", what, cycle - start));
  endtask

  function automatic int handshakes_between(input longint after, input longint upto);
    int count;
    count = 0;
    foreach (handshake_edges[index])
      if (handshake_edges[index] > after && handshake_edges[index] <= upto)
        count++;
    return count;
  endfunction

  // Variant 0 asserts the reset in mid-traffic with a register write on its
  // way to the core; variant 1 asserts it with the block idle; variant 2 also
  // holds a beat of four reserves from IM 0 for slot 2, OMs 12 to 15, so that
  // the first is placed in time for the first map burst after the sweep.
  // Variant 3 runs the access sweep below.
  task automatic core_reset(input int variant);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    longint      read_taken;
    longint      last_take;
    longint      ready_rise;
    logic        write_done;
    logic        read_done;

    if (variant == 3) begin
      reset_access_sweep();
      return;
    end

    write_done = 1'b0;
    read_done  = 1'b0;
    handshake_edges.delete();
    if (variant == 0) begin
      wait_cycles(200);
      fork
        begin
          axi_write(REG_CM_DISABLE, 32'h0000_00F0, 4'hF, write_response);
          write_done = 1'b1;
        end
      join_none
      while (!write_open && !write_done)
        @(posedge core_clk);
      assert_core_reset("core reset");
      while (!write_done)
        @(posedge core_clk);

      // taken before E1, so it acted on the core before the reset
      if (write_response !== OKAY)
        fail($sformatf("core reset: write taken before the reset ended with response %0d", write_response));
      $display("core reset: the write in flight ended with response %0d", write_response);
    end else begin
      wait_cycles(40);
      assert_core_reset("quiet core reset");
    end

    // a read presented after the readies fall is held through the reset
    while (cycle < core_reset_seen + 4)
      @(posedge core_clk);
    fork
      begin
        axi_read(REG_ID, data, read_response);
        read_taken = ar_edge;
        read_done  = 1'b1;
      end
    join_none
    wait_cycles(20);
    if (variant == 2) begin
      req_data  = {request(1'b0, 0, 15, 2), request(1'b0, 0, 14, 2), request(1'b0, 0, 13, 2), request(1'b0, 0, 12, 2)};
      req_valid = 4'hF;
      fork
        begin
          do
            @(posedge core_clk);
          while (!(s_req_ready && cycle > core_release_seen));
          req_valid = 4'd0;
        end
      join_none
    end
    release_core_reset();
    while (!read_done)
      @(posedge core_clk);
    last_take  = last_take_edge(core_low_edge);
    ready_rise = ready_rise_edge(core_high_edge);
    if (handshakes_between(last_take, ready_rise) != 0)
      fail($sformatf("core reset: an AXI transfer was taken between edges %0d and %0d, where the readies are low",
                     last_take + 2, ready_rise));
    if (read_taken != ready_rise + 2)
      fail($sformatf("core reset: held read taken at edge %0d, not at %0d, the first ctl_clk edge after the readies rise",
                     read_taken, ready_rise + 2));
    if (read_response !== OKAY || data !== ID_VALUE)
      fail($sformatf("core reset: first read gives 0x%08h response %0d", data, read_response));
    $display("core reset: E1 at edge %0d, R1 at %0d, held read taken at %0d", core_low_edge, core_high_edge, read_taken);
    await_sweep("core reset");
    stream_join();
    stream_abort = 1'b0;
    if (variant == 2) begin
      int shown;
      wait_cycles(8);
      shown = 0;
      for (int egress = 12; egress < 16; egress++)
        if (snap_cycle[2] == map_start_cycle - 8 * ((map_burst_slot - 2 + 128) % 128) && path_shown(2, 0, egress))
          shown++;
      $display("first burst after the sweep: %0d of 4 waiting reserves shown", shown);
      if (shown == 0)
        fail("first burst after the sweep shows none of the reserves taken at the first ready edge");
    end
  endtask

  // ==========================================================================
  // test=reset_core: one AXI access at each ctl_clk edge around a core reset
  // ==========================================================================

  localparam logic [11:0] REG_UNMAPPED = 12'h02C;

  localparam int ACCESS_WRITE    = 0;
  localparam int ACCESS_READ     = 1;
  localparam int ACCESS_UNMAPPED = 2;

  logic        timed_done;
  longint      timed_taken;
  logic [1:0]  timed_response;
  logic [31:0] timed_data;

  // Presents one access so that it first reaches the slave at ctl_clk edge
  // present, and holds it until it is taken.
  task automatic timed_access(input int kind, input longint present, input logic [15:0] value);
    timed_done  = 1'b0;
    timed_taken = -1;
    while (cycle < present - 1)
      @(posedge core_clk);
    if (kind == ACCESS_WRITE) begin
      axi_awaddr  = REG_CM_DISABLE;
      axi_wdata   = {16'd0, value};
      axi_wstrb   = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
    end else begin
      axi_araddr  = kind == ACCESS_READ ? REG_CM_DISABLE : REG_UNMAPPED;
      axi_arvalid = 1'b1;
    end

    // address and data
    forever begin
      @(posedge ctl_clk);
      if (kind == ACCESS_WRITE ? (s_awready && s_wready) : s_arready)
        break;
      if (cycle > present + 200) begin
        fail($sformatf("reset sweep: access presented at edge %0d never taken", present));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        return;
      end
    end
    timed_taken = cycle;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    if (kind == ACCESS_WRITE)
      write_open = 1'b1;
    else
      read_open = 1'b1;

    // response
    forever begin
      @(posedge ctl_clk);
      if (kind == ACCESS_WRITE ? s_bvalid : s_rvalid)
        break;
      if (cycle > timed_taken + 24) begin
        fail($sformatf("reset sweep: no response to the access taken at edge %0d", timed_taken));
        return;
      end
    end
    write_open     = 1'b0;
    read_open      = 1'b0;
    timed_response = kind == ACCESS_WRITE ? s_bresp : s_rresp;
    timed_data     = kind == ACCESS_WRITE ? 32'd0 : s_rdata;
    timed_done     = 1'b1;
  endtask

  // For E1 between two ctl_clk edges and on one, and R1 likewise, each access
  // kind is presented at every ctl_clk edge from E1-4 to the first edge after
  // the readies rise. Before each trial CM_DISABLE is set to a value of its
  // own, so a read that acts before the reset returns it.
  task automatic reset_access_sweep();
    localparam int KINDS = 3;
    int          trial;
    int          taken_before;
    int          held;
    longint      low_edge;
    longint      high_edge;
    longint      last_take;
    longint      ready_rise;
    longint      present;
    longint      expected_taken;
    logic [15:0] preset;
    logic [15:0] written_mask;
    logic [15:0] expected_mask;
    logic [31:0] expected_data;
    logic [1:0]  expected_response;
    logic        ready_was_high;
    string       name;

    trial        = 0;
    taken_before = 0;
    held         = 0;
    for (int on_edge = 0; on_edge < 2; on_edge++)
      for (int hold = 8; hold <= 9; hold++)
        for (int kind = 0; kind < KINDS; kind++)
          for (int step = 0; ; step++) begin
            name = kind == ACCESS_WRITE ? "write" : kind == ACCESS_READ ? "read" : "unmapped read";

            // The first trial of each group starts from a finished sweep, so
            // that req_ready is seen to fall.
            if (step == 0)
              await_sweep("reset sweep");
            ready_was_high = s_req_ready;
            preset       = {4'hA, 12'(trial)};
            written_mask = {4'h5, 12'(trial)};
            write_okay(REG_CM_DISABLE, {16'd0, preset});

            // edges of this trial
            low_edge = cycle + 12;
            if (low_edge % 2 != on_edge)
              low_edge++;
            high_edge  = low_edge + hold;
            last_take  = last_take_edge(low_edge);
            ready_rise = ready_rise_edge(high_edge);
            present    = ctl_edge_from(low_edge - 4) + 2 * step;
            if (present > ready_rise + 2)
              break;
            expected_taken = present <= last_take ? present : ready_rise + 2;

            handshake_edges.delete();
            fork
              timed_access(kind, present, written_mask);
              begin
                while (cycle < low_edge - 2)
                  @(posedge core_clk);
                assert_core_reset("reset sweep");
                while (cycle < high_edge - 2)
                  @(posedge core_clk);
                release_core_reset();
              end
            join_none

            // readies up while the slave is idle before the reset, down from
            // the edge after the last take until they rise
            while (cycle < ready_rise + 2) begin
              @(posedge core_clk);
              if (cycle == low_edge + 1 && ready_was_high && !s_req_ready)
                fail($sformatf("reset sweep: req_ready low before E2 (edge %0d)", cycle));
              if (cycle % 2 == 1) begin
                if (cycle < present && cycle <= last_take && !(s_awready && s_wready && s_arready))
                  fail($sformatf("reset sweep: AXI ready low at edge %0d, before the reset at E1 %0d", cycle, low_edge));
                if (cycle > last_take && cycle <= ready_rise && (s_awready || s_wready || s_arready))
                  fail($sformatf("reset sweep: AXI ready high at edge %0d, between E1 %0d and R1 %0d", cycle, low_edge,
                                 high_edge));
                if (cycle == ready_rise + 2 && !(s_awready && s_wready && s_arready))
                  fail($sformatf("reset sweep: AXI ready low at edge %0d, after R1 %0d", cycle, high_edge));
              end
            end
            while (!timed_done && cycle < ready_rise + 40)
              @(posedge core_clk);
            if (!timed_done) begin
              fail($sformatf("reset sweep: %s presented at edge %0d did not complete", name, present));
              break;
            end

            // A transfer taken at edge h acts on the core registers at edge
            // h + 1, which must not be one of E6 to R5.
            if (timed_taken >= low_edge + 4 && timed_taken <= high_edge + 3)
              fail($sformatf("reset sweep: %s taken at edge %0d acts while the core registers are in reset (E1 %0d, R1 %0d)",
                             name, timed_taken, low_edge, high_edge));
            else if (timed_taken != expected_taken)
              fail($sformatf("reset sweep: %s presented at edge %0d taken at %0d, expected %0d (E1 %0d, R1 %0d)",
                             name, present, timed_taken, expected_taken, low_edge, high_edge));
            if (handshakes_between(last_take, ready_rise) != 0)
              fail($sformatf("reset sweep: a transfer was taken between edges %0d and %0d", last_take + 2, ready_rise));

            // its own response, and the register after the reset
            expected_response = kind == ACCESS_UNMAPPED ? SLVERR : OKAY;
            expected_data     = kind == ACCESS_READ && timed_taken <= last_take ? {16'd0, preset} : 32'd0;
            if (timed_response !== expected_response || timed_data !== expected_data)
              fail($sformatf("reset sweep: %s taken at edge %0d (E1 %0d) gives 0x%08h response %0d, expected 0x%08h response %0d",
                             name, timed_taken, low_edge, timed_data, timed_response, expected_data, expected_response));
            expected_mask = kind == ACCESS_WRITE && timed_taken > last_take ? written_mask : 16'd0;
            read_expect(REG_CM_DISABLE, {16'd0, expected_mask}, "reset sweep CM_DISABLE");
            cm_mask_value = expected_mask;
            cm_mask_since = cycle;

            if (timed_taken <= last_take)
              taken_before++;
            else
              held++;
            trial++;
          end

    write_okay(REG_CM_DISABLE, 32'd0);
    await_sweep("reset sweep");
    stream_abort = 1'b0;
    $display("reset sweep: %0d accesses, %0d taken before the reset and %0d held through it", trial, taken_before, held);
  endtask

  // Asserts or releases the control reset in the middle of a cycle and
  // returns the second ctl_clk edge after it, where the slave sees it.
  task automatic set_ctl_reset(input logic level, output longint seen);
    longint first;
    @(posedge core_clk);
    #(period_ns * (level ? 0.7 : 0.4));
    ctl_rst_n = level;
    first = (cycle % 2 == 1) ? cycle + 2 : cycle + 1;
    seen  = first + 2;
  endtask

  // Variant 0 has a read open with rready low, variant 1 a write open with
  // bready low. Either is dropped, and an access held through the reset is
  // taken once it ends.
  task automatic ctl_reset(input int variant, input logic [3:0] retry_limit);
    longint      seen;
    longint      ended;
    logic [31:0] old_data;
    logic [1:0]  old_response;
    logic [31:0] data;
    logic [1:0]  response;
    longint      taken;
    logic        finished;

    handshake_edges.delete();
    finished = 1'b0;
    if (variant == 0) begin
      hold_rready = 1'b1;
      axi_rready = 1'b0;
      fork
        axi_read(REG_COMPLETED, old_data, old_response);
      join_none
      while (!s_rvalid)
        @(posedge core_clk);
    end else begin
      hold_bready = 1'b1;
      axi_bready = 1'b0;
      fork
        axi_write(REG_RETRY_LIMIT, {28'd0, retry_limit}, 4'hF, old_response);
      join_none
      while (!s_bvalid)
        @(posedge core_clk);
    end
    wait_cycles(3);
    set_ctl_reset(1'b0, seen);
    axi_checks_on = 1'b0;

    // the open transfer is dropped without a response
    while (cycle <= seen + 2)
      @(posedge core_clk);
    read_dropped  = 1'b1;
    write_dropped = 1'b1;
    read_open     = 1'b0;
    write_open    = 1'b0;
    hold_rready   = 1'b0;
    hold_bready   = 1'b0;
    axi_rready   = 1'b1;
    axi_bready   = 1'b1;
    wait_cycles(2);

    // a new access is held through the reset
    fork
      begin
        if (variant == 0)
          axi_write(REG_RETRY_LIMIT, {28'd0, retry_limit}, 4'hF, response);
        else
          axi_read(REG_ID, data, response);
        finished = 1'b1;
      end
    join_none
    for (int count = 0; count < 16; count++) begin
      @(negedge core_clk);
      if (axi_rvalid || axi_bvalid)
        fail("ctl reset: response while the slave is in reset");
      if (axi_awready || axi_wready || axi_arready)
        fail("ctl reset: AXI ready high while the slave is in reset");
    end
    axi_checks_on = 1'b1;
    set_ctl_reset(1'b1, ended);
    while (!finished)
      @(posedge core_clk);
    taken = variant == 0 ? aw_edge : ar_edge;

    // The slave's registers leave reset one ctl_clk edge after the end is
    // seen, and the held access is taken at the edge after that.
    if (handshakes_between(seen, ended + 2) != 0)
      fail("ctl reset: an AXI transfer was taken while the slave was in reset");
    if (taken != ended + 4)
      fail($sformatf("ctl reset: held access taken at edge %0d, reset end seen at %0d", taken, ended));
    if (response !== OKAY || (variant == 1 && data !== ID_VALUE))
      fail($sformatf("ctl reset: first access after the reset gives 0x%08h response %0d", data, response));
    if (!bursts_running || !stream_busy)
      fail("ctl reset: the core stopped");
    $display("ctl reset %0d: seen at edge %0d, end seen at %0d, access taken at %0d", variant, seen, ended, taken);
  endtask

  // ==========================================================================
  // test=reset_ctl: test mode
  // ==========================================================================

  // One register access on scan_clk. Inputs change at a falling edge of
  // scan_clk and outputs are sampled there, so each rising edge sees both.
  task automatic scan_access(input logic write, input logic [11:0] address, input logic [31:0] value,
                             output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge scan_clk);
    if (write) begin
      axi_awaddr  = address;
      axi_awvalid = 1'b1;
      axi_wdata   = value;
      axi_wstrb   = 4'hF;
      axi_wvalid  = 1'b1;
    end else begin
      axi_araddr  = address;
      axi_arvalid = 1'b1;
    end
    drive_pins();

    waited = 0;
    while (!(write ? (axi_awready && axi_wready) : axi_arready)) begin
      @(negedge scan_clk);
      waited++;
      if (waited > 16) begin
        fail($sformatf("test mode: access to 0x%03h not taken", address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        drive_pins();
        data     = 'x;
        response = 2'bxx;
        return;
      end
    end
    @(negedge scan_clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    drive_pins();

    waited = 0;
    while (!(write ? axi_bvalid : axi_rvalid)) begin
      @(negedge scan_clk);
      waited++;
      if (waited > 16) begin
        fail($sformatf("test mode: no response for 0x%03h", address));
        data     = 'x;
        response = 2'bxx;
        return;
      end
    end
    data     = write ? 32'd0 : axi_rdata;
    response = write ? axi_bresp : axi_rresp;
    @(negedge scan_clk);
  endtask

  // Both resets are held while test_mode changes, and only scan_clk runs in
  // between. Every register then runs on scan_clk and each reset input
  // reaches the registers without its synchronizer, so the ready outputs
  // follow the reset inputs before the next clock edge.
  task automatic test_mode_capture();
    logic [31:0] data;
    logic [1:0]  response;
    int          waited;

    // resets, then test_mode while scan_clk is low
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n       = 1'b0;
    ctl_rst_n        = 1'b0;
    bursts_suspended = 1'b1;
    axi_checks_on    = 1'b0;
    cm_mask_value    = 16'd0;
    cm_check         = 16'd0;
    wait_cycles(8);
    @(negedge scan_clk);
    test_mode = 1'b1;
    @(negedge core_clk);
    clocks_on    = 1'b0;
    scan_clocked = 1'b1;
    repeat (4) @(negedge scan_clk);

    // the control reset ends while the core is already out of reset
    core_rst_n = 1'b1;
    @(negedge scan_clk);
    ctl_rst_n = 1'b1;
    #0.5;
    if (!axi_arready || !axi_awready)
      fail("test mode: AXI ready low after ctl_rst_n rose");

    scan_access(1'b0, REG_ID, 32'd0, data, response);
    if (response !== OKAY || data !== ID_VALUE)
      fail($sformatf("test mode: ID reads 0x%08h response %0d", data, response));
    scan_access(1'b1, REG_RETRY_LIMIT, 32'd6, data, response);
    if (response !== OKAY)
      fail($sformatf("test mode: RETRY_LIMIT write response %0d", response));
    scan_access(1'b0, REG_RETRY_LIMIT, 32'd0, data, response);
    if (response !== OKAY || data !== 32'd6)
      fail($sformatf("test mode: RETRY_LIMIT reads 0x%08h response %0d", data, response));

    // sweep and bursts on scan_clk
    waited = 0;
    while (!req_ready) begin
      @(negedge scan_clk);
      waited++;
      if (waited > 400) begin
        fail("test mode: req_ready never rose");
        break;
      end
    end
    waited = 0;
    while (!map_start && waited <= 16) begin
      @(negedge scan_clk);
      waited++;
    end
    if (!map_start || map_slot != 7'd2)
      fail($sformatf("test mode: first map burst for slot %0d, started %0d", map_slot, map_start));
    repeat (8) @(negedge scan_clk);
    if (!map_start || map_slot != 7'd3)
      fail($sformatf("test mode: second map burst for slot %0d, started %0d", map_slot, map_start));
    $display("test mode: req_ready rose and the bursts started on scan_clk");

    // each reset drops its ready outputs at once
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    #0.5;
    if (req_ready)
      fail("test mode: req_ready high after core_rst_n fell");
    ctl_rst_n = 1'b0;
    #0.5;
    if (axi_arready || axi_awready)
      fail("test mode: AXI ready high after ctl_rst_n fell");
    repeat (4) @(negedge scan_clk);

    // back to the functional clocks, then a reset as at power-on
    @(negedge scan_clk);
    test_mode = 1'b0;
    drive_pins();
    scan_clocked = 1'b0;
    clocks_on    = 1'b1;
    wait_cycles(16);
    #(period_ns * 0.3);
    ctl_rst_n = 1'b1;
    release_core_reset();
    repeat (4) @(posedge ctl_clk);
    axi_checks_on = 1'b1;
    await_sweep("test mode");
  endtask

  // ==========================================================================
  // test=bist and test=bist_fault
  // ==========================================================================

  task automatic run_bist(input logic expect_fail, input logic [12:0] result);
    longint      start;
    logic [31:0] data;
    @(posedge core_clk);
    mbist_mode = 1'b1;
    bursts_suspended = 1'b1;
    wait_cycles(32);
    if (s_req_ready)
      fail("bist: req_ready high in BIST mode");
    if (s_mbist_done)
      fail("bist: mbist_done high before the start");
    // The start pin stays high until the BIST ends, because only its rising
    // edge may start it.
    mbist_start = 1'b1;
    start = cycle;
    while (!s_mbist_done) begin
      @(posedge core_clk);
      if (s_req_ready)
        fail("bist: req_ready high in BIST mode");
      if (cycle - start > 20000) begin
        fail("bist: mbist_done never rose");
        return;
      end
    end
    mbist_start = 1'b0;
    $display("bist: done %0d cycles after mbist_start rose, fail %0d", cycle - start, s_mbist_fail);
    if (s_mbist_fail !== expect_fail)
      fail($sformatf("bist: mbist_fail %0d, expected %0d", s_mbist_fail, expect_fail));
    read_expect(REG_BIST_RESULT, {19'd0, result}, "bist BIST_RESULT");
    read_value(REG_STATUS, data);
    if (data[2:1] != {expect_fail, 1'b1} || data[31:3] != 0)
      fail($sformatf("bist: STATUS reads 0x%08h in BIST mode", data));
    wait_cycles(16);
    if (!s_mbist_done || s_mbist_fail !== expect_fail)
      fail("bist: mbist_done or mbist_fail did not hold");
    @(posedge core_clk);
    mbist_mode = 1'b0;
    bursts_suspended = 1'b0;
    start = cycle;
    while (s_mbist_done) begin
      @(posedge core_clk);
      if (cycle - start > 16) begin
        fail("bist: mbist_done stayed high after mbist_mode fell");
        break;
      end
    end
    $display("bist: mbist_done fell %0d cycles after mbist_mode", cycle - start);
    await_sweep("bist");
  endtask

  // ==========================================================================
  // test=order (d): when an operation's write appears in a burst
  // ==========================================================================

  task automatic slot_timing();
    longint      at;
    longint      planned;
    longint      write_edge;
    longint      read_edge;
    int          broadcast;
    int          slot;
    int          ingress;
    int          egress;
    int          shown_count;
    int          hidden_count;
    logic        expected;
    logic [31:0] data;
    int          slots [$];
    int          ingresses [$];
    int          egresses [$];

    shown_count  = 0;
    hidden_count = 0;
    for (int trial = 0; trial < 24; trial++) begin
      next_map_start(at, broadcast);
      slot    = (broadcast + 5) % 128;
      // The slot comes round again after 16 trials, so the pair must differ.
      ingress = trial % 16;
      egress  = (5 * trial + trial / 16) % 16;
      at      = start_of(slot, 24);
      planned = at - 15 + trial;
      beat_at(planned, {48'd0, request(1'b0, ingress, egress, slot)}, 4'b0001);
      while (cycle < at + 10 || cycle < planned + 10)
        @(posedge core_clk);
      read_value(REG_LATENCY, data);
      write_edge = planned + data[7:0];
      read_edge  = at - 1 + 2 * (egress / 4);
      expected   = write_edge <= read_edge;
      if (snap_cycle[slot] != at)
        fail($sformatf("slot timing: no burst of slot %0d at cycle %0d", slot, at));
      if (path_shown(slot, ingress, egress) != expected)
        fail($sformatf("slot timing: reserve (%0d, %0d) slot %0d written at edge %0d, beat read at edge %0d, shown %0d",
                       ingress, egress, slot, write_edge, read_edge, path_shown(slot, ingress, egress)));
      if (expected)
        shown_count++;
      else
        hidden_count++;
      slots.push_back(slot);
      ingresses.push_back(ingress);
      egresses.push_back(egress);
    end
    $display("slot timing: %0d paths shown in the burst being read, %0d in the next frame", shown_count, hidden_count);
    if (shown_count == 0 || hidden_count == 0)
      fail("slot timing: the trials did not straddle the read edge");
    settle_and_release(slots, ingresses, egresses);

    // A reserve written at the very edge of the broadcaster's read must be
    // shown (pass 0). In pass 1 two releases that match nothing follow it
    // from the same IM, and the second reads the same bank at the next edge,
    // so the word is still in the bank's write buffer when the broadcaster
    // reads it two edges after the write. Every bank and beat pair is tried.
    for (int pass = 0; pass < 2; pass++) begin
      for (int pair = 0; pair < 4; pair++)
        for (int bank = 0; bank < 4; bank++) begin
          next_map_start(at, broadcast);
          slot = (broadcast + 5) % 128;
          while ((2 * pair + slot) % 4 != bank)
            slot = (slot + 1) % 128;
          ingress   = 4 * pair + bank;
          egress    = 4 * pair + (bank & 1);
          at        = start_of(slot, 24);
          read_edge = at - 1 + 2 * pair;
          if (pass == 0) begin
            planned = read_edge - 6;
            beat_at(planned, {48'd0, request(1'b0, ingress, egress, slot)}, 4'b0001);
          end else begin
            planned = read_edge - 8;
            beat_at(planned, {16'd0, request(1'b1, ingress, egress ^ 8, slot), request(1'b1, ingress, egress ^ 8, slot),
                              request(1'b0, ingress, egress, slot)}, 4'b0111);
          end
          while (cycle < at + 12)
            @(posedge core_clk);
          read_value(REG_LATENCY, data);
          if (data[7:0] != (pass == 0 ? 8'd6 : 8'd10))
            fail($sformatf("slot timing: latency %0d of the last request of the beat at edge %0d", data[7:0], planned));
          if (snap_cycle[slot] != at || !path_shown(slot, ingress, egress))
            fail($sformatf("slot timing: reserve (%0d, %0d) slot %0d written at edge %0d, read at %0d from bank %0d, not shown",
                           ingress, egress, slot, planned + 6, read_edge, bank));
          slots.push_back(slot);
          ingresses.push_back(ingress);
          egresses.push_back(egress);
        end
      settle_and_release(slots, ingresses, egresses);
    end
  endtask

  // every path in the next frame, then gone again
  task automatic settle_and_release(ref int slots [$], ref int ingresses [$], ref int egresses [$]);
    wait_fresh_frame();
    foreach (slots[index])
      if (!path_shown(slots[index], ingresses[index], egresses[index]))
        fail($sformatf("slot timing: path (%0d, %0d) slot %0d missing", ingresses[index], egresses[index], slots[index]));
    foreach (slots[index]) begin
      send_beat({48'd0, request(1'b1, ingresses[index], egresses[index], slots[index])}, 4'b0001, 1'b0);
      wait_cycles(12);
    end
    wait_fresh_frame();
    foreach (slots[index])
      if (path_shown(slots[index], ingresses[index], egresses[index]))
        fail($sformatf("slot timing: path (%0d, %0d) slot %0d not released", ingresses[index], egresses[index], slots[index]));
    slots.delete();
    ingresses.delete();
    egresses.delete();
  endtask

  // ==========================================================================
  // test=order (a): the link filter within one burst
  // ==========================================================================

  // IM 3 holds CM 5 towards OM 1 (beat 0). A release of it and a reserve of
  // (3, 14) through CM 5 (beat 7) land between the reads of one burst.
  task automatic link_filter();
    localparam int IM = 3;
    localparam int CM = 5;
    localparam int OLD_OM = 1;
    localparam int NEW_OM = 14;
    longint      at;
    longint      planned;
    longint      release_write;
    longint      reserve_write;
    int          broadcast;
    int          slot;
    int          filtered;
    logic        release_seen;
    logic        reserve_seen;
    logic [31:0] data;

    write_okay(REG_CM_DISABLE, 32'(16'hFFFF & ~(16'd1 << CM)));
    for (int trial = 0; trial < 12; trial++) begin
      send_beat({48'd0, request(1'b0, IM, OLD_OM, 20 + 8 * trial)}, 4'b0001, 1'b0);
      wait_cycles(12);
    end
    wait_fresh_frame();
    for (int trial = 0; trial < 12; trial++)
      if (!sched_valid[20 + 8 * trial][CM][OLD_OM] || sched_source[20 + 8 * trial][CM][OLD_OM] != 4'(IM))
        fail($sformatf("link filter: setup path missing in slot %0d", 20 + 8 * trial));

    filtered = 0;
    for (int trial = 0; trial < 12; trial++) begin
      slot    = 20 + 8 * trial;
      at      = start_of(slot, 30);
      planned = at - 13 + trial;
      beat_at(planned, {48'd0, request(1'b1, IM, OLD_OM, slot)}, 4'b0001);
      beat_at(planned + 2, {48'd0, request(1'b0, IM, NEW_OM, slot)}, 4'b0001);
      while (cycle < at + 10)
        @(posedge core_clk);
      read_value(REG_LATENCY, data);
      reserve_write = planned + 2 + data[7:0];
      release_write = reserve_write - 2;
      release_seen  = release_write <= at - 1;
      reserve_seen  = reserve_write <= at + 5;
      if (sched_valid[slot][CM][OLD_OM] != !release_seen)
        fail($sformatf("link filter slot %0d: OM %0d entry valid %0d, release written at edge %0d, read at %0d",
                       slot, OLD_OM, sched_valid[slot][CM][OLD_OM], release_write, at - 1));
      if (sched_valid[slot][CM][NEW_OM] != (release_seen && reserve_seen))
        fail($sformatf("link filter slot %0d: OM %0d entry valid %0d, release at edge %0d, reserve at %0d",
                       slot, NEW_OM, sched_valid[slot][CM][NEW_OM], release_write, reserve_write));
      if (!release_seen && reserve_seen)
        filtered++;
    end
    $display("link filter: %0d of 12 bursts sent the moved path invalid", filtered);
    if (filtered == 0)
      fail("link filter: no trial landed between the reads of one burst");

    // the new path in the next frame, the old one gone
    wait_fresh_frame();
    for (int trial = 0; trial < 12; trial++) begin
      slot = 20 + 8 * trial;
      if (sched_valid[slot][CM][OLD_OM] || !sched_valid[slot][CM][NEW_OM] || sched_source[slot][CM][NEW_OM] != 4'(IM))
        fail($sformatf("link filter: slot %0d not settled on OM %0d", slot, NEW_OM));
      send_beat({48'd0, request(1'b1, IM, NEW_OM, slot)}, 4'b0001, 1'b0);
      wait_cycles(12);
    end
    write_okay(REG_CM_DISABLE, 32'd0);
  endtask

  // ==========================================================================
  // test=order (b): a release overtakes its waiting reserve
  // ==========================================================================

  // Only CM 5 is enabled. IM 6 holds it towards OM 2, so a reserve of (6, 9)
  // waits in the retry queue. The blocker is released, and the release of
  // (6, 9) is sent around the frame boundary at which the retry is issued.
  task automatic overtake();
    localparam int IM = 6;
    localparam int CM = 5;
    localparam int BLOCKER = 2;
    localparam int OM = 9;
    localparam int TRIALS = 7;
    logic [31:0] cancelled;
    logic [31:0] placed;
    logic [31:0] released;
    logic [31:0] data;
    longint      frame;
    longint      boundary;
    int          slot;
    int          offsets [TRIALS];
    int          outcome_cancelled;
    int          outcome_released;

    offsets = '{-9, -8, -7, -6, -5, -4, -2};
    outcome_cancelled = 0;
    outcome_released  = 0;
    write_okay(REG_CM_DISABLE, 32'(16'hFFFF & ~(16'd1 << CM)));
    for (int trial = 0; trial < TRIALS; trial++) begin
      slot = 40 + 8 * trial;
      forbidden[slot][16 * IM + OM] = 1'b1;

      // early in a frame: blocker, waiting reserve, blocker released
      frame = frames_seen;
      while (frames_seen == frame)
        @(posedge core_clk);
      wait_cycles(64);
      send_beat({48'd0, request(1'b0, IM, BLOCKER, slot)}, 4'b0001, 1'b0);
      wait_cycles(12);
      send_beat({48'd0, request(1'b0, IM, OM, slot)}, 4'b0001, 1'b0);
      wait_cycles(12);
      read_value(REG_STATUS, data);
      if (data[11:8] != 4'd1)
        fail($sformatf("overtake: %0d retry entries, expected 1", data[11:8]));
      send_beat({48'd0, request(1'b1, IM, BLOCKER, slot)}, 4'b0001, 1'b0);
      wait_cycles(12);
      read_value(REG_CANCELLED, cancelled);
      read_value(REG_PLACED, placed);
      read_value(REG_RELEASED, released);

      // the release around the retry's issue edge
      boundary = last_slot2_cycle + 1024 - 1;
      beat_at(boundary + offsets[trial], {48'd0, request(1'b1, IM, OM, slot)}, 4'b0001);
      wait_cycles(64);
      read_value(REG_STATUS, data);
      if (data[11:8] != 4'd0)
        fail($sformatf("overtake: %0d retry entries left", data[11:8]));
      read_value(REG_CANCELLED, data);
      if (data == cancelled + 1) begin
        outcome_cancelled++;
        read_expect(REG_PLACED, placed, "overtake PLACED");
        read_expect(REG_RELEASED, released, "overtake RELEASED");
        $display("overtake: release at %0d cycles from the retry issue cancelled the reserve", offsets[trial]);
      end else begin
        outcome_released++;
        read_expect(REG_CANCELLED, cancelled, "overtake CANCELLED");
        read_expect(REG_PLACED, placed + 1, "overtake PLACED");
        read_expect(REG_RELEASED, released + 1, "overtake RELEASED");
        $display("overtake: release at %0d cycles from the retry issue freed the placed path", offsets[trial]);
      end
    end
    if (outcome_cancelled == 0)
      fail("overtake: no release cancelled its reserve");

    // no path of the pair in any slot, and the pair's demand word balanced
    wait_fresh_frame();
    wait_fresh_frame();
    check_demand(8'(16 * IM + OM), 32'd0, {22'd0, 2'b00, 4'd0, 4'(TRIALS)} | 32'h8000_0000 |
                 (32'(^TRIALS[3:0]) << 9));
    write_okay(REG_CM_DISABLE, 32'd0);
  endtask

  // ==========================================================================
  // test=rearrange: a lone retry against a busy bank
  // ==========================================================================

  // Only CMs 0 to 7 are enabled, and IMs 8 to 15 hold them all towards OM 9
  // in slots 20 to 23. In each trial the reserves of IMs 0 to 7 for OM 9 in
  // slot 21 or 22 wait in the retry queue, entered one at a time, and all but
  // one are cancelled, so that every queue entry holds the lone waiter in
  // four trials. IM 8's path is released to leave it a CM. Shortly before
  // the frame boundary the bank two away from the waiter's is loaded with
  // reserves of distinct words, starting at one of four phases. With the
  // waiter's map word in bank 1 or 2, the loaded bank is one that the
  // broadcaster reads at the last edge of the frame, where it cannot drain.
  // The waiter's own bank is idle, so it must issue at the boundary ahead of
  // the release of its own pair sent two cycles before, which then frees the
  // placed path instead of cancelling the waiter.
  //
  // The release shares the port with the load, so the whole load must be
  // taken before the release's edge. Shallow queues take it only as it
  // issues, so a trial whose load comes too late is run again with every
  // later load started one bank rotation earlier. The broadcaster reads the
  // banks in the same order after each rotation, so the loaded bank is in
  // the same state at the boundary, with fewer reserves still queued.
  localparam int RACE_SLOT     = 20;
  localparam int RACE_OM       = 9;
  localparam int RACE_LOAD     = 40;
  localparam int RACE_TRIALS   = 32;
  localparam int RACE_ROTATION = 32;

  // Reserve n of the load on bank, from IMs 8 to 15 in slots 24 to 43.
  function automatic logic [15:0] race_reserve(input logic op, input int bank, input int index);
    int slot;
    int pair;
    slot = RACE_SLOT + 4 + index / 2;
    pair = (bank - slot % 4 + 4) % 4 + 4 * (index % 2);
    return request(op, 8 + index % 8, 2 * pair, slot);
  endfunction

  task automatic race_load_send(input logic op, input int bank);
    logic [63:0] lanes;
    for (int index = 0; index < RACE_LOAD; index += 4) begin
      for (int lane = 0; lane < 4; lane++)
        lanes[16 * lane +: 16] = race_reserve(op, bank, index + lane);
      stream_beats.push_back({4'hF, lanes});
    end
    stream_start();
    stream_join();
  endtask

  task automatic retry_race();
    logic [31:0] cancelled;
    logic [31:0] data;
    longint      frame;
    longint      boundary;
    int          trial;
    int          waiter;
    int          slot;
    int          bank;
    int          shift;
    int          lead;
    logic        late;

    write_okay(REG_CM_DISABLE, 32'h0000_FF00);
    for (int offset = 0; offset < 4; offset++)
      for (int ingress = 8; ingress < 16; ingress++) begin
        send_beat({48'd0, request(1'b0, ingress, RACE_OM, RACE_SLOT + offset)}, 4'b0001, 1'b0);
        wait_cycles(12);
      end
    frame = frames_seen;
    while (frames_seen == frame)
      @(posedge core_clk);
    wait_cycles(64);

    trial = 0;
    lead  = 0;
    while (trial < RACE_TRIALS) begin
      waiter = trial % 8;
      shift  = 2 * (trial / 8);
      slot   = RACE_SLOT + 1 + (trial / 8 + waiter) % 2;
      bank   = (RACE_OM / 2 + slot + 2) % 4;

      // eight waiters, seven cancelled, one CM freed
      read_value(REG_CANCELLED, cancelled);
      for (int ingress = 0; ingress < 8; ingress++) begin
        send_beat({48'd0, request(1'b0, ingress, RACE_OM, slot)}, 4'b0001, 1'b0);
        wait_cycles(12);
      end
      for (int ingress = 0; ingress < 8; ingress++)
        if (ingress != waiter) begin
          send_beat({48'd0, request(1'b1, ingress, RACE_OM, slot)}, 4'b0001, 1'b0);
          wait_cycles(12);
        end
      send_beat({48'd0, request(1'b1, 8, RACE_OM, slot)}, 4'b0001, 1'b0);
      wait_cycles(12);
      read_value(REG_STATUS, data);
      if (data[11:8] != 4'd1)
        fail($sformatf("retry race %0d: %0d retry entries, expected 1", trial, data[11:8]));

      // other bank loaded, then the release two cycles before the boundary
      boundary = last_slot2_cycle + 1024 - 1;
      if (cycle > boundary - 120 - lead)
        fail($sformatf("retry race %0d: setup ran past the frame boundary", trial));
      while (cycle < boundary - 60 + shift - lead)
        @(posedge core_clk);
      race_load_send(1'b0, bank);
      late = cycle >= boundary - 2;
      if (!late)
        beat_at(boundary - 2, {48'd0, request(1'b1, waiter, RACE_OM, slot)}, 4'b0001);
      wait_cycles(160);
      read_value(REG_STATUS, data);
      if (data[11:8] != 4'd0)
        fail($sformatf("retry race %0d: %0d retry entries left", trial, data[11:8]));
      read_value(REG_CANCELLED, data);
      if (data != cancelled + 7)
        fail($sformatf("retry race %0d: the release cancelled the waiter of IM %0d in slot %0d, which should have issued first",
                       trial, waiter, slot));

      // unraced waiter placed at the boundary, its path freed
      if (late) begin
        send_beat({48'd0, request(1'b1, waiter, RACE_OM, slot)}, 4'b0001, 1'b0);
        wait_cycles(12);
      end

      // load released, IM 8's path placed again
      race_load_send(1'b1, bank);
      wait_cycles(60);
      send_beat({48'd0, request(1'b0, 8, RACE_OM, slot)}, 4'b0001, 1'b0);
      wait_cycles(12);

      // A load started two rotations early can issue in full before the
      // boundary and leave its bank idle there, so the race stops instead.
      if (!late) begin
        trial++;
      end else if (lead >= RACE_ROTATION) begin
        fail($sformatf("retry race %0d: load taken after the release's edge %0d even %0d edges early",
                       trial, boundary - 2, lead));
        break;
      end else begin
        lead += RACE_ROTATION;
        $display("retry race %0d: load taken after the release's edge %0d, run again with loads %0d edges early",
                 trial, boundary - 2, lead);
      end
    end
    $display("retry race: %0d of %0d trials raced, loads %0d edges early", trial, RACE_TRIALS, lead);
    wait_fresh_frame();
    write_okay(REG_CM_DISABLE, 32'd0);
  endtask

  // ==========================================================================
  // test=registers: address and data handshakes at different edges
  // ==========================================================================

  // The first channel is presented alone and dropped after its handshake.
  // The other follows after gap edges with neither valid, and the write is
  // taken at its own handshake. In between, only the ready of the channel
  // still open may be 1.
  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic address_first, input int gap);
    string  order;
    string  channel;
    logic   wrong_ready;
    longint start;
    if (address_first) begin
      order   = "address first";
      channel = "address";
    end else begin
      order   = "data first";
      channel = "data";
    end

    @(posedge ctl_clk);
    if (address_first) begin
      axi_awaddr  = address;
      axi_awvalid = 1'b1;
    end else begin
      axi_wdata  = data;
      axi_wstrb  = strobes;
      axi_wvalid = 1'b1;
    end

    // first handshake, with the slave idle
    @(posedge ctl_clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (!(s_awready && s_wready && s_arready)) begin
      fail($sformatf("split write to 0x%03h, %s: slave not idle", address, order));
      return;
    end
    lone_handshake = 1'b1;
    wrong_ready = 1'b0;
    for (int index = 0; index < gap; index++) begin
      @(posedge ctl_clk);
      if (!wrong_ready && (s_awready == address_first || s_wready != address_first)) begin
        fail($sformatf("split write to 0x%03h, %s: awready %0d wready %0d after the lone %s handshake",
                       address, order, s_awready, s_wready, channel));
        wrong_ready = 1'b1;
      end
    end

    // second handshake takes the write
    if (address_first) begin
      axi_wdata  = data;
      axi_wstrb  = strobes;
      axi_wvalid = 1'b1;
    end else begin
      axi_awaddr  = address;
      axi_awvalid = 1'b1;
    end
    start = cycle;
    forever begin
      @(posedge ctl_clk);
      if (address_first ? s_wready : s_awready)
        break;
      if (cycle - start > 128) begin
        fail($sformatf("split write to 0x%03h, %s: second handshake not taken", address, order));
        axi_awvalid    = 1'b0;
        axi_wvalid     = 1'b0;
        lone_handshake = 1'b0;
        return;
      end
    end
    axi_awvalid    = 1'b0;
    axi_wvalid     = 1'b0;
    lone_handshake = 1'b0;
    aw_edge        = cycle;
    write_open     = 1'b1;
    if (address == REG_CM_DISABLE) begin
      cm_mask_inflight = merge_mask(cm_mask_value, data, strobes);
      cm_check &= cm_mask_inflight;
    end

    // one response within 64 ctl_clk edges
    start = cycle;
    forever begin
      @(posedge ctl_clk);
      if (s_bvalid)
        break;
      if (cycle - start > 128) begin
        fail($sformatf("split write to 0x%03h, %s: no write response 64 ctl_clk edges after both handshakes",
                       address, order));
        write_open       = 1'b0;
        cm_mask_inflight = 16'hFFFF;
        return;
      end
    end
    write_open       = 1'b0;
    cm_mask_inflight = 16'hFFFF;
    if (s_bresp !== OKAY)
      fail($sformatf("split write to 0x%03h, %s: response %0d", address, order, s_bresp));
    else if (address == REG_CM_DISABLE) begin
      cm_mask_value = merge_mask(cm_mask_value, data, strobes);
      cm_mask_since = cycle;
    end
    $display("split write to 0x%03h, %s: taken at edge %0d, answered at %0d", address, order, aw_edge, cycle);
  endtask

  // ==========================================================================
  // test=registers: a second DEMAND_ADDR write during the first read
  // ==========================================================================

  // The second write is presented as soon as the first is taken, so the
  // slave takes it at the first edge after the first is answered, while
  // the first read is in flight. DEMAND_STATUS and then DEMAND_COUNT are
  // read likewise, from the first edge after the second write is answered.
  // A read that sees bit 31 must get the second pair's word in both.
  task automatic demand_race(input logic [7:0] first, input logic [7:0] second, input logic [31:0] count,
                             input logic [31:0] status);
    logic [31:0] seen_status;
    logic [31:0] seen_count;
    longint      write_edges [2];
    longint      start;
    int          writes;
    int          reads;
    int          answers;
    int          polls;

    @(posedge ctl_clk);
    axi_awaddr  = REG_DEMAND_ADDR;
    axi_wdata   = {24'd0, first};
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    writes  = 0;
    reads   = 0;
    answers = 0;
    start   = cycle;
    while (answers < 2) begin
      @(posedge ctl_clk);
      if (s_bvalid) begin
        write_open = 1'b0;
        if (s_bresp !== OKAY)
          fail($sformatf("demand race: DEMAND_ADDR write response %0d", s_bresp));
      end
      if (s_rvalid) begin
        read_open = 1'b0;
        if (answers == 0)
          seen_status = s_rdata;
        else
          seen_count = s_rdata;
        answers++;
      end
      if (s_awvalid && s_awready && s_wvalid && s_wready) begin
        write_open          = 1'b1;
        write_edges[writes] = cycle;
        writes++;
        if (writes == 1) begin
          axi_wdata = {24'd0, second};
        end else begin
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
          axi_araddr  = REG_DEMAND_STATUS;
          axi_arvalid = 1'b1;
        end
      end
      if (s_arvalid && s_arready) begin
        read_open = 1'b1;
        reads++;
        if (reads == 1)
          axi_araddr = REG_DEMAND_COUNT;
        else
          axi_arvalid = 1'b0;
      end
      if (cycle - start > 400) begin
        fail("demand race: accesses not answered");
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        write_open  = 1'b0;
        read_open   = 1'b0;
        return;
      end
    end
    $display("demand race: pair 0x%02h written %0d edges after pair 0x%02h, STATUS 0x%08h COUNT 0x%08h",
             second, write_edges[1] - write_edges[0], first, seen_status, seen_count);
    if (seen_status[31] && (seen_status != status || seen_count != count))
      fail($sformatf("demand race: bit 31 set with STATUS 0x%08h COUNT 0x%08h, pair 0x%02h gives 0x%08h 0x%08h",
                     seen_status, seen_count, second, status, count));

    polls = 0;
    while (!seen_status[31] && polls < 50) begin
      read_value(REG_DEMAND_STATUS, seen_status);
      polls++;
    end
    read_value(REG_DEMAND_COUNT, seen_count);
    if (seen_status != status || seen_count != count)
      fail($sformatf("demand race: pair 0x%02h ends with STATUS 0x%08h COUNT 0x%08h, expected 0x%08h 0x%08h",
                     second, seen_status, seen_count, status, count));
  endtask

  // ==========================================================================
  // test=bist: a demand read in flight when the BIST mode starts
  // ==========================================================================

  // The mode rises delay cycles after the edge that takes the DEMAND_ADDR
  // write and falls 40 cycles later with no BIST run. The read must
  // complete after the sweep, on the swept word.
  task automatic demand_across_bist(input logic [7:0] pair, input int delay, input logic [31:0] count,
                                    input logic [31:0] status);
    logic [31:0] seen_status;
    logic [31:0] seen_count;
    logic        answered;
    longint      taken;
    int          polls;

    answered = 1'b0;
    fork
      begin
        write_okay(REG_DEMAND_ADDR, {24'd0, pair});
        answered = 1'b1;
      end
    join_none
    while (!write_open && !answered)
      @(posedge core_clk);
    taken = aw_edge;
    while (cycle < taken + delay)
      @(posedge core_clk);
    mbist_mode       = 1'b1;
    bursts_suspended = 1'b1;
    wait_cycles(40);
    while (!answered)
      @(posedge core_clk);
    mbist_mode       = 1'b0;
    bursts_suspended = 1'b0;
    await_sweep("demand across BIST");

    polls = 0;
    do begin
      read_value(REG_DEMAND_STATUS, seen_status);
      polls++;
    end while (!seen_status[31] && polls < 50);
    read_value(REG_DEMAND_COUNT, seen_count);
    if (!seen_status[31])
      fail($sformatf("demand across BIST: read of pair 0x%02h, mode raised %0d cycles after the write, never completed",
                     pair, delay));
    else if (seen_status != status || seen_count != count)
      fail($sformatf("demand across BIST: pair 0x%02h reads STATUS 0x%08h COUNT 0x%08h, swept word gives 0x%08h 0x%08h",
                     pair, seen_status, seen_count, status, count));
  endtask

  // ==========================================================================
  // test=bist and test=bist_fault: BIST sessions after the first
  // ==========================================================================

  // March C- makes 10 operations a word on 256 words, so no run can end
  // sooner than this after its start.
  localparam longint BIST_LEAST_CYCLES = 2560;

  logic   session_watch;
  longint session_early;

  always @(posedge core_clk) begin
    if (session_watch && session_early < 0 && (s_mbist_done || s_mbist_fail))
      session_early = cycle;
  end

  // mbist_start rises offset cycles after mbist_mode, or before it when
  // offset is negative, and both stay high until the run ends. From the
  // mode's rise the done and fail pins must stay 0 until this session's run
  // has ended. With the start after the mode, STATUS must still give the
  // last run's result (previous, fail and done) until the start.
  task automatic bist_session(input int offset, input logic expect_fail, input logic [12:0] result,
                              input logic [1:0] previous);
    longint      mode_rise;
    longint      run_start;
    longint      finished;
    logic [31:0] data;

    @(posedge core_clk);
    if (offset < 0) begin
      mbist_start = 1'b1;
      wait_cycles(-offset);
    end
    mbist_mode       = 1'b1;
    bursts_suspended = 1'b1;
    mode_rise        = cycle;
    session_early    = -1;
    session_watch    = 1'b1;
    if (offset > 0) begin
      read_value(REG_STATUS, data);
      if (data[2:1] != previous)
        fail($sformatf("bist session: STATUS reads 0x%08h before the start, last run gives done %0d fail %0d",
                       data, previous[0], previous[1]));
      while (cycle < mode_rise + offset)
        @(posedge core_clk);
      mbist_start = 1'b1;
    end
    run_start = cycle;

    while (!s_mbist_done) begin
      @(posedge core_clk);
      if (cycle - run_start > 3 * BIST_LEAST_CYCLES) begin
        fail($sformatf("bist session: no BIST ran, mbist_done low %0d cycles after both pins rose", cycle - run_start));
        break;
      end
    end
    finished      = cycle;
    session_watch = 1'b0;
    $display("bist session: start %0d cycles after the mode, done %0d cycles after both pins rose, fail %0d",
             offset, finished - run_start, s_mbist_fail);
    if (session_early >= 0 && session_early < finished)
      fail($sformatf("bist session: mbist_done %0d mbist_fail %0d at edge %0d, %0d cycles after the mode rose",
                     s_mbist_done, s_mbist_fail, session_early, session_early - mode_rise));
    if (s_mbist_done && finished - run_start < BIST_LEAST_CYCLES)
      fail($sformatf("bist session: mbist_done rose %0d cycles after both pins rose, before a BIST could end",
                     finished - run_start));
    if (s_mbist_done && s_mbist_fail !== expect_fail)
      fail($sformatf("bist session: mbist_fail %0d, expected %0d", s_mbist_fail, expect_fail));
    read_expect(REG_BIST_RESULT, {19'd0, result}, "bist session BIST_RESULT");
    read_value(REG_STATUS, data);
    if (data[2:1] != {expect_fail, 1'b1})
      fail($sformatf("bist session: STATUS reads 0x%08h after the run", data));

    mbist_start = 1'b0;
    wait_cycles(16);
    if (!s_mbist_done || s_mbist_fail !== expect_fail)
      fail("bist session: mbist_done or mbist_fail did not hold");
    @(posedge core_clk);
    mbist_mode       = 1'b0;
    bursts_suspended = 1'b0;
    await_sweep("bist session");
  endtask

  // ==========================================================================
  // test=latency: waits past 256 edges
  // ==========================================================================

  // A read of COMPLETED taken at an edge counts the writes made before that
  // edge. A request that it does not count and that the port took this many
  // edges before has waited past 256 edges, with two to spare.
  localparam longint LONG_WAIT = 258;

`ifdef QUEUE_DEPTH
  localparam int BENCH_QUEUE_DEPTH = `QUEUE_DEPTH;
`else
  localparam int BENCH_QUEUE_DEPTH = 6;
`endif

  function automatic int taken_before(input longint limit);
    int count;
    count = 0;
    foreach (taken_edges[index])
      if (taken_edges[index] <= limit)
        count++;
    return count;
  endfunction

  // The beats keep every queue full while DEMAND_ADDR is written back to
  // back, each write taken at one edge with a read of COMPLETED or LATENCY.
  // The demand reads issue first, so the waits grow. Where COMPLETED shows
  // that a request has waited past 256 edges, the largest LATENCY field must
  // read 255, and the last field as well once that holds for the last
  // request taken. The lone request then reads as an idle one.
  task automatic latency_load(input int first_line, input int beats, input logic [7:0] pair,
                              input logic [15:0] lone);
    logic [31:0] completed_start;
    logic [31:0] data;
    logic [31:0] latency;
    logic        reading_latency;
    logic        next_latency;
    longint      read_taken;
    longint      long_edge;
    longint      tail_wait;
    longint      last_take;
    longint      start;
    int          total;
    int          completed;
    int          largest;

    total = 0;
    for (int index = 0; index < beats; index++) begin
      stream_beats.push_back(program_lines[first_line + index][67:0]);
      total += $countones(program_lines[first_line + index][67:64]);
    end
    read_value(REG_COMPLETED, completed_start);
    taken_edges.delete();
    taken_log = 1'b1;
    stream_start();

    long_edge       = -1;
    tail_wait       = 0;
    last_take       = -1;
    largest         = 0;
    completed       = 0;
    reading_latency = 1'b0;
    next_latency    = 1'b0;
    read_taken      = 0;
    start           = cycle;
    @(posedge ctl_clk);
    axi_awaddr  = REG_DEMAND_ADDR;
    axi_wdata   = {24'd0, pair};
    axi_wstrb   = 4'hF;
    axi_araddr  = REG_COMPLETED;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_arvalid = 1'b1;
    forever begin
      @(posedge ctl_clk);
      if (s_bvalid) begin
        write_open = 1'b0;
        if (s_bresp !== OKAY)
          fail($sformatf("latency load: DEMAND_ADDR write response %0d", s_bresp));
      end
      if (s_rvalid) begin
        read_open = 1'b0;
        if (s_rresp !== OKAY)
          fail($sformatf("latency load: read response %0d", s_rresp));
        if (reading_latency) begin
          latency = s_rdata;
          if (latency[31:16] != 0 || latency[7:0] > latency[15:8] || int'(latency[15:8]) < largest)
            fail($sformatf("latency load: LATENCY reads 0x%08h after a largest field of %0d", latency, largest));
          largest = latency[15:8];
        end else begin
          completed = s_rdata - completed_start;
          if (taken_edges.size() == total)
            last_take = taken_edges[total - 1];
          if (long_edge < 0 && completed < taken_before(read_taken - LONG_WAIT))
            long_edge = read_taken;
          if (last_take >= 0 && completed < total)
            tail_wait = read_taken - last_take;
          if (completed >= total) begin
            axi_awvalid = 1'b0;
            axi_wvalid  = 1'b0;
            axi_arvalid = 1'b0;
            break;
          end
        end
      end
      if (s_awvalid && s_awready && s_wvalid && s_wready)
        write_open = 1'b1;
      if (s_arvalid && s_arready) begin
        read_open       = 1'b1;
        read_taken      = cycle;
        reading_latency = next_latency;
        next_latency    = !next_latency;
        axi_araddr      = next_latency ? REG_LATENCY : REG_COMPLETED;
      end
      if (cycle - start > 40000) begin
        fail($sformatf("latency load: %0d of %0d requests completed", completed, total));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        break;
      end
    end
    wait_cycles(8);
    write_open = 1'b0;
    read_open  = 1'b0;
    taken_log  = 1'b0;
    stream_join();

    // The request that completes last was taken by the last beat's edge.
    read_value(REG_LATENCY, data);
    $display("latency load: %0d requests, last beat at edge %0d, requests still waiting %0d edges after it, LATENCY 0x%08h",
             total, last_take, tail_wait, data);
    if (long_edge >= 0)
      $display("latency load: a request taken by edge %0d was still waiting at edge %0d", long_edge - LONG_WAIT, long_edge);
    if (tail_wait >= LONG_WAIT && data[15:0] != 16'hFFFF)
      fail($sformatf("latency load: LATENCY reads 0x%08h after the last request waited %0d edges or more", data, tail_wait));
    else if (long_edge >= 0 && data[15:8] != 8'hFF)
      fail($sformatf("latency load: largest LATENCY field %0d after a wait past %0d edges", data[15:8], LONG_WAIT));

    // Queues of fewer than 6 entries hold too few requests for such waits.
    if (tail_wait < LONG_WAIT && BENCH_QUEUE_DEPTH >= 6)
      fail($sformatf("latency load: the last beat waited only %0d edges", tail_wait));
    else if (tail_wait < LONG_WAIT)
      $display("latency load: %0d-entry queues, no wait of 256 edges to judge", BENCH_QUEUE_DEPTH);

    // a lone request afterwards
    send_beat({48'd0, lone}, 4'b0001, 1'b0);
    wait_cycles(12);
    read_value(REG_LATENCY, latency);
    if (latency[7:0] < 6 || latency[7:0] > 8 || latency[15:8] != data[15:8] || latency[31:16] != 0)
      fail($sformatf("latency load: LATENCY reads 0x%08h after a lone request, 0x%08h before", latency, data));
  endtask

  // ==========================================================================
  // Command interpreter
  // ==========================================================================

  function automatic string label_text(input logic [87:0] field);
    string text;
    text = "";
    for (int index = 10; index >= 0; index--)
      if (field[8 * index +: 8] != 8'd0)
        text = $sformatf("%s%c", text, field[8 * index +: 8]);
    return text;
  endfunction

  task automatic run_program();
    int          pc;
    logic [95:0] line;
    logic [7:0]  opcode;
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] mask;
    int          polls;
    int          count;
    real         minimum;

    pc = 1;
    forever begin
      line   = program_lines[pc];
      opcode = line[95:88];
      if (framed && frames_seen != frame_mark)
        fail($sformatf("line %0d: a frame boundary passed inside a retry section", pc));
      pc++;
      case (opcode)
        OP_END:
          return;

        OP_BEAT:
          send_beat(line[63:0], line[67:64], 1'b0);

        OP_IDLE:
          wait_cycles(line[31:0]);

        OP_WRITE: begin
          axi_write(line[75:64], line[31:0], line[79:76], response);
          if (response !== line[81:80])
            fail($sformatf("line %0d: write of 0x%08h to 0x%03h: response %0d, expected %0d",
                           pc - 1, line[31:0], line[75:64], response, line[81:80]));
        end

        OP_READ: begin
          axi_read(line[75:64], data, response);
          mask = line[63:32];
          if (response !== line[81:80])
            fail($sformatf("line %0d: read of 0x%03h: response %0d, expected %0d", pc - 1, line[75:64], response, line[81:80]));
          else if (line[82] && ((data & mask) == 32'd0 || (data & mask) > line[31:0]))
            fail($sformatf("line %0d: register 0x%03h reads %0d, expected 1 to %0d", pc - 1, line[75:64], data & mask, line[31:0]));
          else if (!line[82] && (data & mask) !== line[31:0])
            fail($sformatf("line %0d: register 0x%03h reads 0x%08h, expected 0x%08h under 0x%08h",
                           pc - 1, line[75:64], data, line[31:0], mask));
        end

        OP_POLL: begin
          polls = 0;
          do begin
            read_value(line[75:64], data);
            polls++;
          end while ((data & line[63:32]) != line[31:0] && polls < 100);
          if ((data & line[63:32]) != line[31:0])
            fail($sformatf("line %0d: register 0x%03h never reached 0x%08h", pc - 1, line[75:64], line[31:0]));
        end

        OP_SYNC_FRAME: begin
          frame_mark = frames_seen;
          while (frames_seen == frame_mark)
            @(posedge core_clk);
          wait_cycles(line[31:0]);
          frame_mark = frames_seen;
          framed     = 1'b1;
        end

        OP_UNFRAME:
          framed = 1'b0;

        OP_CHECK_MAP: begin
          count = line[31:0];
          check_map(pc, count, line[80]);
          pc += (count + 3) / 4;
        end

        OP_CHECK_COUNT: begin
          count = line[31:0];
          check_counts(pc, count, line[80]);
          pc += (count + 3) / 4;
        end

        OP_FORBID:
          forbidden[line[22:16]][line[15:8]] = line[24];

        OP_LABEL:
          $display("case %s", label_text(line[87:0]));

        OP_DEMAND:
          check_demand(line[71:64], line[31:0], line[63:32]);

        OP_STREAM: begin
          count = line[31:0];
          for (int index = 0; index < count; index++)
            stream_beats.push_back(program_lines[pc + index][67:0]);
          pc += count;
          stream_start();
        end

        OP_JOIN: begin
          stream_join();
          wait_cycles(line[31:0]);
        end

        OP_RATE: begin
          minimum = real'(line[63:32]) / 100.0;
          wait_cycles(line[87:72]);
          case (line[71:64])
            8'd1:    measure_rate("one_group_ops_per_kcycle", line[31:0], minimum);
            8'd2:    measure_rate("two_group_ops_per_kcycle", line[31:0], minimum);
            8'd3:    measure_rate("one_bank_ops_per_kcycle", line[31:0], minimum);
            8'd4:    measure_rate("mixed_bank_ops_per_kcycle", line[31:0], minimum);
            default: measure_rate("ops_per_kcycle", line[31:0], minimum);
          endcase
        end

        OP_CM_EMPTY:
          check_cm_empty(line[15:0], line[80]);

        OP_READ_FRAME: begin
          while (map_burst_slot < 8 || map_burst_slot > 120)
            @(posedge core_clk);
          read_value(REG_FRAME, data);
          if (data != 32'((frames_seen - 1) & 64'hFFFF))
            fail($sformatf("FRAME reads %0d, %0d frames since the sweep", data, frames_seen - 1));
        end

        OP_READ_LATENCY: begin
          read_value(REG_LATENCY, data);
          if (data[7:0] < 6 || data[7:0] > 8 || data[15:8] < data[7:0] || data[15:8] > 8 || data[31:16] != 0)
            fail($sformatf("LATENCY reads 0x%08h", data));
        end

        OP_REBUILD:
          rebuild(line[67:64], line[31:0], real'(line[63:32]) / 100.0);

        OP_LATENCY_SWEEP:
          latency_sweep();

        OP_CORE_RESET:
          core_reset(line[7:0]);

        OP_CTL_RESET:
          ctl_reset(line[7:0], line[11:8]);

        OP_BIST:
          run_bist(line[16], line[12:0]);

        OP_LINK_FILTER:
          link_filter();

        OP_OVERTAKE:
          overtake();

        OP_SLOT_TIMING:
          slot_timing();

        OP_TEST_MODE:
          test_mode_capture();

        OP_RETRY_RACE:
          retry_race();

        OP_SPLIT_WRITE:
          split_write(line[75:64], line[31:0], line[79:76], line[80], line[63:56]);

        OP_DEMAND_RACE:
          demand_race(line[71:64], line[79:72], line[31:0], line[63:32]);

        OP_DEMAND_BIST:
          demand_across_bist(line[71:64], line[79:72], line[31:0], line[63:32]);

        OP_BIST_SESSION:
          bist_session(int'($signed(line[31:24])), line[16], line[12:0], line[18:17]);

        OP_LATENCY_LOAD: begin
          count = line[31:0];
          latency_load(pc, count, line[55:48], line[47:32]);
          pc += count;
        end

        default: begin
          fail($sformatf("line %0d: unknown command 0x%02h", pc - 1, opcode));
          return;
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (watchdog_limit > 0 && cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog: still running after %0d cycles", cycle);
      $finish;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test;
    string path;
    int    seed;

    // idle inputs and both resets asserted
    errors           = 0;
    watchdog_limit   = 0;
    core_rst_n       = 1'b0;
    ctl_rst_n        = 1'b0;
    req_data         = '0;
    req_valid        = '0;
    axi_awaddr       = '0;
    axi_awvalid      = 1'b0;
    axi_wdata        = '0;
    axi_wstrb        = '0;
    axi_wvalid       = 1'b0;
    axi_araddr       = '0;
    axi_arvalid      = 1'b0;
    hold_rready      = 1'b0;
    hold_bready      = 1'b0;
    axi_rready       = 1'b1;
    axi_bready       = 1'b1;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    mbist_mode       = 1'b0;
    mbist_start      = 1'b0;
    axi_checks_on    = 1'b0;
    scan_clocked     = 1'b0;
    mbist_low_cycles = 0;
    write_open       = 1'b0;
    read_open        = 1'b0;
    lone_handshake   = 1'b0;
    taken_log        = 1'b0;
    session_watch    = 1'b0;
    session_early    = -1;
    write_dropped    = 1'b0;
    read_dropped     = 1'b0;
    bursts_suspended = 1'b1;
    bursts_running   = 1'b0;
    quiet_cycles     = 0;
    map_start_cycle  = 0;
    map_beat         = 8;
    map_burst_slot   = 0;
    grant_due_cycle  = -1;
    grant_beat       = 8;
    bursts_done      = 0;
    frames_seen      = 0;
    last_slot2_cycle = 0;
    cm_mask_value    = '0;
    cm_mask_since    = 0;
    cm_mask_inflight = 16'hFFFF;
    cm_check         = '0;
    stream_busy      = 1'b0;
    stream_abort     = 1'b0;
    stream_requests  = 0;
    framed           = 1'b0;
    frame_mark       = 0;
    ar_edge          = 0;
    r_edge           = 0;
    aw_edge          = 0;
    foreach (forbidden[slot, pair])
      forbidden[slot][pair] = 1'b0;
    foreach (sched_valid[slot, cm, egress]) begin
      sched_valid[slot][cm][egress]  = 1'b0;
      sched_source[slot][cm][egress] = 4'd0;
    end
    foreach (inverse_valid[slot, ingress, cm]) begin
      inverse_valid[slot][ingress][cm]  = 1'b0;
      inverse_egress[slot][ingress][cm] = 4'd0;
    end
    foreach (snap_cycle[slot])
      snap_cycle[slot] = -1;
    foreach (program_lines[index])
      program_lines[index] = '0;

    // case file of the run
    if (!$value$plusargs("test=%s", test))
      test = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    path = test == "random" ? $sformatf("tests/cases/random_%0d.hex", seed) : $sformatf("tests/cases/%s.hex", test);
    $readmemh(path, program_lines);
    if (program_lines[0][95:88] != OP_HEADER || program_lines[0][63:32] != MAGIC) begin
      $display("BENCH FAIL no case file %s for test=%s", path, test);
      $finish;
    end
    watchdog_limit = program_lines[0][31:0];
    $display("test=%s from %s, core period %.3f ns", test, path, period_ns);

    // power-on reset, released in the middle of a cycle
    core_reset_seen   = 2;
    core_release_seen = 64'h7FFF_FFFF_FFFF_FFFF;
    core_low_edge     = 1;
    core_high_edge    = 0;
    guard_active      = 1'b1;
    fork
      guard_ready("power-on");
    join_none
    repeat (16) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n        = 1'b1;
    ctl_rst_n         = 1'b1;
    bursts_suspended  = 1'b0;
    core_high_edge    = cycle + 1;
    core_release_seen = cycle + 2;
    repeat (4) @(posedge ctl_clk);
    axi_checks_on = 1'b1;
    await_sweep("power-on");

    run_program();

    wait_cycles(16);
    if (stream_busy)
      fail("requests still being sent at the end");
    $display("test=%s ended after %0d cycles", test, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
