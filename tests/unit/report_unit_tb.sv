// Report unit: every report offered once and in order, drops, offset pulses, across rate switches
`timescale 1ps / 1ps
module report_unit_tb;

  logic        clk_fast = 1'b0;
  logic        clk_slow = 1'b0;
  logic        half_select = 1'b0;
  logic        core_clk;
  logic        port_clk;
  logic        fe_clk;
  logic        apb_clk;
  logic        core_reset_n = 1'b0;
  logic        offset_pulse = 1'b0;
  logic [23:0] offset_word = '0;
  logic [7:0]  burst_number = '0;
  logic        xcorr_done = 1'b0;
  logic        correlation_done;
  logic        rdrop_pulse;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        ofs_valid;
  logic [23:0] ofs_word;
  bit          ready_always = 1'b1;

  int failures = 0;
  int checks = 0;
  int seed = 3;
  int drops = 0;
  int offsets_seen = 0;
  logic [8:0] sent [$];
  logic [7:0] taken [$];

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

  report_unit u_dut (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .port_clk         (port_clk),
    .offset_pulse     (offset_pulse),
    .offset_word      (offset_word),
    .magnitude        (16'h1234),
    .burst_mask       (16'hBEEF),
    .burst_half       (1'b1),
    .burst_error      (1'b0),
    .burst_number     (burst_number),
    .xcorr_done       (xcorr_done),
    .fine_timing      (4'd5),
    .peak_energy      (16'h5678),
    .correlation_done (correlation_done),
    .rdrop_pulse      (rdrop_pulse),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .ofs_valid        (ofs_valid),
    .ofs_word         (ofs_word)
  );

  // Slow rising edges aligned with fast ones in one time step
  always #444 begin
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

  // Port side sink
  logic [63:0] held_data;
  logic        held_valid = 1'b0;
  logic        previous_ofs_valid = 1'b0;
  logic [23:0] previous_ofs_word = '0;
  always @(posedge clk_fast) begin
    if (held_valid && core_reset_n) begin
      check(rpt_valid && rpt_data == held_data, "report changed before it was taken");
    end
    if (rpt_valid && rpt_ready) begin
      taken.push_back(rpt_data[63:56]);
      check(rpt_data[55:0] == {16'h1234, 16'h5678, 2'b00, 1'b0, 1'b1, 16'hBEEF, 4'd5}, "report fields");
      held_valid <= 1'b0;
    end else begin
      held_valid <= rpt_valid;
      held_data <= rpt_data;
    end
    if (ofs_valid && core_reset_n) begin
      offsets_seen++;
      check(!previous_ofs_valid && ofs_word == offset_word, "offset pulse longer than a cycle or wrong word");
    end else if (core_reset_n) begin
      check(ofs_word == previous_ofs_word, "ofs_word changed without ofs_valid");
    end
    previous_ofs_valid <= ofs_valid;
    previous_ofs_word <= ofs_word;
    rpt_ready <= ready_always || (($urandom(seed) % 8) == 0);
    seed = seed + 1;
  end

  always @(posedge core_clk) begin
    if (rdrop_pulse && core_reset_n) begin
      drops++;
    end
  end

  task automatic finish_burst;
    @(negedge core_clk);
    burst_number <= burst_number + 8'd1;
    @(negedge core_clk);
    xcorr_done <= 1'b1;
    @(negedge core_clk);
    xcorr_done <= 1'b0;
    check(correlation_done, "correlation_done not one cycle after xcorr_done");
  endtask

  task automatic send_offset(input logic [23:0] word);
    @(negedge core_clk);
    offset_word <= word;
    offset_pulse <= 1'b1;
    @(negedge core_clk);
    offset_pulse <= 1'b0;
  endtask

  // A report is dropped only when one waits at the port and one in the buffer
  always @(posedge core_clk) begin
    if (correlation_done && core_reset_n) begin
      sent.push_back({u_dut.buffer_waiting, burst_number});
    end
  end

  initial begin
    int expected_drops;
    repeat (20) @(posedge clk_fast);
    core_reset_n = 1'b1;

    // Reports and offsets taken at once, both rates
    for (int burst = 0; burst < 4; burst++) begin
      finish_burst();
      send_offset(24'h100000 + burst);
      repeat (40) @(posedge core_clk);
      half_select = !half_select;
      repeat (40) @(posedge clk_fast);
    end

    // A slow sink, three reports back to back, switches in between
    ready_always = 1'b0;
    for (int round = 0; round < 12; round++) begin
      for (int burst = 0; burst < 3; burst++) begin
        finish_burst();
        repeat (round % 4) @(posedge core_clk);
      end
      half_select = !half_select;
      send_offset(24'h200000 + round);
      repeat (200) @(posedge clk_fast);
    end
    ready_always = 1'b1;
    repeat (100) @(posedge clk_fast);

    // Every report completed without a drop is taken exactly once, in order
    expected_drops = 0;
    foreach (sent[index]) begin
      if (sent[index][8]) begin
        expected_drops++;
      end
    end
    check(drops == expected_drops && drops > 0, $sformatf("%0d drops, expected %0d", drops, expected_drops));
    check(taken.size() + drops == sent.size(),
          $sformatf("%0d taken, %0d dropped of %0d", taken.size(), drops, sent.size()));
    for (int index = 0, position = 0; index < sent.size(); index++) begin
      if (!sent[index][8]) begin
        check(position < taken.size() && taken[position] == sent[index][7:0], "report order");
        position++;
      end
    end
    check(offsets_seen == 16, $sformatf("%0d offset pulses, expected 16", offsets_seen));

    // A core reset clears both ports
    ready_always = 1'b0;
    finish_burst();
    repeat (10) @(posedge clk_fast);
    check(rpt_valid, "report not offered");
    core_reset_n = 1'b0;
    repeat (3) @(posedge clk_fast);
    check(!rpt_valid && !ofs_valid && ofs_word == 0, "core reset did not clear the ports");

    $display("report_unit_tb: %0d reports taken, %0d dropped", taken.size(), drops);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "report_unit_tb failed");
    end
    $finish;
  end

endmodule
