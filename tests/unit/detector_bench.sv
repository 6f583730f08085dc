// Autocorrelator and detector fed from a beat file
module detector_bench;
  import marsabit_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic reset_n;
  config_t cfg;
  logic cfg_loaded;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [5:0]  beat_stream;
  logic        beat_first, beat_last, beat_drop, beat_pop;
  logic        sweep_done, drop_pulse, beat_pulse;
  logic        acc_valid, acc_first, acc_last;
  logic [5:0]  acc_stream;
  logic [20:0] acc_sr, acc_si;
  logic [19:0] acc_p;
  logic [31:0] acc_pair;
  logic        correlation_done;
  logic        capture_valid;
  logic [5:0]  capture_stream;
  logic [31:0] capture_pair;
  logic [4:0]  capture_index;
  logic [23:0] offset_word;
  logic        offset_pulse;
  logic [15:0] magnitude;
  logic        correlation_start;
  logic [15:0] burst_mask;
  logic        burst_half, burst_error;
  logic [7:0]  burst_number;
  logic        proto_pulse, burst_pulse;
  burst_state_t state;

  autocorrelator u_auto (
    .core_clk(clk), .core_reset_n(reset_n), .scan_en(1'b0), .cfg(cfg), .cfg_loaded(cfg_loaded),
    .beat_valid(beat_valid), .beat_data(beat_data), .beat_stream(beat_stream), .beat_first(beat_first),
    .beat_last(beat_last), .beat_drop(beat_drop), .beat_pop(beat_pop), .sweep_done(sweep_done),
    .drop_pulse(drop_pulse), .beat_pulse(beat_pulse), .acc_valid(acc_valid), .acc_stream(acc_stream),
    .acc_sr(acc_sr), .acc_si(acc_si), .acc_p(acc_p), .acc_pair(acc_pair), .acc_first(acc_first), .acc_last(acc_last));

  detector u_detect (
    .core_clk(clk), .core_reset_n(reset_n), .cfg(cfg), .fast_enable_n(cfg.half),
    .acc_valid(acc_valid), .acc_stream(acc_stream), .acc_sr(acc_sr), .acc_si(acc_si), .acc_p(acc_p),
    .acc_pair(acc_pair), .acc_first(acc_first), .acc_last(acc_last), .correlation_done(correlation_done),
    .capture_valid(capture_valid), .capture_stream(capture_stream), .capture_pair(capture_pair),
    .capture_index(capture_index), .offset_word(offset_word), .offset_pulse(offset_pulse), .magnitude(magnitude),
    .correlation_start(correlation_start), .burst_mask(burst_mask), .burst_half(burst_half),
    .burst_error(burst_error), .burst_number(burst_number), .proto_pulse(proto_pulse), .burst_pulse(burst_pulse),
    .state(state));

  // Beat source, emptied like the ingress FIFO
  localparam int MAX_BEATS = 400000;
  logic [63:0] file_data [MAX_BEATS];
  int          file_idle [MAX_BEATS];
  logic [8:0]  file_flags [MAX_BEATS];
  int          beat_count;
  int          head;
  int          idle_left;
  int          cycle;
  int          correlate_frames;
  int          correlate_closes;
  int          max_queue;
  int          out_file;
  int          pop_file;

  assign beat_valid = head < beat_count && idle_left == 0 && reset_n;
  assign beat_data = file_data[head];
  assign beat_stream = file_flags[head][5:0];
  assign beat_first = file_flags[head][6];
  assign beat_last = file_flags[head][7];
  assign beat_drop = file_flags[head][8];

  // Correlation stand-in: done at the close that ends CORRELATE in the model
  assign correlation_done = u_detect.u_control.close && state == STATE_CORRELATE && correlate_closes == correlate_frames - 1;

  initial begin
    int fd, code, idle, flags;
    logic [63:0] data;
    logic [127:0] config_word;
    fd = $fopen("config.txt", "r");
    code = $fscanf(fd, "%h %d\n", config_word, correlate_frames);
    $fclose(fd);
    cfg = config_t'(config_word[$bits(config_t)-1:0]);
    beat_count = 0;
    fd = $fopen("beats.txt", "r");
    while ($fscanf(fd, "%d %h %h\n", idle, flags, data) == 3) begin
      file_idle[beat_count] = idle;
      file_flags[beat_count] = 9'(flags);
      file_data[beat_count] = data;
      beat_count++;
    end
    $fclose(fd);
    out_file = $fopen("out.txt", "w");
    pop_file = $fopen("pops.txt", "w");
    reset_n = 1'b0;
    cfg_loaded = 1'b0;
    head = 0;
    idle_left = 0;
    cycle = 0;
    correlate_closes = 0;
    max_queue = 0;
    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    repeat (20) @(negedge clk);
    cfg_loaded = 1'b1;
    wait (head == beat_count);
    repeat (200) @(negedge clk);
    $fdisplay(out_file, "END %0d %0d %0d", state, max_queue, cycle);
    $fclose(out_file);
    $fclose(pop_file);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (beat_pop) begin
      $fdisplay(pop_file, "%0d %0d", head, cycle);
      head <= head + 1;
      idle_left <= (head + 1 < beat_count && file_idle[head+1] > 0) ? file_idle[head+1] : 0;
    end else if (idle_left > 0 && reset_n && cfg_loaded && sweep_done) begin
      idle_left <= idle_left - 1;
    end
    if (u_detect.u_control.close && state == STATE_CORRELATE) begin
      correlate_closes <= correlation_done ? 0 : correlate_closes + 1;
    end
    if (int'(u_detect.u_queue.count) > max_queue) begin
      max_queue <= int'(u_detect.u_queue.count);
    end
    if (acc_valid) begin
      $fdisplay(out_file, "A %0d %0d %0d %0d %0d %h", cycle, acc_stream, $signed(acc_sr), $signed(acc_si), acc_p, acc_pair);
    end
    if (burst_pulse) begin
      $fdisplay(out_file, "B %0d %h %0d %0d", cycle, burst_mask, burst_number, burst_half);
    end
    if (offset_pulse) begin
      $fdisplay(out_file, "O %0d %h %0d", cycle, offset_word, magnitude);
    end
    if (capture_valid) begin
      $fdisplay(out_file, "C %0d %0d %h %0d", cycle, capture_stream, capture_pair, capture_index);
    end
    if (correlation_start) begin
      $fdisplay(out_file, "S %0d %h %0d %0d %0d", cycle, burst_mask, burst_half, burst_error, burst_number);
    end
    if (proto_pulse) begin
      $fdisplay(out_file, "P %0d", cycle);
    end
    if (u_detect.held_valid) begin
      $fdisplay(out_file, "H %0d %0d %0d", cycle, u_detect.held_tag.stream, u_detect.held);
    end
    if (drop_pulse) begin
      $fdisplay(out_file, "D %0d", cycle);
    end
  end
endmodule
