// Clock gate of an SRAM clock pin
//
// The gate takes the place of the buffer that would drive the macro's clock pin, so it
// is as strong as a leaf buffer. A gate of the lane strength was 70 to 90 ps slower.
module sram_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx5_ASAP7_75t_SL u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
