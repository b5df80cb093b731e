// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Behavioural model of the 128x64 two-port register file
// ----------------------------------------------------------------------------

// Fault injection for the BIST tests. With +sram_fault=fakeregfile_128x64 the
// first instance of this macro to start simulation reads data bit N as 1 at
// every address, where N is given by +sram_fault_bit=N (0 if absent). The claim
// goes through the package, so exactly one instance takes the fault whatever
// its name is in the RTL or in a netlist. With +sram_cell_fault=LIST, a list
// of macro names separated by commas, every instance of a listed macro reads
// bit +sram_cell_bit=B of word +sram_cell_word=W as 0, a stuck-at-0 cell.
package fakeregfile_128x64_fault;
  bit claimed = 1'b0;

  function automatic bit listed(input string list, input string name);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        if (list.substr(first, index - 1) == name)
          return 1'b1;
        first = index + 1;
      end
    return 1'b0;
  endfunction
endpackage

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  logic [63:0] stuck_mask;
  logic        collision;
  logic [63:0] read_word;
  string       fault_kind;
  int          fault_bit;
  logic [63:0] cell_mask;
  logic [6:0]  cell_word;
  string       cell_list;
  int          cell_number;

  // fault claim
  initial begin
    stuck_mask = '0;
    if ($value$plusargs("sram_fault=%s", fault_kind) && fault_kind == "fakeregfile_128x64" && !fakeregfile_128x64_fault::claimed) begin
      fakeregfile_128x64_fault::claimed = 1'b1;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
        fault_bit = 0;
      stuck_mask[fault_bit] = 1'b1;
      $display("%m: data bit %0d stuck at 1", fault_bit);
    end

    // cell fault in every instance
    cell_mask = '0;
    cell_word = '0;
    if ($value$plusargs("sram_cell_fault=%s", cell_list) && fakeregfile_128x64_fault::listed(cell_list, "fakeregfile_128x64")) begin
      if ($value$plusargs("sram_cell_word=%d", cell_number))
        cell_word = 7'(cell_number);
      if (!$value$plusargs("sram_cell_bit=%d", cell_number))
        cell_number = 0;
      cell_mask[cell_number] = 1'b1;
      $display("%m: bit %0d of word %0d stuck at 0", cell_number, cell_word);
    end
  end

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word written at the same edge returns X on the written
  // bits. The check looks at the write port's inputs, so it holds only where
  // both clocks have their edges at the same time. In this design the two
  // port gates of a bank are fed from one point, and a write port edge comes
  // exactly when its enable is set.
  assign collision = wen_in && (waddr_in == raddr_in);
  assign read_word = collision ? (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in) : mem[raddr_in];

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (read_word | stuck_mask) & ~(raddr_in == cell_word ? cell_mask : '0);
  end

endmodule
