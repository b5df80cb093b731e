// ----------------------------------------------------------------------------
// regfile_128x64_model.sv
// Register file model of the 128x64 macro for the proofs
// ----------------------------------------------------------------------------

// A read of the word written at the same edge returns the old word, where the
// simulation model gives X on the written bits. Both copies of a miter use
// this model, so both read the same value in that case.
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

  // Packed, so that a miter can compare two whole arrays by name.
  logic [127:0][63:0] mem;
  logic [63:0]        read_word;

  // write port
  always_ff @(posedge wclk) begin
    for (int word = 0; word < 128; word++) begin
      if (wen_in && waddr_in == 7'(word))
        mem[word] <= (mem[word] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port
  always_comb begin
    read_word = '0;
    for (int word = 0; word < 128; word++) begin
      if (raddr_in == 7'(word))
        read_word = mem[word];
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= read_word;
  end

endmodule
