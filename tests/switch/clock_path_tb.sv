// core_clk phases of the clock path alone, with its routed delays
`timescale 1ps / 10fs

module clock_path_tb;

  localparam realtime FAST_HALF = 444.45;
  localparam realtime MIN_PHASE = 444.0;

  logic clk_fast = 1'b0;
  wire  core_clk;

  marsabit_sync dut (
    .clk_fast (clk_fast),
    .core_clk (core_clk)
  );

`ifdef SDF
  initial begin
    string sdf_file;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("CLOCKPATH no SDF file given");
      $finish;
    end
    $sdf_annotate(sdf_file, dut);
  end
`endif

  always begin
    #(FAST_HALF) clk_fast = 1'b1;
    #(FAST_HALF) clk_fast = 1'b0;
  end

  realtime last_change = 0;
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  int      phases = 0;

  always @(core_clk) begin
    if ($realtime > 20 * FAST_HALF) begin
      phases++;
      if (core_clk === 1'b1) begin
        narrowest_low = ($realtime - last_change < narrowest_low) ? $realtime - last_change : narrowest_low;
      end else if (core_clk === 1'b0) begin
        narrowest_high = ($realtime - last_change < narrowest_high) ? $realtime - last_change : narrowest_high;
      end
    end
    last_change = $realtime;
  end

  initial begin
    #(200 * FAST_HALF);
    $display("CLOCKPATH %0d phases, narrowest high %0.3f ps, narrowest low %0.3f ps", phases, narrowest_high,
             narrowest_low);
    if (phases >= 100 && narrowest_high >= MIN_PHASE && narrowest_low >= MIN_PHASE) begin
      $display("CLOCKPATH PASS");
    end else begin
      $display("CLOCKPATH FAIL");
    end
    $finish;
  end

endmodule
