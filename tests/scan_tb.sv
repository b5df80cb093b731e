// ----------------------------------------------------------------------------
// scan_tb.sv
// Scan shift bench of the netlist with chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS      = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  MARGIN      = 32;
  localparam int  HISTORY     = 1 << 14;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // The functional clocks stay low so that only scan_clk reaches the flops.
  monetite_sch dut (
    .core_clk    (1'b0),
    .ctl_clk     (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .ctl_rst_n   (1'b1),
    .req_data    (64'd0),
    .req_valid   (4'd0),
    .req_ready   (),
    .grant_data  (),
    .grant_valid (),
    .grant_start (),
    .grant_slot  (),
    .map_data    (),
    .map_valid   (),
    .map_start   (),
    .map_slot    (),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_mode  (1'b0),
    .mbist_start (1'b0),
    .mbist_done  (),
    .mbist_fail  ()
  );

  // ==========================================================================
  // Shift and record
  // ==========================================================================

  // Bit n of a chain's history is the scan_in value shifted at edge n, and
  // scan_out after edge n shows bit n - length + 1, inverted by the parity.
  logic [CHAINS-1:0] shifted  [HISTORY];
  logic [CHAINS-1:0] observed [HISTORY];
  int                edges = 0;

  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
    shifted[edges]  = bits;
    observed[edges] = scan_out;
    edges++;
  endtask

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("scan: %s", message);
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // a different 16-bit LFSR sequence for each chain
  logic [15:0] lfsr [CHAINS];

  function automatic logic [CHAINS-1:0] random_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = lfsr[chain][0];
      lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
    end
    return bits;
  endfunction

  // 0011 repeated, a quarter turn further on each chain
  function automatic logic [CHAINS-1:0] stepped_bits(input int step);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++)
      bits[chain] = ((step + chain) >> 1) & 1;
    return bits;
  endfunction

  // every edge of a pattern is compared with the history it shifted out
  function automatic void compare(input string pattern, input int first, input int last,
                                  input int length [CHAINS], input logic parity [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      if (length[chain] == 0)
        continue;
      for (int edge_index = first; edge_index < last; edge_index++) begin
        logic expected;
        expected = shifted[edge_index - length[chain] + 1][chain] ^ parity[chain];
        if (observed[edge_index][chain] !== expected) begin
          if (wrong == 0)
            fail($sformatf("chain %0d: %s pattern, scan_out %b at edge %0d where %b was due",
                           chain, pattern, observed[edge_index][chain], edge_index, expected));
          wrong++;
        end
      end
      if (wrong > 1)
        fail($sformatf("chain %0d: %s pattern, %0d edges wrong in all", chain, pattern, wrong));
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int   max_length;
  int   scan_flops;
  int   flush;
  int   length [CHAINS];
  logic parity [CHAINS];
  int   total;
  int   shortest;
  int   longest;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
      $display("scan: FAIL +scan_flops must give the scan flops of the netlist");
      $fatal(1);
    end

    // Chains are balanced within 10%, so a quarter over the mean is ample.
    max_length = (scan_flops * 5 + 4 * CHAINS - 1) / (4 * CHAINS);
    flush      = max_length + MARGIN;
    if (4 * flush > HISTORY) begin
      $display("scan: FAIL chains of %0d flops exceed the history", max_length);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));

    // After a flush of zeros each output shows its chain's parity.
    repeat (flush)
      shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      parity[chain] = observed[edges - 1][chain];
      if ($isunknown(parity[chain])) begin
        fail($sformatf("chain %0d: scan_out is %b after %0d zeros", chain, parity[chain], flush));
        length[chain] = 0;
      end
    end

    // During a flush of ones the first change gives the chain length.
    for (int step = 0; step < flush; step++)
      shift('1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      if ($isunknown(parity[chain]))
        continue;
      for (int step = 0; step < flush; step++) begin
        if (observed[flush + step][chain] !== parity[chain]) begin
          length[chain] = step + 1;
          break;
        end
      end
      if (length[chain] == 0)
        fail($sformatf("chain %0d: scan_out stays %b through %0d ones", chain, parity[chain], flush));
    end

    // Two patterns, each long enough to pass through the longest chain.
    for (int step = 0; step < flush; step++)
      shift(random_bits());
    compare("ones", flush, 2 * flush, length, parity);
    compare("random", 2 * flush, 3 * flush, length, parity);
    for (int step = 0; step < flush; step++)
      shift(stepped_bits(step));
    compare("stepped", 3 * flush, 4 * flush, length, parity);

    // lengths against the scan flops of the netlist
    total    = 0;
    shortest = flush;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  length %4d  inverting %b", chain, length[chain], parity[chain]);
      total += length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (total != scan_flops)
      fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));

    if (errors == 0) begin
      $display("scan: PASS %0d chains of %0d to %0d flops, %0d in all, %0d shifts", CHAINS, shortest, longest, total, edges);
    end else begin
      $display("scan: FAIL %0d errors, chains of %0d to %0d flops, %0d in all", errors, shortest, longest, total);
      $error("scan: chains broken");
    end
    $finish;
  end

endmodule
