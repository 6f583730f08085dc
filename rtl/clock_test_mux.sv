// Scan test mux on a functional clock root
module clock_test_mux (
  input  logic clock,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clock_out
);

  logic functional_mode;
  logic gated_func_n;
  logic gated_scan_n;

  INVx1_ASAP7_75t_SL u_mode_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  NAND2x1_ASAP7_75t_SL u_gate_func (
    .A (clock),
    .B (functional_mode),
    .Y (gated_func_n)
  );

  NAND2x1_ASAP7_75t_SL u_gate_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (gated_scan_n)
  );

  NAND2x1_ASAP7_75t_SL u_combine (
    .A (gated_func_n),
    .B (gated_scan_n),
    .Y (clock_out)
  );

endmodule
