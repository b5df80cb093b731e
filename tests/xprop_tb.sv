// ----------------------------------------------------------------------------
// xprop_tb.sv
// Unknown-value bench from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD  = 1.12;
  localparam real SCAN_PERIOD  = 10.0;
  localparam real DRIVE_DELAY  = 0.1;
  localparam int  RESET_CYCLES = 12;

  logic   core_clk = 1'b0;
  logic   ctl_clk  = 1'b0;
  logic   scan_clk = 1'b0;
  longint cycle    = 0;

  // ctl_clk rises with every other core_clk rising edge.
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      cycle    = cycle + 1;
      core_clk = 1'b1;
      ctl_clk  = ~ctl_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n  = 1'b0;
  logic         ctl_rst_n   = 1'b0;
  logic [63:0]  req_data    = '0;
  logic [3:0]   req_valid   = '0;
  wire          req_ready;
  wire  [127:0] grant_data;
  wire  [31:0]  grant_valid;
  wire          grant_start;
  wire  [6:0]   grant_slot;
  wire  [127:0] map_data;
  wire  [31:0]  map_valid;
  wire          map_start;
  wire  [6:0]   map_slot;
  logic [11:0]  axi_awaddr  = '0;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  wire  [1:0]   axi_bresp;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b1;
  logic [11:0]  axi_araddr  = '0;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b1;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  wire  [15:0]  scan_out;
  logic         mbist_mode  = 1'b0;
  logic         mbist_start = 1'b0;
  wire          mbist_done;
  wire          mbist_fail;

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
    .req_data    (req_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .grant_data  (grant_data),
    .grant_valid (grant_valid),
    .grant_start (grant_start),
    .grant_slot  (grant_slot),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_start   (map_start),
    .map_slot    (map_slot),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // Outputs are sampled at every falling core_clk edge, half a cycle after
  // they change, and the handshakes below read these samples.
  logic        seen_req_ready;
  logic        seen_write_ready;
  logic        seen_bvalid;
  logic        seen_arready;
  logic        seen_rvalid;
  logic        seen_mbist_done;
  logic [31:0] seen_rdata;

  bit          checking;
  bit          map_running;
  bit          grant_running;
  int          errors;
  string       first_error;
  longint      map_entries;
  longint      grant_entries;
  longint      map_bursts;
  longint      grant_bursts;
  longint      reads_checked;
  longint      writes_checked;

  function automatic void fail(input string message);
    if (errors == 0)
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    errors++;
    if (errors <= 20)
      $display("xprop: cycle %0d: %s", cycle, message);
  endfunction

  function automatic void known(input string name, input logic [127:0] value, input int width = 1);
    int unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      unknown += $isunknown(value[bit_index]);
    if (unknown != 0)
      fail($sformatf("%s has %0d unknown bits of %0d", name, unknown, width));
  endfunction

  always @(negedge core_clk) begin
    seen_req_ready   = req_ready;
    seen_write_ready = axi_awready & axi_wready;
    seen_bvalid      = axi_bvalid;
    seen_arready     = axi_arready;
    seen_rvalid      = axi_rvalid;
    seen_mbist_done  = mbist_done;
    seen_rdata       = axi_rdata;

    if (checking) begin
      known("req_ready", req_ready);
      known("grant_valid", grant_valid, 32);
      known("grant_start", grant_start);
      known("map_valid", map_valid, 32);
      known("map_start", map_start);
      known("axi_awready", axi_awready);
      known("axi_wready", axi_wready);
      known("axi_bvalid", axi_bvalid);
      known("axi_arready", axi_arready);
      known("axi_rvalid", axi_rvalid);
      known("mbist_done", mbist_done);
      known("mbist_fail", mbist_fail);

      // slot numbers once the bursts run
      if (map_start === 1'b1) begin
        map_running = 1'b1;
        map_bursts++;
      end
      if (grant_start === 1'b1) begin
        grant_running = 1'b1;
        grant_bursts++;
      end
      if (map_running)
        known("map_slot", map_slot, 7);
      if (grant_running)
        known("grant_slot", grant_slot, 7);

      // data under a valid bit
      for (int field = 0; field < 32; field++) begin
        if (map_valid[field] === 1'b1) begin
          map_entries++;
          known($sformatf("map_data[%0d +: 4]", 4 * field), map_data[4 * field +: 4], 4);
        end
        if (grant_valid[field] === 1'b1) begin
          grant_entries++;
          known($sformatf("grant_data[%0d +: 4]", 4 * field), grant_data[4 * field +: 4], 4);
        end
      end
      if (axi_rvalid === 1'b1) begin
        known("axi_rdata", axi_rdata, 32);
        known("axi_rresp", axi_rresp, 2);
      end
      if (axi_bvalid === 1'b1)
        known("axi_bresp", axi_bresp, 2);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ctl_edge();
    @(posedge ctl_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_for(input string what, ref logic seen, input int limit);
    int waited = 0;
    while (seen !== 1'b1) begin
      ctl_edge();
      if (++waited > limit) begin
        fail($sformatf("no %s within %0d ctl_clk cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    ctl_edge();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    ctl_edge();
    wait_for("awready and wready", seen_write_ready, 64);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    wait_for("write response", seen_bvalid, 64);
    writes_checked++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    ctl_edge();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    ctl_edge();
    wait_for("arready", seen_arready, 64);
    axi_arvalid = 1'b0;
    wait_for("read response", seen_rvalid, 64);
    data = seen_rdata;
    reads_checked++;
  endtask

  // Reserve requests for pairs and slots spread over the frame, so that many
  // map bursts of the next frame carry paths.
  task automatic send_requests(input int beats, input logic release_op);
    int unsigned state = 32'h1234_5678;
    for (int beat = 0; beat < beats; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        state = state * 1103515245 + 12345;
        req_data[16 * lane +: 16] = {release_op, state[30:27], state[26:23], state[22:16]};
      end
      req_valid = 4'hF;
      core_edges(1);
      for (int waited = 0; seen_req_ready !== 1'b1; waited++) begin
        if (waited == 1000) begin
          fail("req_ready stayed low for 1000 cycles");
          req_valid = '0;
          return;
        end
        core_edges(1);
      end
    end
    req_valid = '0;
  endtask

  int unsigned cycles;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 6000;

    // both resets held from an unknown start
    core_edges(RESET_CYCLES);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    checking   = 1'b1;

    // initialization sweep of 256 cycles
    wait_for("req_ready after the sweep", seen_req_ready, 400);
    $display("xprop: req_ready rose at cycle %0d", cycle);

    axi_read(12'h000, value);
    if (value !== 32'h4D530001)
      fail($sformatf("ID reads %h", value));
    axi_write(12'h010, 32'd2);
    axi_read(12'h008, value);
    axi_read(12'hFFC, value);

    send_requests(48, 1'b0);
    axi_write(12'h018, 32'h12);
    axi_read(12'h020, value);
    send_requests(8, 1'b1);

    // BIST, then the sweep that follows it
    core_edges(40);
    mbist_mode = 1'b1;
    core_edges(8);
    mbist_start = 1'b1;
    core_edges(8);
    mbist_start = 1'b0;
    while (cycle < cycles && seen_mbist_done !== 1'b1)
      core_edges(1);
    if (seen_mbist_done !== 1'b1) begin
      fail("no mbist_done before the last cycle");
    end else begin
      $display("xprop: mbist_done rose at cycle %0d", cycle);
      core_edges(8);
      mbist_mode = 1'b0;
      wait_for("req_ready after the BIST", seen_req_ready, 400);
      send_requests(4, 1'b0);
    end

    while (cycle < cycles)
      core_edges(1);

    // the monitor must have seen every kind of output it checks
    if (map_bursts == 0 || grant_bursts == 0)
      fail("no map or grant burst ran");
    if (map_entries == 0 || grant_entries == 0)
      fail("no valid map or grant entry was shown");
    if (reads_checked == 0 || writes_checked == 0)
      fail("no AXI read or write completed");

    if (errors == 0)
      $display("xprop: PASS %0d cycles, %0d map and %0d grant bursts, %0d map and %0d grant entries known",
               cycle, map_bursts, grant_bursts, map_entries, grant_entries);
    else
      $display("xprop: FAIL %0d errors in %0d cycles, the first at %s", errors, cycle, first_error);
    if (errors != 0)
      $error("xprop: unknown values");
    $finish;
  end

endmodule
