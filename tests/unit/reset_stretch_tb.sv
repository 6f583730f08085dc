// Core reset stretch: short pin pulses at half rate at each phase, and during a rate switch
`timescale 1ps / 1ps
module reset_stretch_tb;

  localparam int FAST_HALF = 444;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic half_select = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_clk;
  logic port_clk;
  logic fe_clk;
  logic apb_clk;
  logic core_reset_n;

  int failures = 0;
  int checks = 0;
  int core_edges_in_reset = 0;
  int fast_edges_high = 0;
  int pulses = 0;

  clock_control u_clocks (
    .clk_fast    (clk_fast),
    .clk_slow    (clk_slow),
    .scan_clk    (1'b0),
    .clk_fe      (1'b0),
    .pclk        (1'b0),
    .scan_mode   (1'b0),
    .half_select (half_select),
    .core_clk    (core_clk),
    .port_clk    (port_clk),
    .fe_clk      (fe_clk),
    .apb_clk     (apb_clk)
  );

  reset_control u_dut (
    .port_clk     (port_clk),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n)
  );

  // Slow rising edges aligned with fast ones in one time step
  always #(FAST_HALF) begin
    clk_fast = !clk_fast;
    if (clk_fast) begin
      clk_slow = !clk_slow;
    end
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Observers
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_edges_in_reset++;
    end
  end

  always @(posedge clk_fast) begin
    if (!core_rst_n) begin
      fast_edges_high <= 0;
    end else begin
      fast_edges_high <= fast_edges_high + 1;
    end
  end

  always @(posedge core_reset_n) begin
    if ($time > 0) begin
      check(core_edges_in_reset >= 4, $sformatf("released after %0d core edges", core_edges_in_reset));
      check(fast_edges_high >= 8, $sformatf("released after the pin was high %0d cycles", fast_edges_high));
    end
  end

  always @(negedge core_reset_n) begin
    core_edges_in_reset = 0;
    pulses++;
  end

  // One pin pulse starting after the given fast edge
  task automatic pulse(input int length, input int phase, input bit align = 1'b1);
    if (align) begin
      @(posedge clk_slow);
    end
    repeat (phase) @(posedge clk_fast);
    #(50);
    core_rst_n = 1'b0;
    repeat (length) @(posedge clk_fast);
    #(50);
    core_rst_n = 1'b1;
    repeat (30) @(posedge clk_fast);
    check(core_reset_n, "core reset not released");
  endtask

  initial begin
    int expected;
    repeat (20) @(posedge clk_fast);
    #(50);
    core_rst_n = 1'b1;
    repeat (30) @(posedge clk_fast);
    check(core_reset_n, "power-up reset not released");

    // Half rate, every length and phase
    half_select = 1'b1;
    repeat (20) @(posedge clk_fast);
    expected = pulses;
    for (int length = 1; length <= 3; length++) begin
      for (int phase = 0; phase < 2; phase++) begin
        pulse(length, phase);
        expected++;
        check(pulses == expected, $sformatf("pulse of %0d at phase %0d missed", length, phase));
      end
    end

    // Full rate
    half_select = 1'b0;
    repeat (20) @(posedge clk_fast);
    for (int length = 1; length <= 3; length++) begin
      pulse(length, 1);
      expected++;
      check(pulses == expected, "pulse missed at full rate");
    end

    // During a switch in both directions
    for (int offset = 0; offset < 12; offset++) begin
      half_select = !half_select;
      pulse(1, offset, 1'b0);
      expected++;
      check(pulses == expected, "pulse missed during a switch");
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "reset_stretch_tb failed");
    end
    $finish;
  end

endmodule
