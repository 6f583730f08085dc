// Report unit: reports kept, staged or dropped, offered once and in order, offset pulses, across rate switches
`timescale 1ps / 1ps
module report_unit_tb;

  typedef enum logic [1:0] {
    READY_HIGH,
    READY_RANDOM,
    READY_DIRECTED
  } ready_mode_t;

  localparam int FAST_PERIOD = 888;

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
  ready_mode_t ready_mode = READY_HIGH;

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
  always #(FAST_PERIOD / 2) begin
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
  int          takes = 0;
  int          show_countdown = 0;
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
      if (core_reset_n) begin
        takes <= takes + 1;
      end
    end else begin
      held_valid <= rpt_valid;
      held_data <= rpt_data;
    end

    if (show_countdown == 2) begin
      check(!rpt_valid, "report at the port on its completion edge");
    end else if (show_countdown == 1) begin
      check(rpt_valid, "report not at the port one clk_fast edge after completion");
    end
    if (show_countdown != 0) begin
      show_countdown <= show_countdown - 1;
    end

    if (ofs_valid && core_reset_n) begin
      offsets_seen++;
      check(!previous_ofs_valid && ofs_word == offset_word, "offset pulse longer than a cycle or wrong word");
    end else if (core_reset_n) begin
      check(ofs_word == previous_ofs_word, "ofs_word changed without ofs_valid");
    end
    previous_ofs_valid <= ofs_valid;
    previous_ofs_word <= ofs_word;

    if (ready_mode == READY_HIGH) begin
      rpt_ready <= 1'b1;
    end else if (ready_mode == READY_RANDOM) begin
      rpt_ready <= ($urandom(seed) % 8) == 0;
    end
    seed = seed + 1;
  end

  // Expected outcome of each completion, from the reports accepted and taken
  // before each core_clk edge. With two waiting a report is staged, and it is
  // dropped on the next core_clk edge if two still wait then.
  int         accepted = 0;
  int         staged_reports = 0;
  bit         staged = 1'b0;
  logic [7:0] staged_number;
  bit         drop_due = 1'b0;

  always @(posedge core_clk) begin
    int waiting;
    if (!core_reset_n) begin
      staged <= 1'b0;
      drop_due <= 1'b0;
      accepted <= takes;
    end else begin
      waiting = accepted - takes;
      check(waiting >= 0 && waiting <= 2, $sformatf("%0d reports waiting", waiting));
      check(rdrop_pulse == drop_due, "rdrop_pulse not in the cycle after the drop edge");
      if (rdrop_pulse) begin
        drops++;
      end
      drop_due <= 1'b0;

      if (staged) begin
        staged <= 1'b0;
        sent.push_back({waiting == 2, staged_number});
        if (waiting == 2) begin
          drop_due <= 1'b1;
        end else begin
          accepted <= accepted + 1;
        end
      end

      if (correlation_done) begin
        if (waiting == 2) begin
          staged <= 1'b1;
          staged_number <= burst_number;
          staged_reports++;
        end else begin
          sent.push_back({1'b0, burst_number});
          accepted <= accepted + 1;
          if (waiting == 0) begin
            show_countdown <= 2;
          end
        end
      end
    end
  end

  // The fields hold from completion until a staged report is written, as the
  // burst controller keeps them, and completions are never closer together
  task automatic finish_burst;
    @(negedge core_clk);
    burst_number <= burst_number + 8'd1;
    xcorr_done <= 1'b1;
    @(negedge core_clk);
    xcorr_done <= 1'b0;
    check(correlation_done, "correlation_done not one cycle after xcorr_done");
    repeat (2) @(posedge core_clk);
  endtask

  task automatic send_offset(input logic [23:0] word);
    @(negedge core_clk);
    offset_word <= word;
    offset_pulse <= 1'b1;
    @(negedge core_clk);
    offset_pulse <= 1'b0;
  endtask

  // Reports A and B wait at the port and in the buffer, then C completes with
  // rpt_ready high for the one clk_fast edge at the offset from C's completion
  // edge. The completion edge is the fourth core_clk edge after the start.
  task automatic race(input int offset, output bit kept);
    int     drops_before;
    int     ratio;
    realtime edge_time;

    ready_mode = READY_DIRECTED;
    rpt_ready = 1'b0;
    finish_burst();
    finish_burst();
    repeat (8) @(posedge clk_fast);
    check(rpt_valid && accepted - takes == 2, "two reports not waiting before the race");

    @(posedge core_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    ratio = int'(($realtime - edge_time) / FAST_PERIOD);
    drops_before = drops;
    fork
      begin
        repeat (2) @(posedge core_clk);
        #1;
        burst_number = burst_number + 8'd1;
        xcorr_done = 1'b1;
        @(posedge core_clk);
        #1;
        xcorr_done = 1'b0;
      end
      begin
        repeat (4 * ratio + offset - 1) @(posedge clk_fast);
        #1;
        rpt_ready = 1'b1;
        @(posedge clk_fast);
        #1;
        rpt_ready = 1'b0;
      end
    join
    repeat (16) @(posedge clk_fast);
    kept = (drops == drops_before);

    ready_mode = READY_HIGH;
    repeat (16) @(posedge clk_fast);
  endtask

  initial begin
    int expected_drops;
    int last_keep;
    bit kept;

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

    // A take around the completion edge at each rate. Takes up to the
    // completion edge keep the report, at half rate also one clk_fast edge
    // later, and later takes find two waiting.
    for (int rate = 0; rate < 2; rate++) begin
      half_select = rate[0];
      repeat (40) @(posedge clk_fast);
      last_keep = half_select ? 1 : 0;
      for (int offset = -3; offset <= 3; offset++) begin
        race(offset, kept);
        check(kept == (offset <= last_keep),
              $sformatf("%s rate, take at %0d: report %s", half_select ? "half" : "full", offset,
                        kept ? "kept" : "dropped"));
      end
    end

    // A slow sink, three reports back to back, switches in between
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 12; round++) begin
      for (int burst = 0; burst < 3; burst++) begin
        finish_burst();
        repeat (round % 4) @(posedge core_clk);
      end
      half_select = !half_select;
      send_offset(24'h200000 + round);
      repeat (200) @(posedge clk_fast);
    end
    ready_mode = READY_HIGH;
    repeat (100) @(posedge clk_fast);

    // Every report kept is taken exactly once, in order
    expected_drops = 0;
    foreach (sent[index]) begin
      if (sent[index][8]) begin
        expected_drops++;
      end
    end
    check(drops == expected_drops && drops > 0, $sformatf("%0d drops, expected %0d", drops, expected_drops));
    check(staged_reports > drops, $sformatf("%0d reports staged, %0d dropped", staged_reports, drops));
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
    ready_mode = READY_DIRECTED;
    rpt_ready = 1'b0;
    finish_burst();
    repeat (10) @(posedge clk_fast);
    check(rpt_valid, "report not offered");
    core_reset_n = 1'b0;
    repeat (3) @(posedge clk_fast);
    check(!rpt_valid && !ofs_valid && ofs_word == 0, "core reset did not clear the ports");

    $display("report_unit_tb: %0d reports taken, %0d staged, %0d dropped", taken.size(), staged_reports, drops);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "report_unit_tb failed");
    end
    $finish;
  end

endmodule
