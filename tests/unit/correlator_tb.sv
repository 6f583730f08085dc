// Unit bench of the L-LTF capture and the cross-correlator
module correlator_tb;

  parameter int LANES = 16;
  parameter int CASES = 6;

  localparam int TIMEOUT = 6000;

  logic core_clk = 1'b0;
  logic core_reset_n = 1'b0;

  always #5 core_clk = !core_clk;

  // Units under test
  logic             capture_valid = 1'b0;
  logic [5:0]       capture_stream = '0;
  logic [31:0]      capture_pair = '0;
  logic [4:0]       capture_index = '0;
  logic [23:0]      offset_word = '0;
  logic             correlation_start = 1'b0;
  logic [15:0]      burst_mask = '0;
  logic             burst_half = 1'b0;

  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0][63:0] read_data;
  logic             xcorr_done;
  logic [3:0]       fine_timing;
  logic [15:0]      peak_energy;

  ltf_capture u_capture (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (1'b0),
    .capture_valid     (capture_valid),
    .capture_stream    (capture_stream),
    .capture_pair      (capture_pair),
    .capture_index     (capture_index),
    .offset_word       (offset_word),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data)
  );

  cross_correlator #(.LANES(LANES)) u_xcorr (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (1'b0),
    .correlation_start (correlation_start),
    .burst_mask        (burst_mask),
    .burst_half        (burst_half),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .xcorr_done        (xcorr_done),
    .fine_timing       (fine_timing),
    .peak_energy       (peak_energy)
  );

  // Reference taps, read from the generated table
  logic [5:0]        probe_tap;
  logic signed [3:0] probe_i;
  logic signed [3:0] probe_q;

  ltf_reference u_taps (
    .tap   (probe_tap),
    .ref_i (probe_i),
    .ref_q (probe_q)
  );

  int tap_i [48];
  int tap_q [48];
  int cosine [256];
  int sine [256];

  // Samples of the current case, as sent and as derotated by the reference
  int sent_i [64][64];
  int sent_q [64][64];
  int rotated_i [64][64];
  int rotated_q [64][64];
  longint expected_total [16];
  longint expected_max;
  int expected_timing;

  int errors = 0;

  function automatic int clamp(input longint value, input int low, input int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return int'(value);
  endfunction

  function automatic int floor_shift(input longint value, input int bits);
    return int'(value >>> bits);
  endfunction

  function automatic bit stream_active(input int stream, input bit half);
    return !half || (stream % 16) < 8;
  endfunction

  // Straightforward derotation and correlation
  task automatic compute_expected(input bit half, input logic [15:0] mask, input logic [23:0] theta);
    for (int stream = 0; stream < 64; stream++) begin
      for (int sample = 0; sample < 64; sample++) begin
        longint phase;
        int index;
        phase = (-longint'($signed(theta)) * sample) & 64'hFFFFFF;
        index = int'(((phase + 32768) >> 16) & 255);
        rotated_i[stream][sample] = clamp(floor_shift(longint'(sent_i[stream][sample]) * cosine[index] - longint'(sent_q[stream][sample]) * sine[index] + 64, 7), -128, 127);
        rotated_q[stream][sample] = clamp(floor_shift(longint'(sent_i[stream][sample]) * sine[index] + longint'(sent_q[stream][sample]) * cosine[index] + 64, 7), -128, 127);
      end
    end

    for (int lag = 0; lag < 16; lag++) begin
      expected_total[lag] = 0;
    end
    for (int stream = 0; stream < 64; stream++) begin
      if (!stream_active(stream, half) || !mask[stream % 16]) begin
        continue;
      end
      for (int lag = 0; lag < 16; lag++) begin
        longint real_sum;
        longint imag_sum;
        longint real_rounded;
        longint imag_rounded;
        real_sum = 0;
        imag_sum = 0;
        for (int m = 0; m < 48; m++) begin
          real_sum += tap_i[m] * rotated_i[stream][lag + m] + tap_q[m] * rotated_q[stream][lag + m];
          imag_sum += tap_i[m] * rotated_q[stream][lag + m] - tap_q[m] * rotated_i[stream][lag + m];
        end
        real_rounded = clamp((real_sum + 32) >>> 6, -2048, 2047);
        imag_rounded = clamp((imag_sum + 32) >>> 6, -2048, 2047);
        expected_total[lag] += real_rounded * real_rounded + imag_rounded * imag_rounded;
      end
    end

    expected_max = 0;
    for (int lag = 0; lag < 16; lag++) begin
      if (expected_total[lag] > expected_max) begin
        expected_max = expected_total[lag];
      end
    end
    expected_timing = 0;
    for (int lag = 15; lag >= 0; lag--) begin
      if (4 * expected_total[lag] >= expected_max) begin
        expected_timing = lag;
      end
    end
  endtask

  // Case data: noise, or the reference at a random delay turned by the offset
  task automatic make_samples(input bit tone, input logic [23:0] theta);
    int delay;
    int amplitude;
    delay = $urandom_range(0, 15);
    amplitude = $urandom_range(4, 18);
    for (int stream = 0; stream < 64; stream++) begin
      for (int sample = 0; sample < 64; sample++) begin
        real signal_i;
        real signal_q;
        real angle;
        int position;
        position = sample - delay;
        signal_i = $itor($signed($urandom_range(0, 40)) - 20);
        signal_q = $itor($signed($urandom_range(0, 40)) - 20);
        if (!tone) begin
          signal_i = $itor($signed($urandom_range(0, 255)) - 128);
          signal_q = $itor($signed($urandom_range(0, 255)) - 128);
        end else if (position >= 0 && position < 48) begin
          signal_i += amplitude * tap_i[position];
          signal_q += amplitude * tap_q[position];
        end
        angle = 2.0 * 3.14159265358979 * $itor($signed(theta)) * sample / 16777216.0;
        sent_i[stream][sample] = clamp(longint'($rtoi($floor(signal_i * $cos(angle) - signal_q * $sin(angle) + 0.5))), -128, 127);
        sent_q[stream][sample] = clamp(longint'($rtoi($floor(signal_i * $sin(angle) + signal_q * $cos(angle) + 0.5))), -128, 127);
      end
    end
  endtask

  // One capture of 32 frames, streams in random order with idle cycles
  task automatic send_capture(input bit half);
    int order [$];
    for (int frame = 0; frame < 32; frame++) begin
      order.delete();
      for (int stream = 0; stream < 64; stream++) begin
        if (stream_active(stream, half)) begin
          order.push_back(stream);
        end
      end
      order.shuffle();
      foreach (order[position]) begin
        while ($urandom_range(0, 3) == 0) begin
          capture_valid <= 1'b0;
          @(posedge core_clk);
        end
        capture_valid <= 1'b1;
        capture_stream <= 6'(order[position]);
        capture_index <= 5'(frame);
        capture_pair <= {8'(sent_q[order[position]][2 * frame + 1]), 8'(sent_i[order[position]][2 * frame + 1]),
                         8'(sent_q[order[position]][2 * frame]), 8'(sent_i[order[position]][2 * frame])};
        @(posedge core_clk);
      end
    end
    capture_valid <= 1'b0;
  endtask

  function automatic logic [63:0] memory_word(input int chain, input int address);
    case (chain)
      0: return u_capture.g_chain[0].u_memory.u_macro.memory[address];
      1: return u_capture.g_chain[1].u_memory.u_macro.memory[address];
      2: return u_capture.g_chain[2].u_memory.u_macro.memory[address];
      default: return u_capture.g_chain[3].u_memory.u_macro.memory[address];
    endcase
  endfunction

  task automatic check_memories(input bit half);
    for (int stream = 0; stream < 64; stream++) begin
      if (!stream_active(stream, half)) begin
        continue;
      end
      for (int word = 0; word < 16; word++) begin
        logic [63:0] stored;
        logic [63:0] expected;
        stored = memory_word(stream / 16, (stream % 16) * 16 + word);
        for (int sample = 0; sample < 4; sample++) begin
          expected[16 * sample +: 16] = {8'(rotated_q[stream][4 * word + sample]), 8'(rotated_i[stream][4 * word + sample])};
        end
        if (stored !== expected) begin
          errors++;
          if (errors < 10) begin
            $display("error: stream %0d word %0d holds %h, expected %h", stream, word, stored, expected);
          end
        end
      end
    end
  endtask

  task automatic corrupt_memory();
    u_capture.g_chain[0].u_memory.u_macro.memory[16][7:0] = u_capture.g_chain[0].u_memory.u_macro.memory[16][7:0] ^ 8'h40;
  endtask

  // Lane clock gates, all closed once the correlation is done
  logic [LANES-1:0] gate_enable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_gate
    assign gate_enable[lane] = u_xcorr.g_lane[lane].u_lane.gate_enable;
  end

  // Cycle stamps of the start and of the done pulse
  longint now = 0;
  longint start_time = 0;
  longint done_time = 0;

  always_ff @(posedge core_clk) begin
    now <= now + 1;
    if (correlation_start) begin
      start_time <= now;
    end
    if (xcorr_done) begin
      done_time <= now;
    end
  end

  initial begin
    int cycles;
    int waited;
    int seed;
    bit half;
    logic [23:0] theta;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int m = 0; m < 48; m++) begin
      probe_tap = 6'(m);
      #1;
      tap_i[m] = int'(probe_i);
      tap_q[m] = int'(probe_q);
    end
    for (int index = 0; index < 256; index++) begin
      cosine[index] = $rtoi($floor(127.0 * $cos(2.0 * 3.14159265358979 * index / 256.0) + 0.5));
      sine[index] = $rtoi($floor(127.0 * $sin(2.0 * 3.14159265358979 * index / 256.0) + 0.5));
    end

    repeat (4) @(posedge core_clk);
    core_reset_n <= 1'b1;
    repeat (4) @(posedge core_clk);

    for (int number = 0; number < CASES; number++) begin
      half = number % 2 == 1;
      theta = 24'($signed($urandom_range(0, 1 << 21)) - (1 << 20));
      burst_half <= half;
      burst_mask <= number < 2 ? 16'hFFFF : 16'($urandom_range(1, 65535));
      offset_word <= theta;
      make_samples(number >= 2, theta);
      repeat (2) @(posedge core_clk);

      send_capture(half);
      correlation_start <= 1'b1;
      @(posedge core_clk);
      correlation_start <= 1'b0;
      compute_expected(half, burst_mask, theta);

      // Memories once the capture has drained, then optionally one bad word of stream 1
      repeat (8) @(posedge core_clk);
      check_memories(half);
      if ($test$plusargs("corrupt")) begin
        corrupt_memory();
      end

      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
      end while (!xcorr_done && waited < TIMEOUT);
      if (!xcorr_done) begin
        $fatal(1, "error: no xcorr_done within %0d cycles", TIMEOUT);
      end
      @(posedge core_clk);
      #1;
      cycles = int'(done_time - start_time);

      for (int lag = 0; lag < 16; lag++) begin
        longint total;
        total = longint'({u_xcorr.u_energy.total_high[lag], u_xcorr.u_energy.total_low[lag]});
        if (total != expected_total[lag]) begin
          errors++;
          $display("error: ETOT(%0d) = %0d, expected %0d", lag, total, expected_total[lag]);
        end
      end
      if (longint'(u_xcorr.energy_max) != expected_max) begin
        errors++;
        $display("error: EMAX = %0d, expected %0d", u_xcorr.energy_max, expected_max);
      end
      if (gate_enable != '0) begin
        errors++;
        $display("error: lane clock gates %b still open", gate_enable);
      end
      if (int'(fine_timing) != expected_timing || longint'(peak_energy) != (expected_max >> 14)) begin
        errors++;
        $display("error: fine timing %0d peak %0d, expected %0d and %0d", fine_timing, peak_energy, expected_timing, expected_max >> 14);
      end
      $display("LANES %0d case %0d half %0d mask %h: cycles %0d, fine timing %0d, peak energy %0d",
               LANES, number, half, burst_mask, cycles, fine_timing, peak_energy);
      repeat ($urandom_range(1, 20)) @(posedge core_clk);
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: LANES %0d, %0d cases", LANES, CASES);
    $finish;
  end

endmodule
