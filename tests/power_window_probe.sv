// ----------------------------------------------------------------------------
// power_window_probe.sv
// Rebuild window and SRAM enable duty of the workload
// ----------------------------------------------------------------------------

// Bound into the testbench by make power-window only. The rebuild is the
// request stream that starts once a CM is disabled. It opens at the edge that
// accepts its first beat and closes at the edge that completes its last
// operation, and the enables of every SRAM port are counted at the edges in
// between.
module power_window_probe;

  localparam int PORTS = 21;

  longint edge_count;
  longint first_edge;
  longint last_edge;
  realtime first_time;
  realtime last_time;
  logic    rebuild_open;
  logic    stream_seen;
  logic [31:0] completed_before;
  logic [PORTS-1:0] enables;
  longint  enabled_edges [PORTS];
  longint  window_edges  [PORTS];
  longint  window_counts [PORTS];
  string   names [PORTS];

  // port enables after the BIST selection
  assign enables[0]  = monetite_sch_tb.dut.u_demand_ram.ram_ce;
  assign enables[1]  = monetite_sch_tb.dut.g_ingress[0].u_ram.ram_ren;
  assign enables[2]  = monetite_sch_tb.dut.g_ingress[0].u_ram.ram_wen;
  assign enables[3]  = monetite_sch_tb.dut.g_ingress[1].u_ram.ram_ren;
  assign enables[4]  = monetite_sch_tb.dut.g_ingress[1].u_ram.ram_wen;
  assign enables[5]  = monetite_sch_tb.dut.g_ingress[2].u_ram.ram_ren;
  assign enables[6]  = monetite_sch_tb.dut.g_ingress[2].u_ram.ram_wen;
  assign enables[7]  = monetite_sch_tb.dut.g_ingress[3].u_ram.ram_ren;
  assign enables[8]  = monetite_sch_tb.dut.g_ingress[3].u_ram.ram_wen;
  assign enables[9]  = monetite_sch_tb.dut.g_egress[0].u_ram.ram_ren;
  assign enables[10] = monetite_sch_tb.dut.g_egress[0].u_ram.ram_wen;
  assign enables[11] = monetite_sch_tb.dut.g_egress[1].u_ram.ram_ren;
  assign enables[12] = monetite_sch_tb.dut.g_egress[1].u_ram.ram_wen;
  assign enables[13] = monetite_sch_tb.dut.g_egress[2].u_ram.ram_ren;
  assign enables[14] = monetite_sch_tb.dut.g_egress[2].u_ram.ram_wen;
  assign enables[15] = monetite_sch_tb.dut.g_egress[3].u_ram.ram_ren;
  assign enables[16] = monetite_sch_tb.dut.g_egress[3].u_ram.ram_wen;
  assign enables[17] = monetite_sch_tb.dut.g_map[0].u_ram.ram_ce;
  assign enables[18] = monetite_sch_tb.dut.g_map[1].u_ram.ram_ce;
  assign enables[19] = monetite_sch_tb.dut.g_map[2].u_ram.ram_ce;
  assign enables[20] = monetite_sch_tb.dut.g_map[3].u_ram.ram_ce;

  initial begin
    names = '{"demand", "ingress0.read", "ingress0.write", "ingress1.read", "ingress1.write",
              "ingress2.read", "ingress2.write", "ingress3.read", "ingress3.write",
              "egress0.read", "egress0.write", "egress1.read", "egress1.write",
              "egress2.read", "egress2.write", "egress3.read", "egress3.write",
              "map0", "map1", "map2", "map3"};
    edge_count   = 0;
    first_edge   = -1;
    last_edge    = -1;
    rebuild_open = 1'b0;
    stream_seen  = 1'b0;
    foreach (enabled_edges[port]) begin
      enabled_edges[port] = 0;
      window_edges[port]  = 0;
      window_counts[port] = 0;
    end
  end

  // Enables are sampled just before each rising edge, as the gates latch them.
  always @(posedge monetite_sch_tb.core_clk) begin
    edge_count++;
    for (int port = 0; port < PORTS; port++)
      if (enables[port] === 1'b1) begin
        enabled_edges[port]++;
        if (rebuild_open)
          window_edges[port]++;
      end

    // first beat of the rebuild stream
    if (first_edge < 0 && monetite_sch_tb.dut.cm_disable != '0 && monetite_sch_tb.stream_busy
        && monetite_sch_tb.req_ready && monetite_sch_tb.req_valid != '0) begin
      first_edge       = edge_count;
      first_time       = $realtime;
      rebuild_open     = 1'b1;
      stream_seen      = 1'b1;
      completed_before = monetite_sch_tb.dut.u_csr.completed_count;
    end

    // last completion after the stream
    if (rebuild_open && monetite_sch_tb.dut.u_csr.completed_count != completed_before) begin
      completed_before = monetite_sch_tb.dut.u_csr.completed_count;
      last_edge        = edge_count;
      last_time        = $realtime;
      window_counts    = window_edges;
    end
    if (rebuild_open && !monetite_sch_tb.stream_busy && last_edge > 0 && edge_count > last_edge + 64)
      rebuild_open = 1'b0;
  end

  final begin
    if (!stream_seen || last_edge < 0) begin
      $display("WINDOW FAIL no rebuild stream seen");
    end else begin
      $display("WINDOW from_ns %.3f to_ns %.3f edges %0d to %0d (%0d edges)",
               first_time, last_time, first_edge, last_edge, last_edge - first_edge);
      for (int port = 0; port < PORTS; port++)
        $display("DUTY %-15s window %0d of %0d  run %0d of %0d", names[port],
                 window_counts[port], last_edge - first_edge, enabled_edges[port], edge_count);
    end
  end

endmodule

bind monetite_sch_tb power_window_probe u_power_window_probe ();
