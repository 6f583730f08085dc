// Ingress FIFO: frame flags, order under back-pressure, Gray pointer steps, resets alone and overlapping
`timescale 1ps / 1fs
module ingress_fifo_tb;

  logic        fe_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        fe_tvalid = 1'b0;
  logic        fe_tready;
  logic [63:0] fe_tdata = '0;
  logic [7:0]  fe_tuser = '0;
  logic        half_select = 1'b0;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [5:0]  beat_stream;
  logic        beat_first;
  logic        beat_last;
  logic        beat_drop;
  logic        beat_pop = 1'b0;
  logic        pop_allowed = 1'b1;
  logic        streaming = 1'b0;
  realtime     core_half_period = 444.45;

  int failures = 0;
  int checks = 0;
  int popped = 0;
  int seed = 11;
  logic [72:0] expected [$];
  logic [63:0] model_seen = '0;
  logic        model_half = 1'b0;
  int clears = 0;
  int overlaps = 0;
  int overlaps_cleared = 0;
  int sweep_count = 0;
  logic sweep_done;

  ingress_fifo u_dut (
    .fe_clk       (fe_clk),
    .fe_rst_n     (fe_rst_n),
    .fe_tvalid    (fe_tvalid),
    .fe_tready    (fe_tready),
    .fe_tdata     (fe_tdata),
    .fe_tuser     (fe_tuser),
    .half_select  (half_select),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_stream  (beat_stream),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_drop    (beat_drop),
    .beat_pop     (beat_pop)
  );

  always #781.25 fe_clk = !fe_clk;
  always #(core_half_period) core_clk = !core_clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Reference clear handshake
  logic [1:0] model_core_running = '0;
  logic       model_request = 1'b0;
  logic [1:0] model_request_core = '0;
  logic       model_acknowledge = 1'b0;
  logic [1:0] model_acknowledge_fe = '0;
  logic       model_clear_start;
  logic       model_busy;
  logic       model_reader_stopped;

  assign model_clear_start = !fe_rst_n && !model_core_running[1];
  assign model_busy = model_request || model_acknowledge_fe[1];
  assign model_reader_stopped = model_request_core[1] || model_acknowledge;

  always @(posedge fe_clk) begin
    model_core_running <= {model_core_running[0], core_reset_n};
    model_acknowledge_fe <= {model_acknowledge_fe[0], model_acknowledge};
    if (model_clear_start) begin
      model_request <= 1'b1;
    end else if (model_acknowledge_fe[1]) begin
      model_request <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    model_request_core <= {model_request_core[0], model_request};
    model_acknowledge <= model_request_core[1];
  end

  // Reference frame tracking on every accepted beat, and the clear
  logic blocked_before = 1'b1;
  always @(posedge fe_clk) begin
    logic active;
    logic first;
    logic last;
    logic [63:0] after;
    logic [63:0] mask;
    if (fe_tvalid && fe_tready) begin
      check(!blocked_before, "beat accepted while fe_rst_n or the clear was active");
      mask = half_select ? 64'h00FF_00FF_00FF_00FF : '1;
      active = (fe_tuser < 64) && !(half_select && fe_tuser[3]);
      if (active) begin
        first = (model_seen == '0) || model_seen[fe_tuser[5:0]];
        after = first ? (64'd1 << fe_tuser[5:0]) : (model_seen | (64'd1 << fe_tuser[5:0]));
        last = (after == mask);
        model_seen = last ? '0 : after;
        expected.push_back({1'b0, last, first, fe_tuser[5:0], fe_tdata});
      end else begin
        expected.push_back({1'b1, 2'b00, 6'd0, fe_tdata});
      end
    end
    if (!fe_rst_n) begin
      model_seen = '0;
    end
    // The rate changes only with the front end idle for more than the synchronizer's
    // two edges, so the reference restarts on the bench's own copy
    if (half_select != model_half) begin
      model_seen = '0;
    end
    model_half = half_select;
    if (model_clear_start) begin
      expected.delete();
      clears++;
    end
    blocked_before = !fe_rst_n || model_busy;
  end

  // The core pops only after its memory sweep
  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      sweep_count <= 0;
    end else if (sweep_count < 130) begin
      sweep_count <= sweep_count + 1;
    end
  end

  assign sweep_done = (sweep_count == 130);

  // Core side pops and compares
  always @(negedge core_clk) begin
    beat_pop <= pop_allowed && sweep_done && (($urandom(seed) % 4) != 0);
    seed = seed + 1;
  end

  always @(posedge core_clk) begin
    logic [72:0] head;
    if (core_reset_n && beat_valid && beat_pop) begin
      popped++;
      if (expected.size() == 0) begin
        check(1'b0, "beat popped from an empty queue");
      end else begin
        head = expected.pop_front();
        if (head[72]) begin
          check(beat_drop && beat_data == head[63:0], "dropped beat differs");
        end else begin
          check(!beat_drop && {beat_last, beat_first, beat_stream, beat_data} == head[71:0],
                $sformatf("beat differs: got %b%b %0d, expected %b%b %0d", beat_last, beat_first,
                          beat_stream, head[71], head[70], head[69:64]));
        end
      end
    end
  end

  function automatic logic [4:0] binary(input logic [4:0] gray);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
  endfunction

  // A synchronized copy may advance by two steps between edges of the other clock, or by
  // three after a late first stage, and any other change is a jump
  function automatic bit jumped(input logic [4:0] now, input logic [4:0] earlier);
    return 5'(binary(now) - binary(earlier)) > 5'd3;
  endfunction

  // Gray pointers jump only in a clear, and never while the other side compares them
  bit watching = 1'b0;
  logic [4:0] previous_write_gray = '0;
  logic [4:0] previous_read_gray = '0;
  logic [4:0] previous_write_gray_core = '0;
  logic [4:0] previous_read_gray_fe = '0;
  logic       previous_clear_start = 1'b1;
  logic       previous_request_core = 1'b1;
  always @(posedge fe_clk) begin
    if (watching && !previous_clear_start) begin
      check($countones(u_dut.write_gray ^ previous_write_gray) <= 1, "write pointer moved by more than one bit");
    end
    if (watching && fe_rst_n && model_core_running[1] && !model_busy) begin
      check(!jumped(u_dut.read_gray_fe, previous_read_gray_fe), "read pointer jumped while the write side compared it");
    end
    previous_write_gray = u_dut.write_gray;
    previous_read_gray_fe = u_dut.read_gray_fe;
    previous_clear_start = model_clear_start;
  end
  always @(posedge core_clk) begin
    if (watching && !previous_request_core) begin
      check($countones(u_dut.read_gray ^ previous_read_gray) <= 1, "read pointer moved by more than one bit");
    end
    if (watching && core_reset_n && sweep_done && !model_reader_stopped) begin
      check(!jumped(u_dut.write_gray_core, previous_write_gray_core), "write pointer jumped while the read side compared it");
    end
    previous_read_gray = u_dut.read_gray;
    previous_write_gray_core = u_dut.write_gray_core;
    previous_request_core = model_request_core[1];
  end

  // Stimulus changes 1 ps after an edge, clear of the sampling flops
  task automatic fe_cycles(input int count);
    repeat (count) @(posedge fe_clk);
    #1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic send(input logic [7:0] stream);
    fe_tvalid <= 1'b1;
    fe_tuser <= stream;
    fe_tdata <= {$urandom(seed), $urandom(seed + 1)};
    seed = seed + 2;
    @(posedge fe_clk);
    while (!fe_tready) begin
      @(posedge fe_clk);
    end
    #1;
    fe_tvalid <= 1'b0;
  endtask

  task automatic send_frame(input int streams, input bit half);
    int order [$];
    for (int stream = 0; stream < 64; stream++) begin
      if (!(half && stream[3])) begin
        order.push_back(stream);
      end
    end
    order.shuffle();
    for (int index = 0; index < streams && index < order.size(); index++) begin
      send(order[index][7:0]);
    end
  endtask

  task automatic drain;
    core_cycles(200);
    check(expected.size() == 0 && !beat_valid, $sformatf("%0d beats left in the queue", expected.size()));
  endtask

  task automatic stream(input bit half);
    while (streaming) begin
      logic [7:0] stream_index;
      stream_index = 8'($urandom(seed) % 64);
      seed = seed + 1;
      if (half) begin
        stream_index[3] = 1'b0;
      end
      send(stream_index);
    end
  endtask

  // One reset held for twelve clk_fe cycles, the other pulsed inside it or across its end
  task automatic overlap(input bit front_end_inside, input int inner_cycles, input realtime offset, input bit half);
    int clears_before;
    clears_before = clears;
    pop_allowed = 1'b0;
    send_frame(6, half);
    pop_allowed = inner_cycles[0];
    streaming = 1'b1;
    fork
      stream(half);
    join_none
    fe_cycles(3);

    fork
      begin
        if (front_end_inside) begin
          core_cycles(1);
          core_reset_n <= 1'b0;
          #(12 * 1562.5);
          core_cycles(1);
          core_reset_n <= 1'b1;
        end else begin
          fe_cycles(1);
          fe_rst_n <= 1'b0;
          #(12 * 1562.5);
          fe_cycles(1);
          fe_rst_n <= 1'b1;
        end
      end
      begin
        #(offset);
        if (front_end_inside) begin
          fe_cycles(1);
          fe_rst_n <= 1'b0;
          fe_cycles(inner_cycles);
          fe_rst_n <= 1'b1;
        end else begin
          core_cycles(1);
          core_reset_n <= 1'b0;
          core_cycles(inner_cycles);
          core_reset_n <= 1'b1;
        end
      end
    join

    // Beats after the clear, then the queue drained
    fe_cycles(20);
    streaming = 1'b0;
    pop_allowed = 1'b1;
    wait fork;
    core_cycles(400);
    overlaps++;
    if (clears != clears_before) begin
      overlaps_cleared++;
    end
    check(expected.size() == 0 && !beat_valid,
          $sformatf("%0d beats left after an overlap (%0d cycles inner, %0t offset)", expected.size(), inner_cycles,
                    offset));
    check(u_dut.write_gray == u_dut.read_gray && u_dut.write_gray_core == u_dut.read_gray
          && u_dut.read_gray_fe == u_dut.write_gray,
          $sformatf("pointers apart after an overlap: write %b, read %b", u_dut.write_gray, u_dut.read_gray));
  endtask

  // Inner pulse starts after the outer reset asserts, the last two across its end
  localparam realtime OFFSETS [6] = '{0.0, 577.0, 4081.0, 9203.0, 16094.0, 18371.0};

  initial begin
    #(2.0e9);
    $fatal(1, "ingress_fifo_tb: watchdog at 2 ms");
  end

  initial begin
    int tready_low_after;
    fe_cycles(10);
    fe_rst_n <= 1'b1;
    core_reset_n <= 1'b1;
    fe_cycles(5);
    watching = 1'b1;

    // Full-rate frames, with inactive beats and a repeated stream
    for (int frame = 0; frame < 4; frame++) begin
      send_frame(64, 1'b0);
    end
    send(8'd70);
    send_frame(20, 1'b0);
    send(8'd200);
    send_frame(64, 1'b0);
    drain();

    // Half-rate frames
    half_select = 1'b1;
    fe_cycles(5);
    for (int frame = 0; frame < 4; frame++) begin
      send_frame(32, 1'b1);
    end
    send(8'd9);
    send_frame(32, 1'b1);
    drain();
    half_select = 1'b0;
    fe_cycles(5);

    // Full queue held through a core reset
    pop_allowed = 1'b0;
    send_frame(10, 1'b0);
    check(!fe_tready || expected.size() < 16, "queue overfilled");
    fork
      send_frame(30, 1'b0);
    join_none
    fe_cycles(30);
    check(!fe_tready && expected.size() == 16, "full queue not held");
    core_cycles(1);
    core_reset_n <= 1'b0;
    core_cycles(40);
    check(expected.size() == 16, "core reset lost queued beats");
    core_reset_n <= 1'b1;
    pop_allowed = 1'b1;
    wait fork;
    drain();

    // Core reset with the queue not full drops fe_tready within three clk_fe cycles
    fe_tvalid <= 1'b1;
    fe_tuser <= 8'd99;
    core_cycles(1);
    core_reset_n <= 1'b0;
    tready_low_after = 0;
    @(posedge fe_clk);
    while (fe_tready) begin
      tready_low_after++;
      @(posedge fe_clk);
    end
    check(tready_low_after <= 3, $sformatf("fe_tready low after %0d clk_fe cycles", tready_low_after));
    #1;
    fe_tvalid <= 1'b0;
    core_cycles(20);
    core_reset_n <= 1'b1;
    drain();

    // Front-end reset in mid-frame, the core drains and the next beat is first
    send_frame(20, 1'b0);
    fe_rst_n <= 1'b0;
    fe_cycles(1);
    check(!fe_tready, "fe_tready high in front-end reset");
    fe_cycles(10);
    fe_rst_n <= 1'b1;
    fe_cycles(1);
    check(fe_tready, "fe_tready not high in the first cycle after the front-end reset");
    send_frame(64, 1'b0);
    drain();

    // Both resets together empty the queue
    pop_allowed = 1'b0;
    send_frame(12, 1'b0);
    fe_rst_n <= 1'b0;
    core_reset_n <= 1'b0;
    fe_cycles(20);
    expected.delete();
    fe_rst_n <= 1'b1;
    core_reset_n <= 1'b1;
    pop_allowed = 1'b1;
    core_cycles(10);
    check(!beat_valid, "queue not cleared by both resets");
    send_frame(64, 1'b0);
    send_frame(64, 1'b0);
    drain();

    // Overlapping resets, each order, at both core rates
    for (int rate = 0; rate < 2; rate++) begin
      half_select = rate[0];
      core_half_period = rate[0] ? 888.9 : 444.45;
      fe_cycles(5);
      foreach (OFFSETS[offset_index]) begin
        for (int inner_cycles = 1; inner_cycles <= 5; inner_cycles++) begin
          overlap(1'b1, inner_cycles, OFFSETS[offset_index], rate[0]);
        end
        for (int inner_cycles = 1; inner_cycles <= 6; inner_cycles++) begin
          overlap(1'b0, inner_cycles, OFFSETS[offset_index], rate[0]);
        end
      end
    end
    half_select = 1'b0;
    core_half_period = 444.45;
    fe_cycles(5);
    send_frame(64, 1'b0);
    drain();

    $display("ingress_fifo_tb: %0d overlaps, %0d of them cleared", overlaps, overlaps_cleared);
    $display("ingress_fifo_tb: %0d beats compared", popped);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ingress_fifo_tb failed");
    end
    $finish;
  end

endmodule
