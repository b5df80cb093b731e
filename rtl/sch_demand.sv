// ----------------------------------------------------------------------------
// sch_demand.sv
// Demand table access, accounting and parity
// ----------------------------------------------------------------------------

module sch_demand (
  input  logic        clk,
  input  logic        rst,
  input  logic        odd_cycle,
  input  logic        even_cycle,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_addr,

  // issued operation
  input  logic        issue_valid,
  input  logic [3:0]  issue_ingress,
  input  logic [3:0]  issue_egress,

  // operation in the select and write cycles
  input  logic        op_valid,
  input  logic [1:0]  op_kind,
  input  logic        op_kill,
  input  logic [3:0]  op_ingress,
  input  logic [3:0]  op_egress,
  input  logic        op_retry,

  // outcome at the coming edge
  input  logic        path_placed,
  input  logic        path_moved,
  input  logic        path_freed,
  input  logic        retry_enter,
  input  logic        retry_refuse,
  input  logic        retry_cancel,

  // demand table
  output logic        dem_ce,
  output logic        dem_we,
  output logic [7:0]  dem_addr,
  output logic [33:0] dem_wdata,
  input  logic [33:0] dem_rdata,

  // register read and parity events
  output logic [33:0] demand_word,
  output logic        ev_parity_error
);

  localparam logic [1:0] KIND_READ = 2'd2;

  // ----------------------------------------------------------------------------
  // Word layout
  // ----------------------------------------------------------------------------

  localparam int NEEDED    = 0;
  localparam int ALLOCATED = 12;
  localparam int RETRIES   = 24;
  localparam int MOVES     = 28;
  localparam int PARITY    = 32;

  function automatic logic [1:0] parity(input logic [31:0] fields);
    return {^fields[31:16], ^fields[15:0]};
  endfunction

  logic read_cycle;
  logic data_cycle;
  logic op_done;

  assign read_cycle = issue_valid & even_cycle;
  assign data_cycle = issue_valid & odd_cycle;
  assign op_done    = op_valid & odd_cycle & ~op_kill;

  // ----------------------------------------------------------------------------
  // Accounting
  // ----------------------------------------------------------------------------

  logic [33:0] stored;
  logic        needed_up;
  logic        needed_down;
  logic        word_write;
  logic [11:0] needed;
  logic [11:0] allocated;
  logic [3:0]  retries;
  logic [3:0]  moves;
  logic [31:0] fields;

  // needed counts a reserve on its first try only
  assign needed_up   = (path_placed | retry_enter) & ~op_retry;
  assign needed_down = path_freed | retry_cancel | (retry_refuse & op_retry);
  assign word_write  = needed_up | needed_down | path_placed | retry_enter;

  always_comb begin
    needed    = stored[NEEDED +: 12];
    allocated = stored[ALLOCATED +: 12];
    retries   = stored[RETRIES +: 4];
    moves     = stored[MOVES +: 4];
    if (needed_up) begin
      needed = needed + 12'd1;
    end else if (needed_down) begin
      needed = needed - 12'd1;
    end
    if (path_placed) begin
      allocated = allocated + 12'd1;
    end else if (path_freed) begin
      allocated = allocated - 12'd1;
    end
    if (retry_enter && retries != 4'hf) begin
      retries = retries + 4'd1;
    end
    if (path_moved && moves != 4'hf) begin
      moves = moves + 4'd1;
    end
  end

  assign fields = {moves, retries, allocated, needed};

  // ----------------------------------------------------------------------------
  // Table port
  // ----------------------------------------------------------------------------

  always_comb begin
    dem_ce    = sweep_active | read_cycle | word_write;
    dem_we    = sweep_active | word_write;
    dem_wdata = sweep_active ? '0 : {parity(fields), fields};
    if (sweep_active) begin
      dem_addr = sweep_addr;
    end else if (word_write) begin
      dem_addr = {op_ingress, op_egress};
    end else begin
      dem_addr = {issue_ingress, issue_egress};
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  // bypass of the operation ahead
  logic pair_ahead;

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      pair_ahead <= {op_ingress, op_egress} == {issue_ingress, issue_egress};
    end
  end

  always_ff @(posedge clk) begin
    if (data_cycle) begin
      if (word_write && pair_ahead) begin
        stored <= dem_wdata;
      end else begin
        stored <= dem_rdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_parity_error <= 1'b0;
    end else begin
      ev_parity_error <= op_valid & even_cycle & (parity(stored[31:0]) != stored[PARITY +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (op_done && op_kind == KIND_READ) begin
      demand_word <= stored;
    end
  end

endmodule
