// Simulation model of the fakeram_256x64 macro
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  parameter WORDS = 256;
  parameter ADDRESS_BITS = 8;
  parameter BITS = 64;

  input                     clk;
  input                     ce_in;
  input                     we_in;
  input  [ADDRESS_BITS-1:0] addr_in;
  input  [BITS-1:0]         wd_in;
  output [BITS-1:0]         rd_out;

  reg [BITS-1:0] memory [0:WORDS-1];
  reg [BITS-1:0] read_word;

  assign rd_out = read_word;

  // Every enabled access reads the old word, a write cycle included
  always @(posedge clk) begin
    if (ce_in) begin
      read_word <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
