// Copy of the core clock mux stage for the port flops, fast input always on outside scan
module port_clock_stage (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic port_clk
);

  logic clk_fast_n;
  logic gate_clock_fast;
  logic functional_mode;
  logic slow_enable;
  logic gated_fast_n;
  logic gated_slow_n;
  logic gated_scan_n;

  // Fast clock input, as in the core mux
  INVx2_ASAP7_75t_SL u_fast_input (
    .A (clk_fast),
    .Y (clk_fast_n)
  );

  INVx1_ASAP7_75t_SL u_fast_gate_drive (
    .A (clk_fast_n),
    .Y (gate_clock_fast)
  );

  INVx1_ASAP7_75t_SL u_mode_invert (
    .A (scan_mode),
    .Y (functional_mode)
  );

  // Slow gate kept closed, it loads clk_slow as the core mux does
  TIELOx1_ASAP7_75t_SL u_tie_slow (
    .L (slow_enable)
  );

  NAND2x1p5_ASAP7_75t_SL u_gate_fast (
    .A (gate_clock_fast),
    .B (functional_mode),
    .Y (gated_fast_n)
  );

  NAND2x1p5_ASAP7_75t_SL u_gate_slow (
    .A (clk_slow),
    .B (slow_enable),
    .Y (gated_slow_n)
  );

  NAND2x1p5_ASAP7_75t_SL u_gate_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (gated_scan_n)
  );

  NAND3x2_ASAP7_75t_SL u_combine (
    .A (gated_fast_n),
    .B (gated_slow_n),
    .C (gated_scan_n),
    .Y (port_clk)
  );

endmodule
