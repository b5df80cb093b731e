// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Behavioural model of the 256x128 single-port SRAM
// ----------------------------------------------------------------------------

// Fault injection for the BIST tests. With +sram_fault=fakeram_256x128 the
// first instance of this macro to start simulation reads data bit N as 1 at
// every address, where N is given by +sram_fault_bit=N (0 if absent). The claim
// goes through the package, so exactly one instance takes the fault whatever
// its name is in the RTL or in a netlist. With +sram_cell_fault=LIST, a list
// of macro names separated by commas, every instance of a listed macro reads
// bit +sram_cell_bit=B of word +sram_cell_word=W as 0, a stuck-at-0 cell.
package fakeram_256x128_fault;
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

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  logic [127:0] stuck_mask;
  string        fault_kind;
  int           fault_bit;
  logic [127:0] cell_mask;
  logic [7:0]   cell_word;
  string        cell_list;
  int           cell_number;

  // fault claim
  initial begin
    stuck_mask = '0;
    if ($value$plusargs("sram_fault=%s", fault_kind) && fault_kind == "fakeram_256x128" && !fakeram_256x128_fault::claimed) begin
      fakeram_256x128_fault::claimed = 1'b1;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
        fault_bit = 0;
      stuck_mask[fault_bit] = 1'b1;
      $display("%m: data bit %0d stuck at 1", fault_bit);
    end

    // cell fault in every instance
    cell_mask = '0;
    cell_word = '0;
    if ($value$plusargs("sram_cell_fault=%s", cell_list) && fakeram_256x128_fault::listed(cell_list, "fakeram_256x128")) begin
      if ($value$plusargs("sram_cell_word=%d", cell_number))
        cell_word = 8'(cell_number);
      if (!$value$plusargs("sram_cell_bit=%d", cell_number))
        cell_number = 0;
      cell_mask[cell_number] = 1'b1;
      $display("%m: bit %0d of word %0d stuck at 0", cell_number, cell_word);
    end
  end

  // A write leaves the read data as it was.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= (mem[addr_in] | stuck_mask) & ~(addr_in == cell_word ? cell_mask : '0);
    end
  end

endmodule
