// Behavioural models of the kit cells that the RTL instantiates
module NAND2x1_ASAP7_75t_SL (Y, A, B);
  output Y;
  input A, B;
  assign Y = !(A && B);
endmodule

module NAND2x1p5_ASAP7_75t_SL (Y, A, B);
  output Y;
  input A, B;
  assign Y = !(A && B);
endmodule

module NAND3x2_ASAP7_75t_SL (Y, A, B, C);
  output Y;
  input A, B, C;
  assign Y = !(A && B && C);
endmodule

module INVx1_ASAP7_75t_SL (Y, A);
  output Y;
  input A;
  assign Y = !A;
endmodule

module INVx2_ASAP7_75t_SL (Y, A);
  output Y;
  input A;
  assign Y = !A;
endmodule

module TIELOx1_ASAP7_75t_SL (L);
  output L;
  assign L = 1'b0;
endmodule

// Latch open while CLK is low, as in the kit's gate
module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*)
    if (!CLK)
      enable_latch = ENA || SE;
  assign GCLK = CLK && enable_latch;
endmodule

// Latch open while CLK is low, as in the kit's gate
module ICGx5_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*)
    if (!CLK)
      enable_latch = ENA || SE;
  assign GCLK = CLK && enable_latch;
endmodule
