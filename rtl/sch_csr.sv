// ----------------------------------------------------------------------------
// sch_csr.sv
// AXI4-Lite register slave, registers and event counters
// ----------------------------------------------------------------------------

module sch_csr (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_rst_early,
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // AXI4-Lite slave
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // control
  output logic [15:0] cm_disable,
  output logic [3:0]  retry_limit,
  output logic        demand_req,
  output logic [7:0]  demand_addr,
  input  logic        demand_done,
  input  logic [33:0] demand_word,

  // events
  input  logic        ev_placed,
  input  logic        ev_released,
  input  logic        ev_moved,
  input  logic        ev_retried,
  input  logic        ev_refused,
  input  logic        ev_release_error,
  input  logic        ev_cancelled,
  input  logic        ev_parity_error,
  input  logic        lat_valid,
  input  logic [7:0]  lat_cycles,

  // status
  input  logic        running,
  input  logic [3:0]  retry_count,
  input  logic [15:0] frame,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [12:0] bist_result
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CONTROL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_CM_DISABLE     = 12'h00C;
  localparam logic [11:0] ADDR_RETRY_LIMIT    = 12'h010;
  localparam logic [11:0] ADDR_LATENCY        = 12'h014;
  localparam logic [11:0] ADDR_DEMAND_ADDR    = 12'h018;
  localparam logic [11:0] ADDR_DEMAND_COUNT   = 12'h01C;
  localparam logic [11:0] ADDR_DEMAND_STATUS  = 12'h020;
  localparam logic [11:0] ADDR_BIST_RESULT    = 12'h024;
  localparam logic [11:0] ADDR_FRAME          = 12'h028;
  localparam logic [11:0] ADDR_PLACED         = 12'h040;
  localparam logic [11:0] ADDR_RELEASED       = 12'h044;
  localparam logic [11:0] ADDR_MOVED          = 12'h048;
  localparam logic [11:0] ADDR_RETRIED        = 12'h04C;
  localparam logic [11:0] ADDR_REFUSED        = 12'h050;
  localparam logic [11:0] ADDR_RELEASE_ERRORS = 12'h054;
  localparam logic [11:0] ADDR_CANCELLED      = 12'h058;
  localparam logic [11:0] ADDR_PARITY_ERRORS  = 12'h05C;
  localparam logic [11:0] ADDR_COMPLETED      = 12'h060;

  localparam logic [31:0] BLOCK_ID            = 32'h4D53_0001;
  localparam logic [3:0]  RETRY_LIMIT_RESET   = 4'd3;

  // ==========================================================================
  // AXI slave (ctl_clk)
  // ==========================================================================

  logic        core_ready;
  logic        slave_ready;
  logic        address_held;
  logic        data_held;
  logic        take_address;
  logic        take_data;
  logic        take_write;
  logic        take_read;
  logic        request;
  logic        request_write;
  logic        request_read;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;
  logic        write_response;
  logic        read_response;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_data;
  logic        acknowledge;
  logic        core_write_error;
  logic        core_read_error;
  logic [31:0] core_read_data;

  // The core reset flops can change at a core edge between two ctl edges,
  // which leaves no output budget for a ready gated by them directly. They
  // are sampled on ctl_clk instead, so a transfer can still be taken one ctl
  // edge after the early core reset. The core's registers enter reset three
  // core edges after the early reset, once that transfer has acted.
  always_ff @(posedge ctl_clk) begin
    core_ready <= ~rst_early & ~rst;
  end

  assign slave_ready  = ~request & ~write_response & ~read_response & core_ready & ~ctl_rst_early & ~ctl_rst;
  assign axi_awready  = slave_ready & ~address_held;
  assign axi_wready   = slave_ready & ~data_held;
  assign axi_arready  = slave_ready;
  assign take_address = axi_awvalid & axi_awready;
  assign take_data    = axi_wvalid & axi_wready;
  assign take_write   = (take_address | address_held) & (take_data | data_held);
  assign take_read    = axi_arvalid & axi_arready;

  // The address and data handshakes may come at different edges. The first
  // one is held, with its ready low, until the other completes the write.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst || take_write) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held | take_address;
      data_held    <= data_held | take_data;
    end
  end

  // A write and a read taken at one edge go to the core as one request.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      request        <= 1'b0;
      request_write  <= 1'b0;
      request_read   <= 1'b0;
      write_response <= 1'b0;
      read_response  <= 1'b0;
      write_error    <= 1'b0;
      read_error     <= 1'b0;
      read_data      <= '0;
    end else begin
      if (take_write || take_read) begin
        request       <= 1'b1;
        request_write <= take_write;
        request_read  <= take_read;
      end else if (request && acknowledge) begin
        request        <= 1'b0;
        write_response <= request_write;
        read_response  <= request_read;
        write_error    <= core_write_error;
        read_error     <= core_read_error;
        read_data      <= core_read_data;
      end
      if (write_response && axi_bready)
        write_response <= 1'b0;
      if (read_response && axi_rready)
        read_response <= 1'b0;
    end
  end

  // request fields
  always_ff @(posedge ctl_clk) begin
    if (take_address) begin
      write_address <= axi_awaddr;
    end
    if (take_data) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (take_read)
      read_address <= axi_araddr;
  end

  assign axi_bvalid  = write_response & ~ctl_rst_early & ~ctl_rst;
  assign axi_bresp   = {write_error, 1'b0};
  assign axi_rvalid  = read_response & ~ctl_rst_early & ~ctl_rst;
  assign axi_rresp   = {read_error, 1'b0};
  assign axi_rdata   = read_data;

  // ==========================================================================
  // Request handling (core clock)
  // ==========================================================================

  logic        act;
  logic        act_write;
  logic        write_decoded;
  logic        read_decoded;
  logic [31:0] read_word;

  // The request is a level that spans two core edges. The acknowledge stays
  // set until the slave drops the request, so the core acts at the first edge
  // only.
  assign act       = request & ~acknowledge;
  assign act_write = act & request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge      <= 1'b0;
      core_write_error <= 1'b0;
      core_read_error  <= 1'b0;
      core_read_data   <= '0;
    end else if (act) begin
      acknowledge      <= 1'b1;
      core_write_error <= request_write & ~write_decoded;
      core_read_error  <= request_read & ~read_decoded;
      core_read_data   <= request_read ? read_word : '0;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Registers (core clock)
  // ==========================================================================

  logic        write_control;
  logic        write_cm_disable;
  logic        write_retry_limit;
  logic        write_demand_addr;
  logic        clear_counters;
  logic        clear_latency;
  logic [7:0]  latency_last;
  logic [7:0]  latency_max;
  logic [33:0] demand_value;
  logic        demand_complete;

  always_comb begin
    write_decoded     = 1'b1;
    write_control     = 1'b0;
    write_cm_disable  = 1'b0;
    write_retry_limit = 1'b0;
    write_demand_addr = 1'b0;
    case (write_address)
      ADDR_CONTROL:        write_control     = act_write;
      ADDR_CM_DISABLE:     write_cm_disable  = act_write;
      ADDR_RETRY_LIMIT:    write_retry_limit = act_write;
      ADDR_DEMAND_ADDR:    write_demand_addr = act_write;
      ADDR_ID,
      ADDR_STATUS,
      ADDR_LATENCY,
      ADDR_DEMAND_COUNT,
      ADDR_DEMAND_STATUS,
      ADDR_BIST_RESULT,
      ADDR_FRAME,
      ADDR_PLACED,
      ADDR_RELEASED,
      ADDR_MOVED,
      ADDR_RETRIED,
      ADDR_REFUSED,
      ADDR_RELEASE_ERRORS,
      ADDR_CANCELLED,
      ADDR_PARITY_ERRORS,
      ADDR_COMPLETED:      write_decoded     = 1'b1;
      default:             write_decoded     = 1'b0;
    endcase
  end

  assign clear_counters = write_control & write_strobe[0] & write_data[0];
  assign clear_latency  = write_control & write_strobe[0] & write_data[1];

  // steering registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cm_disable  <= '0;
      retry_limit <= RETRY_LIMIT_RESET;
      demand_addr <= '0;
      demand_req  <= 1'b0;
    end else begin
      if (write_cm_disable && write_strobe[0])
        cm_disable[7:0] <= write_data[7:0];
      if (write_cm_disable && write_strobe[1])
        cm_disable[15:8] <= write_data[15:8];
      if (write_retry_limit && write_strobe[0])
        retry_limit <= write_data[3:0];
      if (write_demand_addr && write_strobe[0])
        demand_addr <= write_data[7:0];
      demand_req <= write_demand_addr;
    end
  end

  // The demand word holds needed in 11:0, allocated in 23:12, retries in
  // 27:24, moves in 31:28 and parity in 33:32, so it splits directly into
  // DEMAND_COUNT and DEMAND_STATUS. The intake learns of a new address one
  // edge after it is written, so a read that ends at that edge is dropped
  // here.
  always_ff @(posedge clk) begin
    if (rst) begin
      demand_value    <= '0;
      demand_complete <= 1'b0;
    end else if (write_demand_addr) begin
      demand_complete <= 1'b0;
    end else if (demand_done && !demand_req) begin
      demand_value    <= demand_word;
      demand_complete <= 1'b1;
    end
  end

  // latency
  always_ff @(posedge clk) begin
    if (rst || clear_latency) begin
      latency_last <= '0;
      latency_max  <= '0;
    end else if (lat_valid) begin
      latency_last <= lat_cycles;
      if (lat_cycles > latency_max)
        latency_max <= lat_cycles;
    end
  end

  // ==========================================================================
  // Event counters (core clock)
  // ==========================================================================

  localparam int EVENTS = 8;

  logic [EVENTS-1:0] event_pulse;
  logic [31:0]       event_count [EVENTS];
  logic [1:0]        completed_step;
  logic [31:0]       completed_count;

  assign event_pulse = {ev_parity_error, ev_cancelled, ev_release_error, ev_refused,
                        ev_retried, ev_moved, ev_released, ev_placed};

  always_ff @(posedge clk) begin
    for (int index = 0; index < EVENTS; index++) begin
      if (rst || clear_counters)
        event_count[index] <= '0;
      else if (event_pulse[index])
        event_count[index] <= event_count[index] + 32'd1;
    end
  end

  // completed operations
  assign completed_step = {ev_placed & ev_released, ev_placed ^ ev_released};

  always_ff @(posedge clk) begin
    if (rst || clear_counters)
      completed_count <= '0;
    else
      completed_count <= completed_count + 32'(completed_step);
  end

  // ==========================================================================
  // Read multiplexer (core clock)
  // ==========================================================================

  always_comb begin
    read_decoded = 1'b1;
    read_word    = '0;
    case (read_address)
      ADDR_ID:             read_word = BLOCK_ID;
      ADDR_CONTROL:        read_word = '0;
      ADDR_STATUS:         read_word = {20'd0, retry_count, 5'd0, bist_fail, bist_done, running};
      ADDR_CM_DISABLE:     read_word = {16'd0, cm_disable};
      ADDR_RETRY_LIMIT:    read_word = {28'd0, retry_limit};
      ADDR_LATENCY:        read_word = {16'd0, latency_max, latency_last};
      ADDR_DEMAND_ADDR:    read_word = {24'd0, demand_addr};
      ADDR_DEMAND_COUNT:   read_word = {8'd0, demand_value[23:0]};
      ADDR_DEMAND_STATUS:  read_word = {demand_complete, 21'd0, demand_value[33:24]};
      ADDR_BIST_RESULT:    read_word = {19'd0, bist_result};
      ADDR_FRAME:          read_word = {16'd0, frame};
      ADDR_PLACED:         read_word = event_count[0];
      ADDR_RELEASED:       read_word = event_count[1];
      ADDR_MOVED:          read_word = event_count[2];
      ADDR_RETRIED:        read_word = event_count[3];
      ADDR_REFUSED:        read_word = event_count[4];
      ADDR_RELEASE_ERRORS: read_word = event_count[5];
      ADDR_CANCELLED:      read_word = event_count[6];
      ADDR_PARITY_ERRORS:  read_word = event_count[7];
      ADDR_COMPLETED:      read_word = completed_count;
      default:             read_decoded = 1'b0;
    endcase
  end

endmodule
