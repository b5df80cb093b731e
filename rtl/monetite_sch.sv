// ----------------------------------------------------------------------------
// monetite_sch.sv
// Clos fabric path scheduler, top level
// ----------------------------------------------------------------------------

module monetite_sch #(
  parameter int QUEUE_DEPTH = 6
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,

  // request bus
  input  logic [63:0]  req_data,
  input  logic [3:0]   req_valid,
  output logic         req_ready,

  // grant bus
  output logic [127:0] grant_data,
  output logic [31:0]  grant_valid,
  output logic         grant_start,
  output logic [6:0]   grant_slot,

  // map bus
  output logic [127:0] map_data,
  output logic [31:0]  map_valid,
  output logic         map_start,
  output logic [6:0]   map_slot,

  // AXI4-Lite slave
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  logic core_clock;
  logic control_clock;
  logic core_rst;
  logic core_rst_early;
  logic ctl_rst;
  logic ctl_rst_early;

  cell_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  cell_clock_mux u_ctl_clock_mux (
    .clk_func (ctl_clk),
    .clk_scan (scan_clk),
    .select   (test_mode),
    .clk_out  (control_clock)
  );

  // The AXI slave samples the core's early reset on ctl_clk and may take a
  // transfer up to two core edges after it rises. Three edges of delay let
  // that transfer act on the core before its registers are reset.
  sync_reset #(
    .DELAY (3)
  ) u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  sync_reset u_ctl_reset (
    .clk       (control_clock),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_early (ctl_rst_early),
    .rst       (ctl_rst)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------------------
  // Time base
  // ----------------------------------------------------------------------------

  logic        bist_active;
  logic        running;
  logic [2:0]  phase;
  logic [6:0]  slot;
  logic [15:0] frame;
  logic        frame_tick;
  logic        sweep_active;
  logic [7:0]  sweep_addr;

  sch_timebase u_timebase (
    .clk          (core_clock),
    .rst          (core_rst),
    .bist_active  (bist_active),
    .running      (running),
    .phase        (phase),
    .slot         (slot),
    .frame        (frame),
    .frame_tick   (frame_tick),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr)
  );

  // operations read at even edges and write at odd edges
  logic odd_cycle;
  logic even_cycle;

  assign odd_cycle  = running & phase[0];
  assign even_cycle = running & ~phase[0];

  // ----------------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------------

  logic [12:0]       bist_result;
  logic              bist_dem_ce;
  logic              bist_dem_we;
  logic [7:0]        bist_dem_addr;
  logic [33:0]       bist_dem_wdata;
  logic              bist_occ_ren;
  logic [6:0]        bist_occ_raddr;
  logic              bist_occ_wen;
  logic [6:0]        bist_occ_waddr;
  logic [63:0]       bist_occ_wdata;
  logic [63:0]       bist_occ_wmask;
  logic              bist_map_ce;
  logic              bist_map_we;
  logic [7:0]        bist_map_addr;
  logic [127:0]      bist_map_wdata;
  logic [33:0]       dem_rdata;
  logic              bist_done;
  logic              bist_fail;
  logic              bist_session_done;
  logic [3:0][63:0]  ingress_rdata;
  logic [3:0][63:0]  egress_rdata;
  logic [3:0][127:0] map_rdata;

  sch_mbist u_mbist (
    .clk            (core_clock),
    .rst            (core_rst),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .bist_active    (bist_active),
    .mbist_done     (bist_done),
    .mbist_fail     (bist_fail),
    .session_done   (bist_session_done),
    .bist_result    (bist_result),
    .bist_dem_ce    (bist_dem_ce),
    .bist_dem_we    (bist_dem_we),
    .bist_dem_addr  (bist_dem_addr),
    .bist_dem_wdata (bist_dem_wdata),
    .dem_rdata      (dem_rdata),
    .bist_occ_ren   (bist_occ_ren),
    .bist_occ_raddr (bist_occ_raddr),
    .bist_occ_wen   (bist_occ_wen),
    .bist_occ_waddr (bist_occ_waddr),
    .bist_occ_wdata (bist_occ_wdata),
    .bist_occ_wmask (bist_occ_wmask),
    .occ_rdata      ({egress_rdata, ingress_rdata}),
    .bist_map_ce    (bist_map_ce),
    .bist_map_we    (bist_map_we),
    .bist_map_addr  (bist_map_addr),
    .bist_map_wdata (bist_map_wdata),
    .map_rdata      (map_rdata)
  );

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  logic [15:0] cm_disable;
  logic [3:0]  retry_limit;
  logic        demand_req;
  logic [7:0]  demand_addr;
  logic        demand_done;
  logic [33:0] demand_word;
  logic        ev_placed;
  logic        ev_released;
  logic        ev_moved;
  logic        ev_retried;
  logic        ev_refused;
  logic        ev_release_error;
  logic        ev_cancelled;
  logic        ev_parity_error;
  logic        lat_valid;
  logic [7:0]  lat_cycles;
  logic [3:0]  retry_count;

  sch_csr u_csr (
    .ctl_clk          (control_clock),
    .ctl_rst          (ctl_rst),
    .ctl_rst_early    (ctl_rst_early),
    .clk              (core_clock),
    .rst              (core_rst),
    .rst_early        (core_rst_early),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .cm_disable       (cm_disable),
    .retry_limit      (retry_limit),
    .demand_req       (demand_req),
    .demand_addr      (demand_addr),
    .demand_done      (demand_done),
    .demand_word      (demand_word),
    .ev_placed        (ev_placed),
    .ev_released      (ev_released),
    .ev_moved         (ev_moved),
    .ev_retried       (ev_retried),
    .ev_refused       (ev_refused),
    .ev_release_error (ev_release_error),
    .ev_cancelled     (ev_cancelled),
    .ev_parity_error  (ev_parity_error),
    .lat_valid        (lat_valid),
    .lat_cycles       (lat_cycles),
    .running          (running),
    .retry_count      (retry_count),
    .frame            (frame),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_result      (bist_result)
  );

  // the pins show only this session's run
  assign mbist_done = bist_session_done & bist_active;
  assign mbist_fail = bist_fail & bist_session_done & bist_active;

  // ----------------------------------------------------------------------------
  // Intake and issue
  // ----------------------------------------------------------------------------

  logic        intake_ready;
  logic [3:0]  bank_full;
  logic        issue_valid;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_ingress;
  logic [3:0]  issue_egress;
  logic [6:0]  issue_slot;
  logic [1:0]  issue_bank;
  logic        issue_retry;
  logic [2:0]  issue_entry;
  logic [8:0]  issue_stamp;
  logic        issue_late;
  logic        issue_kill;
  logic        kill_next;
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [3:0]  op_ingress;
  logic [3:0]  op_egress;
  logic [6:0]  op_slot;
  logic [1:0]  op_bank;
  logic        op_retry;
  logic [2:0]  op_entry;
  logic [8:0]  op_stamp;
  logic        op_late;
  logic        op_kill;
  logic [15:0] op_egress_odd;
  logic        path_placed;
  logic        path_moved;
  logic        path_freed;
  logic        reserve_failed;
  logic        release_unmatched;
  logic        retry_enter;
  logic        retry_refuse;
  logic        retry_cancel;

  // ready falls with the second reset stage, one edge before the queues clear
  assign req_ready = intake_ready & ~core_rst_early & ~core_rst & running & ~bist_active;

  sch_intake #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_intake (
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .bist_active       (bist_active),
    .odd_cycle         (odd_cycle),
    .even_cycle        (even_cycle),
    .frame_tick        (frame_tick),
    .req_data          (req_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .intake_ready      (intake_ready),
    .retry_limit       (retry_limit),
    .demand_req        (demand_req),
    .demand_addr       (demand_addr),
    .demand_done       (demand_done),
    .retry_count       (retry_count),
    .bank_full         (bank_full),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_ingress     (issue_ingress),
    .issue_egress      (issue_egress),
    .issue_slot        (issue_slot),
    .issue_bank        (issue_bank),
    .issue_retry       (issue_retry),
    .issue_entry       (issue_entry),
    .issue_stamp       (issue_stamp),
    .issue_late        (issue_late),
    .issue_kill        (issue_kill),
    .kill_next         (kill_next),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_ingress        (op_ingress),
    .op_egress         (op_egress),
    .op_slot           (op_slot),
    .op_retry          (op_retry),
    .op_entry          (op_entry),
    .op_stamp          (op_stamp),
    .op_late           (op_late),
    .op_kill           (op_kill),
    .path_placed       (path_placed),
    .reserve_failed    (reserve_failed),
    .release_unmatched (release_unmatched),
    .retry_enter       (retry_enter),
    .retry_refuse      (retry_refuse),
    .retry_cancel      (retry_cancel),
    .ev_retried        (ev_retried),
    .ev_refused        (ev_refused),
    .ev_cancelled      (ev_cancelled),
    .ev_release_error  (ev_release_error),
    .lat_valid         (lat_valid),
    .lat_cycles        (lat_cycles)
  );

  // ----------------------------------------------------------------------------
  // Selection and rearrangement
  // ----------------------------------------------------------------------------

  logic [255:0]      ingress_busy;
  logic [15:0]       egress_busy;
  logic [127:0]      map_word;
  logic [15:0]       pointer_mask;
  logic              direct_found;
  logic [3:0]        direct_cm;
  logic [15:0]       move_ready;
  logic [15:0][15:0] move_target;
  logic              release_found;
  logic [3:0]        release_cm;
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

  sch_select u_select (
    .clk           (core_clock),
    .rst           (core_rst),
    .bist_active   (bist_active),
    .odd_cycle     (odd_cycle),
    .even_cycle    (even_cycle),
    .issue_valid   (issue_valid),
    .issue_kind    (issue_kind),
    .issue_ingress (issue_ingress),
    .issue_egress  (issue_egress),
    .issue_slot    (issue_slot),
    .issue_bank    (issue_bank),
    .issue_retry   (issue_retry),
    .issue_entry   (issue_entry),
    .issue_stamp   (issue_stamp),
    .issue_late    (issue_late),
    .issue_kill    (issue_kill),
    .kill_next     (kill_next),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_ingress    (op_ingress),
    .op_egress     (op_egress),
    .op_slot       (op_slot),
    .op_bank       (op_bank),
    .op_retry      (op_retry),
    .op_entry      (op_entry),
    .op_stamp      (op_stamp),
    .op_late       (op_late),
    .op_kill       (op_kill),
    .op_egress_odd (op_egress_odd),
    .ingress_busy  (ingress_busy),
    .egress_busy   (egress_busy),
    .map_word      (map_word),
    .cm_disable    (cm_disable),
    .path_placed   (path_placed),
    .pointer_mask  (pointer_mask),
    .direct_found  (direct_found),
    .direct_cm     (direct_cm),
    .move_ready    (move_ready),
    .move_target   (move_target),
    .release_found (release_found),
    .release_cm    (release_cm)
  );

  sch_rearrange u_rearrange (
    .clk               (core_clock),
    .rst               (core_rst),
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

  // ----------------------------------------------------------------------------
  // Memory units
  // ----------------------------------------------------------------------------

  logic              bc_read;
  logic [6:0]        bc_slot;
  logic [1:0]        bc_pair;
  logic [127:0]      bc_map0;
  logic [127:0]      bc_map1;
  logic [63:0]       bc_egress;
  logic [3:0]        ingress_ren;
  logic [3:0][6:0]   ingress_raddr;
  logic [3:0]        ingress_wen;
  logic [3:0][6:0]   ingress_waddr;
  logic [3:0][63:0]  ingress_wdata;
  logic [3:0][63:0]  ingress_wmask;
  logic [3:0]        egress_ren;
  logic [3:0][6:0]   egress_raddr;
  logic [3:0]        egress_wen;
  logic [3:0][6:0]   egress_waddr;
  logic [3:0][63:0]  egress_wdata;
  logic [3:0][63:0]  egress_wmask;
  logic [3:0]        map_ce;
  logic [3:0]        map_we;
  logic [3:0][7:0]   map_addr;
  logic [3:0][127:0] map_wdata;
  logic              dem_ce;
  logic              dem_we;
  logic [7:0]        dem_addr;
  logic [33:0]       dem_wdata;

  sch_occupancy u_occupancy (
    .clk               (core_clock),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .odd_cycle         (odd_cycle),
    .even_cycle        (even_cycle),
    .sweep_active      (sweep_active),
    .sweep_addr        (sweep_addr[6:0]),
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
    .ingress_busy      (ingress_busy),
    .egress_busy       (egress_busy),
    .bc_read           (bc_read),
    .bc_slot           (bc_slot),
    .bc_pair           (bc_pair),
    .bc_egress         (bc_egress),
    .ingress_ren       (ingress_ren),
    .ingress_raddr     (ingress_raddr),
    .ingress_rdata     (ingress_rdata),
    .ingress_wen       (ingress_wen),
    .ingress_waddr     (ingress_waddr),
    .ingress_wdata     (ingress_wdata),
    .ingress_wmask     (ingress_wmask),
    .egress_ren        (egress_ren),
    .egress_raddr      (egress_raddr),
    .egress_rdata      (egress_rdata),
    .egress_wen        (egress_wen),
    .egress_waddr      (egress_waddr),
    .egress_wdata      (egress_wdata),
    .egress_wmask      (egress_wmask)
  );

  sch_mapstore u_mapstore (
    .clk         (core_clock),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .bist_active (bist_active),
    .odd_cycle   (odd_cycle),
    .even_cycle  (even_cycle),
    .issue_valid (issue_valid),
    .issue_kind  (issue_kind),
    .issue_upper (issue_egress[3]),
    .issue_slot  (issue_slot),
    .issue_bank  (issue_bank),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_kill     (op_kill),
    .op_upper    (op_egress[3]),
    .op_slot     (op_slot),
    .op_bank     (op_bank),
    .write_map   (write_map),
    .map_update  (map_update),
    .map_word    (map_word),
    .bank_full   (bank_full),
    .bc_read     (bc_read),
    .bc_slot     (bc_slot),
    .bc_pair     (bc_pair),
    .bc_map0     (bc_map0),
    .bc_map1     (bc_map1),
    .map_ce      (map_ce),
    .map_we      (map_we),
    .map_addr    (map_addr),
    .map_wdata   (map_wdata),
    .map_rdata   (map_rdata)
  );

  sch_demand u_demand (
    .clk             (core_clock),
    .rst             (core_rst),
    .odd_cycle       (odd_cycle),
    .even_cycle      (even_cycle),
    .sweep_active    (sweep_active),
    .sweep_addr      (sweep_addr),
    .issue_valid     (issue_valid),
    .issue_ingress   (issue_ingress),
    .issue_egress    (issue_egress),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_kill         (op_kill),
    .op_ingress      (op_ingress),
    .op_egress       (op_egress),
    .op_retry        (op_retry),
    .path_placed     (path_placed),
    .path_moved      (path_moved),
    .path_freed      (path_freed),
    .retry_enter     (retry_enter),
    .retry_refuse    (retry_refuse),
    .retry_cancel    (retry_cancel),
    .dem_ce          (dem_ce),
    .dem_we          (dem_we),
    .dem_addr        (dem_addr),
    .dem_wdata       (dem_wdata),
    .dem_rdata       (dem_rdata),
    .demand_word     (demand_word),
    .ev_parity_error (ev_parity_error)
  );

  // ----------------------------------------------------------------------------
  // Broadcaster
  // ----------------------------------------------------------------------------

  sch_broadcast u_broadcast (
    .clk         (core_clock),
    .rst         (core_rst),
    .running     (running),
    .phase       (phase),
    .slot        (slot),
    .cm_disable  (cm_disable),
    .bc_read     (bc_read),
    .bc_slot     (bc_slot),
    .bc_pair     (bc_pair),
    .bc_map0     (bc_map0),
    .bc_map1     (bc_map1),
    .bc_egress   (bc_egress),
    .grant_data  (grant_data),
    .grant_valid (grant_valid),
    .grant_start (grant_start),
    .grant_slot  (grant_slot),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_start   (map_start),
    .map_slot    (map_slot),
    .scan_en     (scan_en)
  );

  // ----------------------------------------------------------------------------
  // Memories
  // ----------------------------------------------------------------------------

  mem_demand u_demand_ram (
    .clk         (core_clock),
    .bist_active (bist_active),
    .ce          (dem_ce),
    .we          (dem_we),
    .addr        (dem_addr),
    .wdata       (dem_wdata),
    .rdata       (dem_rdata),
    .bist_ce     (bist_dem_ce),
    .bist_we     (bist_dem_we),
    .bist_addr   (bist_dem_addr),
    .bist_wdata  (bist_dem_wdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_ingress
    mem_occupancy u_ram (
      .clk         (core_clock),
      .test_enable (scan_en),
      .bist_active (bist_active),
      .ren         (ingress_ren[b]),
      .raddr       (ingress_raddr[b]),
      .rdata       (ingress_rdata[b]),
      .wen         (ingress_wen[b]),
      .waddr       (ingress_waddr[b]),
      .wdata       (ingress_wdata[b]),
      .wmask       (ingress_wmask[b]),
      .bist_ren    (bist_occ_ren),
      .bist_raddr  (bist_occ_raddr),
      .bist_wen    (bist_occ_wen),
      .bist_waddr  (bist_occ_waddr),
      .bist_wdata  (bist_occ_wdata),
      .bist_wmask  (bist_occ_wmask)
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_egress
    mem_occupancy u_ram (
      .clk         (core_clock),
      .test_enable (scan_en),
      .bist_active (bist_active),
      .ren         (egress_ren[b]),
      .raddr       (egress_raddr[b]),
      .rdata       (egress_rdata[b]),
      .wen         (egress_wen[b]),
      .waddr       (egress_waddr[b]),
      .wdata       (egress_wdata[b]),
      .wmask       (egress_wmask[b]),
      .bist_ren    (bist_occ_ren),
      .bist_raddr  (bist_occ_raddr),
      .bist_wen    (bist_occ_wen),
      .bist_waddr  (bist_occ_waddr),
      .bist_wdata  (bist_occ_wdata),
      .bist_wmask  (bist_occ_wmask)
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_map
    mem_map u_ram (
      .clk         (core_clock),
      .test_enable (scan_en),
      .bist_active (bist_active),
      .ce          (map_ce[b]),
      .we          (map_we[b]),
      .addr        (map_addr[b]),
      .wdata       (map_wdata[b]),
      .rdata       (map_rdata[b]),
      .bist_ce     (bist_map_ce),
      .bist_we     (bist_map_we),
      .bist_addr   (bist_map_addr),
      .bist_wdata  (bist_map_wdata)
    );
  end

endmodule
