// Marsabit-SYNC top-level testbench
`timescale 1ns/1ps

module marsabit_tb;
  import marsabit_tb_pkg::*;
  import marsabit_bench_pkg::*;

  // clk_fast from +period_ns, rounded to whole picoseconds
  real fast_period_ns = 0.8889;
  realtime fast_low = 0.444;
  realtime fast_high = 0.445;
  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic clk_fe = 1'b0;
  logic pclk = 1'b0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", fast_period_ns)) begin
      fast_period_ns = 0.8889;
    end
    period_ps = $rtoi(fast_period_ns * 1000.0 + 0.5);
    fast_low = (period_ps / 2) / 1000.0;
    fast_high = (period_ps - period_ps / 2) / 1000.0;
    fast_period_ns = period_ps / 1000.0;
    forever begin
      #(fast_low);
      clk_fast = 1'b1;
      clk_slow = !clk_slow;
      #(fast_high);
      clk_fast = 1'b0;
    end
  end

  // clk_fe alternates 1562 and 1563 ps periods for a 1562.5 ps average
  initial begin
    #0.2;
    forever begin
      #0.781 clk_fe = 1'b1;
      #0.781 clk_fe = 1'b0;
      #0.781 clk_fe = 1'b1;
      #0.782 clk_fe = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // scan_clk runs at its period with scan_mode off, where it reaches no flop
  logic scan_clk = 1'b0;

  initial begin
    #2.3;
    forever begin
      #5.0 scan_clk = 1'b1;
      #5.0 scan_clk = 1'b0;
    end
  end

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  marsabit_bench_if bus (
    .clk_fast (clk_fast),
    .clk_slow (clk_slow),
    .clk_fe   (clk_fe),
    .pclk     (pclk)
  );

  marsabit_sync dut (
    .clk_fast    (clk_fast),
    .clk_slow    (clk_slow),
    .clk_fe      (clk_fe),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .core_rst_n  (bus.dut_core_rst_n),
    .fe_rst_n    (bus.dut_fe_rst_n),
    .fe_tvalid   (bus.dut_fe_tvalid),
    .fe_tready   (bus.fe_tready),
    .fe_tdata    (bus.dut_fe_tdata),
    .fe_tuser    (bus.dut_fe_tuser),
    .rpt_valid   (bus.rpt_valid),
    .rpt_ready   (bus.dut_rpt_ready),
    .rpt_data    (bus.rpt_data),
    .ofs_valid   (bus.ofs_valid),
    .ofs_word    (bus.ofs_word),
    .apb_psel    (bus.dut_apb_psel),
    .apb_penable (bus.dut_apb_penable),
    .apb_pwrite  (bus.dut_apb_pwrite),
    .apb_paddr   (bus.dut_apb_paddr),
    .apb_pwdata  (bus.dut_apb_pwdata),
    .apb_prdata  (bus.apb_prdata),
    .apb_pready  (bus.apb_pready),
    .apb_pslverr (bus.apb_pslverr),
    .apb_presetn (bus.dut_apb_presetn),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    marsabit_bench bench;
    string test;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("RUN %s", test);
    #0.01;
    bench = new(bus, fast_period_ns);
    bench.run(test);

    $display("RUN %s: %0d errors, %0.1f us simulated", test, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
