// ----------------------------------------------------------------------------
// sch_occupancy.sv
// Ingress and egress occupancy banks, reads, writes, sweep
// ----------------------------------------------------------------------------

module sch_occupancy (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             odd_cycle,
  input  logic             even_cycle,
  input  logic             sweep_active,
  input  logic [6:0]       sweep_addr,

  // issued operation
  input  logic             issue_valid,
  input  logic [1:0]       issue_kind,
  input  logic [3:0]       issue_egress,
  input  logic [6:0]       issue_slot,
  input  logic [1:0]       issue_bank,

  // operation in the write cycle
  input  logic [3:0]       op_ingress,
  input  logic [3:0]       op_egress,
  input  logic [6:0]       op_slot,
  input  logic [1:0]       op_bank,
  input  logic             write_occupancy,
  input  logic [15:0]      own_mask,
  input  logic [15:0]      own_data,
  input  logic             moved_valid,
  input  logic [3:0]       moved_ingress,
  input  logic [15:0]      moved_mask,
  input  logic [15:0]      moved_data,
  input  logic [15:0]      egress_field_mask,
  input  logic [15:0]      egress_field_data,

  // read data for the select cycle
  output logic [255:0]     ingress_busy,
  output logic [15:0]      egress_busy,

  // broadcaster read
  input  logic             bc_read,
  input  logic [6:0]       bc_slot,
  input  logic [1:0]       bc_pair,
  output logic [63:0]      bc_egress,

  // ingress banks
  output logic [3:0]       ingress_ren,
  output logic [3:0][6:0]  ingress_raddr,
  input  logic [3:0][63:0] ingress_rdata,
  output logic [3:0]       ingress_wen,
  output logic [3:0][6:0]  ingress_waddr,
  output logic [3:0][63:0] ingress_wdata,
  output logic [3:0][63:0] ingress_wmask,

  // egress banks
  output logic [3:0]       egress_ren,
  output logic [3:0][6:0]  egress_raddr,
  input  logic [3:0][63:0] egress_rdata,
  output logic [3:0]       egress_wen,
  output logic [3:0][6:0]  egress_waddr,
  output logic [3:0][63:0] egress_wdata,
  output logic [3:0][63:0] egress_wmask
);

  localparam logic [1:0] KIND_READ = 2'd2;

  logic read_cycle;
  logic data_cycle;

  assign read_cycle = issue_valid & even_cycle & (issue_kind != KIND_READ);
  assign data_cycle = issue_valid & odd_cycle & (issue_kind != KIND_READ);

  // ----------------------------------------------------------------------------
  // Ingress banks
  // ----------------------------------------------------------------------------

  logic [3:0][63:0] ingress_write_mask;
  logic [3:0][63:0] ingress_write_data;
  logic [3:0]       ingress_write;

  for (genvar b = 0; b < 4; b++) begin : g_ingress
    for (genvar f = 0; f < 4; f++) begin : g_field
      logic own_here;
      logic moved_here;

      assign own_here   = op_ingress == 4'(4*b+f);
      assign moved_here = moved_valid & (moved_ingress == 4'(4*b+f));

      assign ingress_write_mask[b][16*f +: 16] = (own_here ? own_mask : '0) | (moved_here ? moved_mask : '0);
      assign ingress_write_data[b][16*f +: 16] = (own_here ? own_data : '0) | (moved_here ? moved_data : '0);
    end

    assign ingress_write[b] = write_occupancy & ((op_ingress[3:2] == 2'(b)) | (moved_valid & (moved_ingress[3:2] == 2'(b))));

    assign ingress_ren[b]   = read_cycle;
    assign ingress_raddr[b] = issue_slot;
    assign ingress_wen[b]   = sweep_active | ingress_write[b];
    assign ingress_waddr[b] = sweep_active ? sweep_addr : op_slot;
    assign ingress_wdata[b] = sweep_active ? '0 : ingress_write_data[b];
    assign ingress_wmask[b] = sweep_active ? '1 : ingress_write_mask[b];
  end

  // ----------------------------------------------------------------------------
  // Egress banks
  // ----------------------------------------------------------------------------

  logic [1:0]  op_field;
  logic [1:0]  issue_field;
  logic [63:0] egress_write_mask;
  logic [63:0] egress_write_data;
  logic [1:0]  bc_bank_first;
  logic [1:0]  bc_bank_second;

  // field of OM j within an egress word
  assign op_field    = {op_egress[3], op_egress[0]};
  assign issue_field = {issue_egress[3], issue_egress[0]};

  assign egress_write_mask = 64'(egress_field_mask) << (16 * op_field);
  assign egress_write_data = 64'(egress_field_data) << (16 * op_field);

  assign bc_bank_first  = bc_slot[1:0] + {bc_pair[0], 1'b0};
  assign bc_bank_second = bc_bank_first + 2'd1;

  for (genvar b = 0; b < 4; b++) begin : g_egress
    logic op_reads;
    logic bc_reads;

    assign op_reads = read_cycle & (issue_bank == 2'(b));
    assign bc_reads = bc_read & ((bc_bank_first == 2'(b)) | (bc_bank_second == 2'(b)));

    assign egress_ren[b]   = op_reads | bc_reads;
    assign egress_raddr[b] = bc_read ? bc_slot : issue_slot;
    assign egress_wen[b]   = sweep_active | (write_occupancy & (op_bank == 2'(b)));
    assign egress_waddr[b] = sweep_active ? sweep_addr : op_slot;
    assign egress_wdata[b] = sweep_active ? '0 : egress_write_data;
    assign egress_wmask[b] = sweep_active ? '1 : egress_write_mask;
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  // The operation ahead writes at the edge that captures this read, so its
  // writes are merged here rather than read back. The address match is taken
  // a cycle early, while both operations already stand in their registers.
  logic             slot_ahead;
  logic             egress_ahead;
  logic [3:0][63:0] ingress_merged;
  logic [63:0]      egress_word;
  logic [15:0]      egress_read;
  logic [15:0]      egress_merged;
  logic             data_clk;

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      slot_ahead   <= op_slot == issue_slot;
      egress_ahead <= (op_slot == issue_slot) & (op_egress == issue_egress);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_merge
    logic [63:0] mask;

    assign mask              = slot_ahead ? ingress_write_mask[b] : '0;
    assign ingress_merged[b] = (ingress_rdata[b] & ~mask) | (ingress_write_data[b] & mask);
  end

  assign egress_word   = egress_rdata[issue_bank];
  assign egress_read   = egress_word[16*issue_field +: 16];
  assign egress_merged = egress_ahead ? ((egress_read & ~egress_field_mask) | (egress_field_data & egress_field_mask)) : egress_read;

  cell_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_cycle),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ingress_busy <= ingress_merged;
    egress_busy  <= egress_merged;
  end

  // ----------------------------------------------------------------------------
  // Broadcaster read
  // ----------------------------------------------------------------------------

  // Bits written at the read edge come back undefined from the bank, so the
  // write is held here and replaces them on the way out.
  logic [63:0] bc_write_mask;
  logic [63:0] bc_write_data;
  logic        bc_same;
  logic [63:0] bc_override_mask;
  logic [63:0] bc_override_data;
  logic [7:0]  bc_select_first;
  logic [7:0]  bc_select_second;
  logic [31:0] bc_raw_first;
  logic [31:0] bc_raw_second;

  assign bc_same       = write_occupancy & (op_slot == bc_slot) & (op_egress[3:2] == bc_pair);
  assign bc_write_mask = bc_same ? 64'(egress_field_mask) << (16 * op_egress[1:0]) : '0;
  assign bc_write_data = bc_same ? 64'(egress_field_data) << (16 * op_egress[1:0]) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_override_mask <= '0;
      bc_override_data <= '0;
      bc_select_first  <= '0;
      bc_select_second <= '0;
    end else if (bc_read) begin
      bc_override_mask <= bc_write_mask;
      bc_override_data <= bc_write_data;
      bc_select_first  <= 8'(1) << {bc_bank_first, bc_pair[1]};
      bc_select_second <= 8'(1) << {bc_bank_second, bc_pair[1]};
    end
  end

  // one select for each bank and half word
  always_comb begin
    bc_raw_first  = '0;
    bc_raw_second = '0;
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < 2; h++) begin
        bc_raw_first  = bc_raw_first | (egress_rdata[b][32*h +: 32] & {32{bc_select_first[2*b+h]}});
        bc_raw_second = bc_raw_second | (egress_rdata[b][32*h +: 32] & {32{bc_select_second[2*b+h]}});
      end
    end
  end

  assign bc_egress[31:0]  = (bc_raw_first & ~bc_override_mask[31:0]) | (bc_override_data[31:0] & bc_override_mask[31:0]);
  assign bc_egress[63:32] = (bc_raw_second & ~bc_override_mask[63:32]) | (bc_override_data[63:32] & bc_override_mask[63:32]);

endmodule
