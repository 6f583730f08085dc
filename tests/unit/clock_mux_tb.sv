// Core clock mux: rate switches both ways, pulse widths, edges from the selected input
`timescale 1ps / 1ps
module clock_mux_tb;

  localparam int FAST_HALF = 444;
  localparam int SWITCHES = 40;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_fe = 1'b0;
  logic pclk = 1'b0;
  logic scan_mode = 1'b0;
  logic half_select = 1'b0;
  logic core_clk;
  logic fast_enable_n;
  logic port_clk;
  logic fe_clk;
  logic apb_clk;

  int failures = 0;
  int checks = 0;
  int core_edges = 0;
  time last_edge = 0;
  time last_fast_rise = 0;
  time last_slow_rise = 0;
  time longest_gap = 0;

  clock_control u_dut (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .scan_clk      (scan_clk),
    .clk_fe        (clk_fe),
    .pclk          (pclk),
    .scan_mode     (scan_mode),
    .half_select   (half_select),
    .core_clk      (core_clk),
    .fast_enable_n (fast_enable_n),
    .port_clk      (port_clk),
    .fe_clk        (fe_clk),
    .apb_clk       (apb_clk)
  );

  // Sources, slow rising edges aligned with fast ones in one time step
  always #(FAST_HALF) begin
    clk_fast = !clk_fast;
    if (clk_fast) begin
      clk_slow = !clk_slow;
    end
  end
  always #(5000) scan_clk = !scan_clk;
  always #(781) clk_fe = !clk_fe;
  always #(5000) pclk = !pclk;

  always @(posedge clk_fast) last_fast_rise = $time;
  always @(posedge clk_slow) last_slow_rise = $time;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Pulse widths and edge sources
  always @(core_clk) begin
    if (!scan_mode && $time > 20000) begin
      check($time - last_edge >= FAST_HALF, $sformatf("core_clk phase of %0t ps", $time - last_edge));
      if (core_clk) begin
        check(last_fast_rise == $time || last_slow_rise == $time, "core_clk rise without a source rise");
        if ($time - last_edge > longest_gap && last_edge != 0) begin
          longest_gap = $time - last_edge;
        end
      end
    end
    if (core_clk) begin
      core_edges++;
    end
    last_edge = $time;
  end

  // CORDIC half-rate select, as the core registers it. A cycle that starts with
  // the select on must last a clk_slow period, or a bypass path runs at full rate.
  logic bypass_select = 1'b0;
  time bypass_edge = 0;

  always @(posedge core_clk) begin
    if (!scan_mode && bypass_select && $time > 20000) begin
      check($time - bypass_edge >= 4 * FAST_HALF, $sformatf("half-rate select on in a core_clk cycle of %0t ps", $time - bypass_edge));
    end
    bypass_select = fast_enable_n;
    bypass_edge = $time;
  end

  always @(clk_fast) begin
    #1;
    if (!scan_mode) begin
      check(port_clk == clk_fast, "port_clk differs from clk_fast");
    end
  end

  initial begin
    int seed;
    int wait_time;
    int edges_before;
    seed = 7;
    #(50000);
    for (int switch_index = 0; switch_index < SWITCHES; switch_index++) begin
      wait_time = 20000 + ($urandom(seed) % 3000);
      seed = seed + 1;
      #(wait_time);
      half_select = !half_select;
      #(20000);
      edges_before = core_edges;
      #(17778);
      // Running at the selected rate
      check(core_edges - edges_before >= (half_select ? 9 : 19), "core_clk not running after a switch");
      check(bypass_select == half_select, "half-rate select not following the rate");
    end
    check(longest_gap <= 4 * 1776, $sformatf("core_clk stopped for %0t ps", longest_gap));

    // Scan mode selects scan_clk on every root
    scan_mode = 1'b1;
    #(30000);
    for (int sample = 0; sample < 20; sample++) begin
      #(1234);
      check(core_clk == scan_clk && port_clk == scan_clk && fe_clk == scan_clk && apb_clk == scan_clk,
            "scan_clk not selected");
    end
    $display("clock_mux_tb: longest core_clk gap %0t ps", longest_gap);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "clock_mux_tb failed");
    end
    $finish;
  end

endmodule
