// Ingress FIFO: frame flags, order under back-pressure, Gray pointer steps, both resets
`timescale 1ps / 1ps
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

  int failures = 0;
  int checks = 0;
  int popped = 0;
  int seed = 11;
  logic [72:0] expected [$];
  logic [63:0] model_seen = '0;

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

  always #781 fe_clk = !fe_clk;
  always #444 core_clk = !core_clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Reference frame tracking on every accepted beat
  always @(posedge fe_clk) begin
    logic active;
    logic first;
    logic last;
    logic [63:0] after;
    logic [63:0] mask;
    if (!fe_rst_n) begin
      model_seen = '0;
    end else if (fe_tvalid && fe_tready) begin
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
  end

  // Core side pops and compares
  always @(negedge core_clk) begin
    beat_pop <= pop_allowed && (($urandom(seed) % 4) != 0);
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

  // Gray pointers move by one bit per edge unless both resets are asserted
  logic [4:0] previous_write_gray = '0;
  logic [4:0] previous_read_gray = '0;
  always @(posedge fe_clk) begin
    if (fe_rst_n || core_reset_n) begin
      check($countones(u_dut.write_gray ^ previous_write_gray) <= 1, "write pointer moved by more than one bit");
    end
    previous_write_gray = u_dut.write_gray;
  end
  always @(posedge core_clk) begin
    if (fe_rst_n || core_reset_n) begin
      check($countones(u_dut.read_gray ^ previous_read_gray) <= 1, "read pointer moved by more than one bit");
    end
    previous_read_gray = u_dut.read_gray;
  end

  task automatic send(input logic [7:0] stream);
    fe_tvalid <= 1'b1;
    fe_tuser <= stream;
    fe_tdata <= {$urandom(seed), $urandom(seed + 1)};
    seed = seed + 2;
    @(posedge fe_clk);
    while (!fe_tready) begin
      @(posedge fe_clk);
    end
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
    repeat (200) @(posedge core_clk);
    check(expected.size() == 0 && !beat_valid, $sformatf("%0d beats left in the queue", expected.size()));
  endtask

  initial begin
    int tready_low_after;
    repeat (10) @(posedge fe_clk);
    fe_rst_n <= 1'b1;
    core_reset_n <= 1'b1;
    repeat (5) @(posedge fe_clk);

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
    repeat (5) @(posedge fe_clk);
    for (int frame = 0; frame < 4; frame++) begin
      send_frame(32, 1'b1);
    end
    send(8'd9);
    send_frame(32, 1'b1);
    drain();
    half_select = 1'b0;
    repeat (5) @(posedge fe_clk);

    // Full queue held through a core reset
    pop_allowed = 1'b0;
    send_frame(10, 1'b0);
    check(!fe_tready || expected.size() < 16, "queue overfilled");
    fork
      send_frame(30, 1'b0);
    join_none
    repeat (30) @(posedge fe_clk);
    check(!fe_tready && expected.size() == 16, "full queue not held");
    @(posedge core_clk);
    core_reset_n <= 1'b0;
    repeat (40) @(posedge core_clk);
    check(expected.size() == 16, "core reset lost queued beats");
    core_reset_n <= 1'b1;
    pop_allowed = 1'b1;
    wait fork;
    drain();

    // Core reset with the queue not full drops fe_tready within three clk_fe cycles
    fe_tvalid <= 1'b1;
    fe_tuser <= 8'd99;
    @(posedge core_clk);
    core_reset_n <= 1'b0;
    tready_low_after = 0;
    @(posedge fe_clk);
    while (fe_tready) begin
      tready_low_after++;
      @(posedge fe_clk);
    end
    check(tready_low_after <= 3, $sformatf("fe_tready low after %0d clk_fe cycles", tready_low_after));
    fe_tvalid <= 1'b0;
    repeat (20) @(posedge core_clk);
    core_reset_n <= 1'b1;
    drain();

    // Front-end reset in mid-frame, the core drains and the next beat is first
    send_frame(20, 1'b0);
    fe_rst_n <= 1'b0;
    @(posedge fe_clk);
    check(!fe_tready, "fe_tready high in front-end reset");
    repeat (10) @(posedge fe_clk);
    fe_rst_n <= 1'b1;
    @(posedge fe_clk);
    #1;
    check(fe_tready, "fe_tready not high in the first cycle after the front-end reset");
    send_frame(64, 1'b0);
    drain();

    // Both resets together empty the queue
    pop_allowed = 1'b0;
    send_frame(12, 1'b0);
    fe_rst_n <= 1'b0;
    core_reset_n <= 1'b0;
    repeat (20) @(posedge fe_clk);
    expected.delete();
    fe_rst_n <= 1'b1;
    core_reset_n <= 1'b1;
    pop_allowed = 1'b1;
    repeat (10) @(posedge core_clk);
    check(!beat_valid, "queue not cleared by both resets");
    send_frame(64, 1'b0);
    send_frame(64, 1'b0);
    drain();

    $display("ingress_fifo_tb: %0d beats compared", popped);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ingress_fifo_tb failed");
    end
    $finish;
  end

endmodule
