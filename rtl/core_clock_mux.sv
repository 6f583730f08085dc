// Glitch-free core clock mux over clk_fast, clk_slow and scan_clk
//
// Each functional input has a NAND2 gate whose enable is requested by the
// rate select, blocked while the other input's enable is on, and moved into
// the input's own clock by two falling-edge flops. The second flop changes
// only while its clock is low, so it holds the gate's B pin through the whole
// high phase as the latch of an integrated clock gate would. One NAND3 joins
// the gated clocks and the scan clock.
module core_clock_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic half_select,
  output logic core_clk,
  output logic fast_enable_n
);

  logic request_fast;
  logic request_slow;
  logic enable_fast;
  logic enable_slow;
  logic gate_enable_fast;
  logic gate_enable_slow;
  logic gated_fast_n;
  logic gated_slow_n;
  logic gated_scan_n;

  // Enable requests
  assign request_fast = !half_select && !enable_slow;
  assign request_slow = half_select && !enable_fast;

  // Enable synchronizers, no reset
  sync_cell #(
    .STAGES  (2),
    .FALLING (1'b1)
  ) u_sync_fast (
    .clock    (clk_fast),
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
  NAND2x1_ASAP7_75t_SL u_gate_fast (
    .A (clk_fast),
    .B (gate_enable_fast),
    .Y (gated_fast_n)
  );

  NAND2x1_ASAP7_75t_SL u_gate_slow (
    .A (clk_slow),
    .B (gate_enable_slow),
    .Y (gated_slow_n)
  );

  NAND2x1_ASAP7_75t_SL u_gate_scan (
    .A (scan_clk),
    .B (scan_mode),
    .Y (gated_scan_n)
  );

  NAND3x1_ASAP7_75t_SL u_combine (
    .A (gated_fast_n),
    .B (gated_slow_n),
    .C (gated_scan_n),
    .Y (core_clk)
  );

endmodule
