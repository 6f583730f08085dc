// Simulation model of the fakeregfile_128x64 macro
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  parameter WORDS = 128;
  parameter ADDRESS_BITS = 7;
  parameter BITS = 64;

  input                     rclk;
  input                     ren_in;
  input  [ADDRESS_BITS-1:0] raddr_in;
  output [BITS-1:0]         rdata_out;
  input                     wclk;
  input                     wen_in;
  input  [ADDRESS_BITS-1:0] waddr_in;
  input  [BITS-1:0]         wdata_in;
  input  [BITS-1:0]         wmask_in;

  reg [BITS-1:0] memory [0:WORDS-1];
  reg [BITS-1:0] read_word;

  assign rdata_out = read_word;

  // Read before the write of the same edge lands
  always @(posedge rclk) begin
    if (ren_in)
      read_word <= memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
