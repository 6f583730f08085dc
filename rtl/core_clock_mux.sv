// Glitch-free core clock mux over clk_fast, clk_slow and scan_clk
//
// Each functional input has a NAND2 gate whose enable is requested by the
// rate select, blocked while the other input's enable is on, and moved into
// the input's own clock by two falling-edge flops. The second flop changes
// only while its clock is low, so it holds the gate's B pin through the whole
// high phase as the latch of an integrated clock gate would. One NAND3 joins
// the gated clocks and the scan clock, and clk_fast reaches its gate and its
// synchronizer through a pair of inverters.
module core_clock_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic half_select,
  output logic core_clk,
  output logic fast_enable_n
);

  logic clk_fast_n;
  logic gate_clock_fast;
  logic sync_clock_fast;
  logic request_fast;
  logic request_slow;
  logic enable_fast;
  logic enable_slow;
  logic gate_enable_fast;
  logic gate_enable_slow;
  logic gated_fast_n;
  logic gated_slow_n;
  logic gated_scan_n;

  // Fast clock input
  // The inverters stand in for the port buffer, which delayed the falling edge 2.7 ps more
  // than the rising one at SS. Their skews cancel, and the synchronizer's own branch leaves
  // the gate one known load.
  INVx2_ASAP7_75t_SL u_fast_input (
    .A (clk_fast),
    .Y (clk_fast_n)
  );

  INVx1_ASAP7_75t_SL u_fast_gate_drive (
    .A (clk_fast_n),
    .Y (gate_clock_fast)
  );

  INVx1_ASAP7_75t_SL u_fast_sync_drive (
    .A (clk_fast_n),
    .Y (sync_clock_fast)
  );

  // Enable requests
  assign request_fast = !half_select && !enable_slow;
  assign request_slow = half_select && !enable_fast;

  // Enable synchronizers, no reset
  sync_cell #(
    .STAGES  (2),
    .FALLING (1'b1)
  ) u_sync_fast (
    .clock    (sync_clock_fast),
    .data_in  (request_fast),
    .data_out (enable_fast)
  );

  sync_cell #(
    .STAGES  (2),
    .FALLING (1'b1)
  ) u_sync_slow (
    .clock    (clk_slow),
    .data_in  (request_slow),
    .data_out (enable_slow)
  );

  assign gate_enable_fast = enable_fast && !scan_mode;
  assign gate_enable_slow = enable_slow && !scan_mode;

  // The enable leaves inverted, so that no port shares the synchronizer flop's net
  // and the flop keeps the name that the flow and the crossing list use.
  assign fast_enable_n = !enable_fast;

  // Gates and combine
  // Sized with the pair for equal rise and fall at SS and FF, where the NAND2x1 and NAND3x1 of
  // release 2.0 left 1 ps of skew at SS. The flow's dont-use list leaves out x1p5 cells for
  // its own choices only.
  NAND2x1p5_ASAP7_75t_SL u_gate_fast (
    .A (gate_clock_fast),
    .B (gate_enable_fast),
    .Y (gated_fast_n)
  );

  NAND2x1p5_ASAP7_75t_SL u_gate_slow (
    .A (clk_slow),
    .B (gate_enable_slow),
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
    .Y (core_clk)
  );

endmodule
