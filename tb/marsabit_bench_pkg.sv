// Marsabit-SYNC test sequences and checks
`timescale 1ns/1ps

package marsabit_bench_pkg;
  import marsabit_tb_pkg::*;
  import marsabit_agents_pkg::*;

  // A configuration copy may be in flight for a while after a write or reset
  localparam realtime COPY_SETTLE_NS = 400.0;

  // Own traffic, a tone of 1/256 turn per sample
  localparam int TONE_AMPLITUDE = 96;
  localparam logic [23:0] TONE_OFFSET = 24'h01_0000;
  localparam int TONE_TOLERANCE = 1024;
  localparam int TONE_FRAMES = 52;
  localparam realtime READY_DROP_NS = 0.9 + 4.0 * FE_PERIOD_NS + 0.8;
  localparam int REARM_LIMIT = 100;

  // Short bursts (hold 1, one chain, grow 1, estimate 1, delay 1, rearm after one quiet frame)
  localparam logic [31:0] SHORT_OCCUPY = 32'h0001_0101;
  localparam logic [31:0] SHORT_WINDOW = 32'h0000_0101;
  localparam logic [31:0] SHORT_REARM = 32'hFFFF_0001;

  // Core reset points in the resume case
  localparam int MID_TRAFFIC_BEAT = 64 * 10 + 17;
  localparam int MID_FRAME_BEAT = 64 * 22 + 40;

  localparam int CORE_PULSES = 6;
  localparam int FE_RESETS = 12;

  // rpt_ready positions around a rate switch, in clk_fast cycles after the write
  localparam int READY_FIRST = -4;
  localparam int READY_LAST = 8;

  // A report at a free port is first sampled high two clk_fast edges after it completes
  localparam int SHOW_CYCLES = 2;

  // clk_fe repeats every two cycles, and bursts of the race start at one point of the pattern
  localparam longint FE_PAIR_PS = 3125;
  localparam longint PATTERN_PHASE_PS = 100;

  // Zero frames ahead of the tone in the model's burst (case own_tone)
  localparam int MODEL_LEAD_FRAMES = 8;

  // Take positions around a report completion in the report race, in clk_fast
  // cycles. A take before -1 has moved the waiting report before the completion,
  // and one after +2 comes after the staged report's core_clk edge at either rate.
  localparam int RACE_FIRST = -1;
  localparam int RACE_LAST = 2;

  // Outer pulses of the reset overlap, each in its own clock's cycles
  localparam int OUTER_FE_CYCLES = 12;
  localparam int OUTER_CORE_CYCLES = 24;

  // Inactive beats queued in the FIFO while the core is in reset
  localparam int QUEUED_BEATS = 2;

  // Switch points: the eight burst states, then an offset held in the CORDIC
  // and one leaving its last stage on the first edge of the new rate
  localparam int BURST_STATES = 8;
  localparam int MID_OFFSET = 8;
  localparam int OFFSET_LEAVING = 9;
  localparam int SWITCH_FRAME_LIMIT = 200;
  localparam realtime PCLK_PERIOD_NS = 10.0;

  // From the last estimate beat's acceptance to the select's change for a switch
  // while the CORDIC computes, by the rate left
  localparam realtime MID_LEAD_FULL_NS = 15.0;
  localparam realtime MID_LEAD_HALF_NS = 20.0;
  localparam realtime LEAVING_LEAD_FULL_NS = 17.5;
  localparam realtime LEAVING_LEAD_HALF_NS = 23.5;

  // Core reset points after the pclk edge that samples a status read's setup
  // phase. The core has answered by then: within about four core cycles of
  // that edge, 3.6 ns at full rate and 7 ns at half rate.
  localparam realtime ACROSS_FIRST_FULL_NS = 5.0;
  localparam realtime ACROSS_FIRST_HALF_NS = 8.0;
  localparam realtime ACROSS_LAST_NS = 30.0;
  localparam realtime ACROSS_STEP_NS = 0.5;

  class marsabit_bench;
    virtual marsabit_bench_if vif;
    apb_requester apb;
    stream_source stream;
    port_monitor ports;

    real fast_period_ns;
    realtime watchdog_ns;
    bit half;
    realtime copy_start;
    realtime core_release;
    longint active_at_reset;
    longint case_active_base;
    int quick_status;

    // CTRL.HALF history for the rate in force at a given time
    realtime rate_time [$];
    bit rate_half [$];

    // Writer frame tracking, for the expected STATUS.PROTO
    logic [63:0] seen_streams;
    bit core_frame_open;
    bit proto_expected;

    // Case files and expected outputs
    logic [127:0] stim_mem [STIM_WORDS];
    logic [127:0] expect_mem [EXPECT_WORDS];
    string case_name;
    int stim_length;
    int stim_line;
    int stim_beat;
    int stim_beats;
    int expected_offset_index [$];
    logic [23:0] expected_offset_word [$];
    int expected_report_index [$];
    logic [63:0] expected_report_data [$];
    logic [127:0] expected_counters;

    // Figures
    real worst_offset_cycles;
    real worst_report_ns;

    // Own traffic
    logic [15:0] tone_i [256];
    logic [15:0] tone_q [256];
    int tone_position [64];
    int own_frame_count;
    int own_bursts;
    bit own_burst_half [$];
    int poll_steps;
    bit poll_saw_capture;
    logic [2:0] poll_state;
    bit poll_stop;
    bit traffic_stop;
    logic [31:0] config_values [CONFIG_COUNT];

    // Report race: clk_fast period, clock pattern and the calibration burst's timing
    longint period_ps;
    longint pattern_ps;
    longint report_after_ps;
    longint offset_after_ps;

    // The model's report and offset word of the own tone burst, by rate
    logic [63:0] model_report [2];
    logic [23:0] model_offset [2];

    // Report race: burst numbers waiting (the port's first) and kept
    int race_number;
    int race_drops;
    int race_first;
    int race_queue [$];
    int race_kept [$];

    int overlap_number;

    function new(virtual marsabit_bench_if vif, real fast_period_ns);
      real angle;
      this.vif = vif;
      this.fast_period_ns = fast_period_ns;
      apb = new(vif);
      stream = new(vif);
      ports = new(vif);
      watchdog_ns = 1.0e6;
      half = 1'b0;
      copy_start = 0.0;
      core_release = 0.0;
      active_at_reset = 0;
      case_active_base = 0;
      quick_status = 0;
      seen_streams = '0;
      core_frame_open = 1'b0;
      proto_expected = 1'b0;
      case_name = "";
      stim_length = 0;
      stim_line = 0;
      stim_beat = 0;
      stim_beats = 0;
      expected_counters = '0;
      worst_offset_cycles = 0.0;
      worst_report_ns = 0.0;
      own_frame_count = 0;
      own_bursts = 0;
      poll_steps = 0;
      poll_saw_capture = 1'b0;
      poll_state = STATE_ARMED;
      poll_stop = 1'b0;
      traffic_stop = 1'b0;

      // Low bytes carry junk below the quantizer's LSB
      for (int n = 0; n < 256; n++) begin
        angle = 2.0 * 3.14159265358979 * n / 256.0;
        tone_i[n] = 16'($rtoi($floor(TONE_AMPLITUDE * $cos(angle) + 0.5)) * 256 + (n * 37) % 256);
        tone_q[n] = 16'($rtoi($floor(TONE_AMPLITUDE * $sin(angle) + 0.5)) * 256 + (n * 91) % 256);
      end
      foreach (tone_position[s]) begin
        tone_position[s] = (4 * s) % 256;
      end
    endfunction

    // Drive every input, start the monitors and the watchdog
    task start();
      vif.core_rst_n = 1'b0;
      vif.fe_rst_n = 1'b0;
      vif.apb_presetn = 1'b0;
      vif.rpt_ready = 1'b0;
      -> vif.inputs_changed;
      apb.idle_bus();
      stream.idle_bus();
      fork
        stream.watch_ready();
        ports.run();
        watchdog();
      join_none
    endtask

    task watchdog();
      forever begin
        #1000.0;
        if ($realtime > watchdog_ns) begin
          $display("ERROR: watchdog at %0.1f ns", $realtime);
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    function void set_checks(input bit on);
      stream.check_on = on;
      ports.check_on = on;
    endfunction

    // APB access

    function bit is_config(input logic [11:0] address);
      return address[11:2] >= ADDR_CTRL[11:2] && address[11:2] <= ADDR_REARM[11:2];
    endfunction

    function bit is_status(input logic [11:0] address);
      return address[11:2] >= ADDR_STATUS[11:2] && address[11:2] <= ADDR_BEATS[11:2];
    endfunction

    function bit half_at(input realtime when);
      bit rate;
      rate = 1'b0;
      foreach (rate_time[i]) begin
        if (rate_time[i] <= when) begin
          rate = rate_half[i];
        end
      end
      return rate;
    endfunction

    function void note_rate(input bit rate);
      if (half != rate) begin
        rate_time.push_back($realtime);
        rate_half.push_back(rate);

        // The writer restarts its frame tracking with the new rate
        seen_streams = '0;
      end
      half = rate;
      stream.half = rate;
    endfunction

    // Access expected to succeed
    function void accepted_access(input bit write, input logic [11:0] address,
                                  input logic [31:0] data, input bit error, input int waits,
                                  input bit settled);
      if (error) begin
        fail($sformatf("%s 0x%03h ended with pslverr", access_name(write), address));
      end
      if (write && is_config(address)) begin
        if (settled && waits != 0) begin
          fail($sformatf("config write 0x%03h took %0d wait states", address, waits));
        end
        copy_start = $realtime;
        if (address[11:2] == ADDR_CTRL[11:2]) begin
          note_rate(data[1]);
        end
      end
      if (!write && (address[11:2] == 0 || is_config(address)) && waits != 0) begin
        fail($sformatf("config read 0x%03h took %0d wait states", address, waits));
      end
      if (is_status(address) && waits == 0) begin
        quick_status++;
        if (quick_status == 1) begin
          fail($sformatf("status access 0x%03h completed without the handshake", address));
        end
      end
    endfunction

    task apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      int waits;
      bit settled;
      settled = $realtime - copy_start > COPY_SETTLE_NS;
      apb.transfer(1'b1, address, data, unused, error, waits);
      accepted_access(1'b1, address, data, error, waits, settled);
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      int waits;
      apb.transfer(1'b0, address, 32'h0, data, error, waits);
      accepted_access(1'b0, address, 32'h0, error, waits, 1'b1);
    endtask

    task apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, address, data,
                       expected));
      end
    endtask

    // Access expected to end with pslverr
    task apb_refused(input bit write, input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      int waits;
      apb.transfer(write, address, data, read_data, error, waits);
      if (!error) begin
        fail($sformatf("%s 0x%03h ended without pslverr", access_name(write), address));
      end
      if (!write && read_data !== 32'h0) begin
        fail($sformatf("refused read 0x%03h returned 0x%08h", address, read_data));
      end
    endtask

    task read_status(output logic [31:0] status);
      apb_read(ADDR_STATUS, status);
    endtask

    // Poll STATUS until a bit reaches a level
    task wait_status(input int bit_index, input bit level, input realtime limit_ns,
                     input string what);
      logic [31:0] status;
      realtime deadline;
      deadline = $realtime + limit_ns;
      status = '0;
      forever begin
        read_status(status);
        if (status[bit_index] == level) begin
          break;
        end
        if ($realtime > deadline) begin
          fail($sformatf("%s: STATUS bit %0d not %0d after %0.0f ns (0x%08h)", what, bit_index,
                         level, limit_ns, status));
          break;
        end
      end
    endtask

    // Status registers at their values after a core reset
    task check_status_reset(input bit rate, input longint beats, input string what);
      apb_check(ADDR_STATUS, (32'h1 << STATUS_READY) | (32'(rate) << STATUS_HALF), what);
      apb_check(ADDR_DROPS, 32'h0, what);
      apb_check(ADDR_BURSTS, 32'h0, what);
      apb_check(ADDR_RPT_DROPS, 32'h0, what);
      apb_check(ADDR_OFFSET, 32'h0, what);
      apb_check(ADDR_BEATS, 32'(beats), what);
    endtask

    // W1C of RDROP, then of PROTO
    task clear_sticky(input logic [31:0] status);
      logic [31:0] after;
      apb_write(ADDR_STATUS, 32'h0);
      read_status(after);
      if ((after & 32'h3) !== (status & 32'h3)) begin
        fail($sformatf("writing 0 to STATUS changed it to 0x%08h", after));
      end
      apb_write(ADDR_STATUS, 32'hFFFF_FFFE);
      read_status(after);
      if (after[STATUS_RDROP] || after[STATUS_PROTO] !== status[STATUS_PROTO]) begin
        fail($sformatf("W1C of RDROP left STATUS 0x%08h", after));
      end
      apb_write(ADDR_STATUS, 32'h1);
      read_status(after);
      if ((after & 32'h3) != 0 || !after[STATUS_READY]) begin
        fail($sformatf("W1C of PROTO left STATUS 0x%08h", after));
      end
      proto_expected = 1'b0;
    endtask

    // Resets

    task fast_sync();
      @(posedge vif.clk_fast);
      #(FAST_DRIVE_DELAY);
    endtask

    function void core_reset_released();
      core_release = $realtime;
      copy_start = $realtime;
      core_frame_open = 1'b0;
      proto_expected = 1'b0;
    endfunction

    // All resets together, as at power-up
    task power_up();
      set_checks(1'b0);
      ports.ready_mode = READY_LOW;
      vif.core_rst_n = 1'b0;
      vif.fe_rst_n = 1'b0;
      vif.apb_presetn = 1'b0;
      -> vif.inputs_changed;
      #100.0;

      apb.sync();
      vif.apb_presetn = 1'b1;
      -> vif.inputs_changed;
      stream.sync();
      vif.fe_rst_n = 1'b1;
      -> vif.inputs_changed;
      fast_sync();
      vif.core_rst_n = 1'b1;
      -> vif.inputs_changed;
      core_reset_released();
      note_rate(1'b0);
      frame_reset(1'b1);
      repeat (4) fast_sync();
      set_checks(1'b1);

      wait_status(STATUS_READY, 1'b1, 20000.0, "power-up");
    endtask

    // Core reset pulse from a clk_fast edge where clk_slow rises (phase 1) or falls (phase 0)
    task core_pulse(input int width, input bit slow_phase);
      fast_sync();
      while (vif.clk_slow != slow_phase) begin
        fast_sync();
      end
      set_checks(1'b0);
      vif.core_rst_n = 1'b0;
      -> vif.inputs_changed;
      active_at_reset = stream.accepted_active;
      fork
        ready_drops();
      join_none
      repeat (width) fast_sync();
      vif.core_rst_n = 1'b1;
      -> vif.inputs_changed;
      core_reset_released();
    endtask

    // fe_tready falls after the pin flop, a two-flop synchronizer and the
    // fe_tready flop, so allow four clk_fe cycles plus one clk_fast cycle
    task ready_drops();
      realtime start;
      start = $realtime;
      forever begin
        @(negedge vif.clk_fe);
        if (vif.fe_tready === 1'b0) begin
          break;
        end
      end
      if ($realtime - start > READY_DROP_NS) begin
        fail($sformatf("fe_tready fell %0.2f ns after the core reset", $realtime - start));
      end
    endtask

    // Port outputs cleared after a core reset
    task watch_cleared(input int cycles, input string what);
      bit reported;
      reported = 1'b0;
      repeat (2) fast_sync();
      for (int i = 0; i < cycles; i++) begin
        @(negedge vif.clk_fast);
        if (!reported && (vif.rpt_valid !== 1'b0 || vif.ofs_valid !== 1'b0
                          || vif.ofs_word !== 24'h0)) begin
          fail($sformatf("%s: port outputs not cleared (rpt_valid %b ofs_valid %b ofs_word 0x%06h)",
                         what, vif.rpt_valid, vif.ofs_valid, vif.ofs_word));
          reported = 1'b1;
        end
        set_checks(1'b1);
      end
    endtask

    // A STATUS read right after a core reset waits for it and shows reset values
    task status_after_reset(input string what);
      logic [31:0] status;
      bit error;
      int waits;
      apb.transfer(1'b0, ADDR_STATUS, 32'h0, status, error, waits);
      accepted_access(1'b0, ADDR_STATUS, 32'h0, error, waits, 1'b1);
      if ((status & 32'h0000_7003) != 0) begin
        fail($sformatf("%s: STATUS 0x%08h right after the reset", what, status));
      end
    endtask

    // Frame tracking as the writer does it

    function void frame_reset(input bit core_too);
      seen_streams = '0;
      if (core_too) begin
        core_frame_open = 1'b0;
        proto_expected = 1'b0;
      end
    endfunction

    function void frame_track(input logic [7:0] stream);
      logic [63:0] single;
      bit first;
      if (!stream_active(stream, half)) begin
        return;
      end
      single = 64'h1 << stream[5:0];
      first = seen_streams == 0 || (seen_streams & single) != 0;
      seen_streams = first ? single : seen_streams | single;
      if (first && core_frame_open) begin
        proto_expected = 1'b1;
      end
      core_frame_open = 1'b1;
      if ((seen_streams & active_set(half)) == active_set(half)) begin
        seen_streams = '0;
        core_frame_open = 1'b0;
      end
    endfunction

    // Send a beat and track its frame
    task beat(input int index, input logic [7:0] stream_index, input logic [63:0] data);
      frame_track(stream_index);
      stream.send(index, stream_index, data);
    endtask

    // Case files

    function void load_case(input string name);
      bit ended;
      bit counters_found;

      case_name = name;
      foreach (stim_mem[i]) begin
        stim_mem[i] = '1;
      end
      foreach (expect_mem[i]) begin
        expect_mem[i] = '1;
      end
      $readmemh({"tests/cases/", name, ".stim"}, stim_mem);
      $readmemh({"tests/cases/", name, ".expect"}, expect_mem);

      // Stimulus up to END
      ended = 1'b0;
      stim_beats = 0;
      stim_length = 0;
      for (int i = 0; i < STIM_WORDS && !ended; i++) begin
        case (stim_mem[i][127:120])
          OP_END: begin
            ended = 1'b1;
            stim_length = i;
          end
          OP_BEAT: stim_beats++;
          OP_WRITE, OP_WAIT: ;
          default: begin
            fail($sformatf("%s.stim line %0d: unknown op 0x%02h", name, i,
                           stim_mem[i][127:120]));
            ended = 1'b1;
            stim_length = i;
          end
        endcase
      end
      if (!ended) begin
        fail($sformatf("%s.stim has no END", name));
        stim_length = 0;
      end

      // Expected outputs up to END
      expected_offset_index.delete();
      expected_offset_word.delete();
      expected_report_index.delete();
      expected_report_data.delete();
      ended = 1'b0;
      counters_found = 1'b0;
      for (int i = 0; i < EXPECT_WORDS && !ended; i++) begin
        case (expect_mem[i][127:120])
          KIND_END: ended = 1'b1;
          KIND_OFFSET: begin
            expected_offset_index.push_back(int'(expect_mem[i][119:88]));
            expected_offset_word.push_back(expect_mem[i][23:0]);
          end
          KIND_REPORT: begin
            expected_report_index.push_back(int'(expect_mem[i][119:88]));
            expected_report_data.push_back(expect_mem[i][63:0]);
          end
          KIND_COUNTERS: begin
            expected_counters = expect_mem[i];
            counters_found = 1'b1;
          end
          default: begin
            fail($sformatf("%s.expect line %0d: unknown kind 0x%02h", name, i,
                           expect_mem[i][127:120]));
            ended = 1'b1;
          end
        endcase
      end
      if (!ended) begin
        fail($sformatf("%s.expect has no END", name));
      end
      if (!counters_found) begin
        fail($sformatf("%s.expect has no counters", name));
      end
      if (stim_beats > MAX_BEATS) begin
        fail($sformatf("%s.stim has more beats than the bench holds", name));
      end
      foreach (expected_offset_index[i]) begin
        if (expected_offset_index[i] >= stim_beats) begin
          fail($sformatf("%s.expect names beat %0d of %0d", name, expected_offset_index[i],
                         stim_beats));
        end
      end
      foreach (expected_report_index[i]) begin
        if (expected_report_index[i] >= stim_beats) begin
          fail($sformatf("%s.expect names beat %0d of %0d", name, expected_report_index[i],
                         stim_beats));
        end
      end
      $display("CASE %s: %0d lines, %0d beats, %0d offsets, %0d reports", name, stim_length,
               stim_beats, expected_offset_index.size(), expected_report_index.size());
      stim_line = 0;
      stim_beat = 0;
      stream.clear_log();
      case_active_base = stream.accepted_active;
    endfunction

    // Stimulus lines up to END or to beat stop_beat
    task execute_stim(input int stop_beat);
      logic [127:0] word;
      stream.sync();
      while (stim_line < stim_length) begin
        word = stim_mem[stim_line];
        if (stop_beat >= 0 && word[127:120] == OP_BEAT && stim_beat >= stop_beat) begin
          break;
        end
        stim_line++;
        case (word[127:120])
          OP_BEAT: begin
            stream.idle(longint'(word[119:112]));
            beat(stim_beat, word[111:104], word[63:0]);
            stim_beat++;
          end
          OP_WRITE: begin
            apb_write(word[107:96], word[31:0]);
            stream.sync();
          end
          OP_WAIT: stream.idle(longint'(word[31:0]));
          default: ;
        endcase
      end
    endtask

    // Wait for the expected outputs, then for extras
    task wait_outputs(input int offset_base, input int report_base, input realtime limit_ns);
      realtime deadline;
      deadline = $realtime + limit_ns;
      while ((ports.offset_time.size() < offset_base + expected_offset_index.size()
              || ports.report_time.size() < report_base + expected_report_index.size())
             && $realtime < deadline) begin
        #100.0;
      end
      #2000.0;
    endtask

    // Logged outputs against the expected ones
    function void compare_outputs(input int offset_base, input int report_base,
                                  input bit timed);
      int seen;
      realtime start;
      realtime finish;
      real core_period;
      real cycles;
      real budget;
      real latency;

      // Offset words
      seen = ports.offset_time.size() - offset_base;
      if (seen != expected_offset_index.size()) begin
        fail($sformatf("%s: %0d offset words, expected %0d", case_name, seen,
                       expected_offset_index.size()));
      end
      foreach (expected_offset_index[i]) begin
        if (i >= seen) begin
          break;
        end
        if (ports.offset_word[offset_base + i] !== expected_offset_word[i]) begin
          fail($sformatf("%s: offset %0d is 0x%06h, expected 0x%06h", case_name, i,
                         ports.offset_word[offset_base + i], expected_offset_word[i]));
        end
        start = stream.accept_time[expected_offset_index[i]];
        finish = ports.offset_time[offset_base + i];
        core_period = half_at(start) ? 2.0 * fast_period_ns : fast_period_ns;
        cycles = (finish - start) / core_period;
        $display("OFFSET %0d 0x%06h after %0.2f core cycles at %s rate", i,
                 ports.offset_word[offset_base + i], cycles, rate_name(half_at(start)));
        if (cycles > worst_offset_cycles) begin
          worst_offset_cycles = cycles;
        end
        if (timed && cycles > OFFSET_CYCLES_TARGET) begin
          fail($sformatf("%s: offset %0d after %0.1f core cycles", case_name, i, cycles));
        end
        budget = half_at(start) ? OFFSET_BUDGET_HALF : OFFSET_BUDGET_FULL;
        if (timed && cycles > budget) begin
          fail($sformatf("%s: offset %0d after %0.2f core cycles, above %0.1f at %s rate",
                         case_name, i, cycles, budget, rate_name(half_at(start))));
        end

        // CTRL.HALF holds while the offset is computed
        foreach (rate_time[j]) begin
          if (rate_time[j] > start && rate_time[j] < finish) begin
            fail($sformatf("%s: CTRL.HALF changed during offset %0d", case_name, i));
          end
        end
      end

      // Reports
      seen = ports.report_time.size() - report_base;
      if (seen != expected_report_index.size()) begin
        fail($sformatf("%s: %0d reports, expected %0d", case_name, seen,
                       expected_report_index.size()));
      end
      foreach (expected_report_index[i]) begin
        if (i >= seen) begin
          break;
        end
        if (ports.report_data[report_base + i] !== expected_report_data[i]) begin
          fail($sformatf("%s: report %0d is 0x%016h, expected 0x%016h", case_name, i,
                         ports.report_data[report_base + i], expected_report_data[i]));
        end
        latency = ports.report_time[report_base + i]
                  - stream.accept_time[expected_report_index[i]];
        $display("REPORT %0d 0x%016h after %0.1f ns", i, ports.report_data[report_base + i],
                 latency);
        if (latency > worst_report_ns) begin
          worst_report_ns = latency;
        end
        if (timed && latency > REPORT_NS_TARGET) begin
          fail($sformatf("%s: report %0d after %0.1f ns", case_name, i, latency));
        end
      end
    endfunction

    // Counters and status after a case
    task compare_counters(input longint beats_before);
      logic [31:0] status;
      logic [31:0] expected_status;
      logic [23:0] last_offset;
      string what;

      what = {case_name, " counters"};
      last_offset = 24'h0;
      if (expected_offset_word.size() > 0) begin
        last_offset = expected_offset_word[expected_offset_word.size() - 1];
      end
      apb_check(ADDR_BEATS, expected_counters[95:64] - 32'(beats_before), what);
      apb_check(ADDR_BURSTS, {16'h0, expected_counters[47:32]}, what);
      apb_check(ADDR_DROPS, {16'h0, expected_counters[31:16]}, what);
      apb_check(ADDR_RPT_DROPS, {16'h0, expected_counters[15:0]}, what);
      apb_check(ADDR_OFFSET, {8'h0, last_offset}, what);
      if (vif.ofs_word !== last_offset) begin
        fail($sformatf("%s: ofs_word holds 0x%06h, expected 0x%06h", case_name, vif.ofs_word,
                       last_offset));
      end

      // Sticky bits, then their clear
      read_status(status);
      expected_status = (32'h1 << STATUS_READY) | (32'(half) << STATUS_HALF)
                        | (32'(expected_counters[15:0] != 0) << STATUS_RDROP)
                        | (32'(proto_expected) << STATUS_PROTO);
      if ((status & 32'h0000_0FFF) !== expected_status) begin
        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h in bits 11:0", case_name, status,
                       expected_status));
      end
      clear_sticky(status);
    endtask

    // A whole case from power-up
    task run_case(input string name, input ready_mode_t mode, input bit timed);
      int offset_base;
      int report_base;
      int errors_before;

      power_up();
      load_case(name);
      errors_before = errors;
      offset_base = ports.offset_time.size();
      report_base = ports.report_time.size();
      ports.ready_mode = mode;

      execute_stim(-1);
      wait_outputs(offset_base, report_base, 20000.0);
      group({name, " stimulus and port protocol"}, errors_before);

      errors_before = errors;
      compare_outputs(offset_base, report_base, timed);
      group({name, " offsets and reports"}, errors_before);

      errors_before = errors;
      compare_counters(0);
      if (stream.accepted_active - case_active_base != longint'(expected_counters[95:64])) begin
        fail($sformatf("%s: bench counted %0d active beats, the model %0d", name,
                       stream.accepted_active - case_active_base, expected_counters[95:64]));
      end
      group({name, " counters and status"}, errors_before);
    endtask

    // Own traffic: the tone, or zeros

    function logic [63:0] zero_pair(input int stream_index, input int frame);
      logic [7:0] junk;
      junk = 8'(stream_index * 29 + frame * 7);
      return {8'h00, junk, 8'h00, ~junk, 8'h00, junk ^ 8'h5A, 8'h00, junk + 8'd3};
    endfunction

    function logic [63:0] tone_pair(input int stream_index);
      int n;
      n = tone_position[stream_index];
      tone_position[stream_index] = (n + 2) % 256;
      return {tone_q[(n + 1) % 256], tone_i[(n + 1) % 256], tone_q[n], tone_i[n]};
    endfunction

    // Streams of a frame in a scrambled order
    function logic [7:0] frame_stream(input int position, input int frame);
      return 8'((position * 37 + frame * 11) % 64);
    endfunction

    // Active streams of the next own frame, narrow ones on subchannels 0 to 7
    function void frame_streams(input bit narrow, output logic [7:0] streams [$]);
      logic [7:0] stream_index;
      streams.delete();
      for (int position = 0; position < 64; position++) begin
        stream_index = frame_stream(position, own_frame_count);
        if (stream_active(stream_index, half) && !(narrow && stream_index[3])) begin
          streams.push_back(stream_index);
        end
      end
    endfunction

    // One frame from the drive point
    task own_frame(input bit tone, input bit narrow);
      logic [7:0] streams [$];
      frame_streams(narrow, streams);
      foreach (streams[i]) begin
        beat(-1, streams[i], tone ? tone_pair(int'(streams[i]))
                                  : zero_pair(int'(streams[i]), own_frame_count));
      end
      own_frame_count++;
    endtask

    task write_short_config();
      apb_write(ADDR_OCCUPY, SHORT_OCCUPY);
      apb_write(ADDR_WINDOW, SHORT_WINDOW);
      apb_write(ADDR_REARM, SHORT_REARM);
    endtask

    // Change rate with the stream idle and wait for the core to follow
    task set_rate(input bit rate);
      apb_write(ADDR_CTRL, {30'h0, rate, 1'b1});
      wait_status(STATUS_HALF, rate, 5000.0, "rate change");
      frame_reset(1'b0);
    endtask

    // Burst states seen by polling STATUS.STATE
    function void poll_step(input logic [2:0] state);
      logic [2:0] step;
      step = state - poll_state;
      if (step > 3'd3) begin
        fail($sformatf("burst state went from %0d to %0d", poll_state, state));
      end
      if (state == STATE_CAPTURE) begin
        poll_saw_capture = 1'b1;
      end
      poll_steps += int'(step);
      poll_state = state;
    endfunction

    task poll_states();
      logic [31:0] status;
      poll_state = STATE_ARMED;
      poll_steps = 0;
      poll_saw_capture = 1'b0;
      while (!poll_stop) begin
        read_status(status);
        poll_step(status[14:12]);
        repeat (2) @(posedge vif.pclk);
      end
    endtask

    // The tone until the capture ends, then zeros until the detector rearms
    task burst_traffic();
      logic [31:0] status;
      stream.sync();
      for (int i = 0; i < TONE_FRAMES + 10; i++) begin
        own_frame(i < TONE_FRAMES, 1'b0);
      end
      status = 32'h0000_7000;
      for (int i = 0; i < REARM_LIMIT && status[14:12] != STATE_ARMED; i++) begin
        stream.idle(100);
        own_frame(1'b0, 1'b0);
        read_status(status);
        stream.sync();
      end
      if (status[14:12] != STATE_ARMED) begin
        fail($sformatf("detector not armed after a burst (STATUS 0x%08h)", status));
      end
      poll_stop = 1'b1;
    endtask

    task own_burst(input bit poll);
      own_burst_half.push_back(half);
      own_bursts++;
      poll_stop = 1'b0;
      fork
        burst_traffic();
        if (poll) begin
          poll_states();
        end
      join
      if (poll && (poll_steps != 8 || !poll_saw_capture)) begin
        fail($sformatf("burst states did not run one cycle (%0d steps)", poll_steps));
      end
    endtask

    // Reports of own bursts: sequence number, rate and mask
    function void check_own_report(input logic [63:0] data, input int number, input bit rate);
      logic [15:0] mask;
      mask = rate ? 16'h00FF : 16'hFFFF;
      if (data[63:56] !== 8'(number)) begin
        fail($sformatf("report 0x%016h carries burst %0d, expected %0d", data, data[63:56],
                       number));
      end
      if (data[19:4] !== mask || data[20] !== rate || data[23:21] !== 3'b000) begin
        fail($sformatf("report 0x%016h: mask, rate or flags wrong for burst %0d", data, number));
      end
    endfunction

    function void check_own_offset(input logic [23:0] word);
      int difference;
      difference = int'(signed'(word)) - int'(TONE_OFFSET);
      if (difference > TONE_TOLERANCE || difference < -TONE_TOLERANCE) begin
        fail($sformatf("tone offset word 0x%06h, expected near 0x%06h", word, TONE_OFFSET));
      end
    endfunction

    // Wait for a number of reports in the log
    task wait_report(input int count, input realtime limit_ns, input string what);
      realtime deadline;
      deadline = $realtime + limit_ns;
      while (ports.report_time.size() < count && $realtime < deadline) begin
        #50.0;
      end
      if (ports.report_time.size() < count) begin
        fail($sformatf("%s: report %0d did not arrive", what, count));
      end
    endtask

    // Drain the FIFO, then read BEATS and DROPS
    task read_beats(output logic [31:0] beats, output logic [31:0] drops);
      stream.sync();
      stream.idle(200);
      apb_read(ADDR_BEATS, beats);
      apb_read(ADDR_DROPS, drops);
    endtask

    // Runs

    task run(input string test);
      start();
      case (test)
        "workload":      test_workload();
        "ppdu_full":     test_case_only("ppdu_full");
        "ppdu_half":     test_case_only("ppdu_half");
        "sums_order":    test_case_only("sums_order");
        "decl_boundary": begin
          test_case_only("decl_boundary");
          test_case_only("edges");
        end
        "wideband":      test_case_only("wideband");
        "resume":        test_case_only("resume");
        "core_reset":    test_core_reset();
        "fe_reset": begin
          test_fe_reset();
          test_reset_overlap();
        end
        "rate_switch": begin
          test_rate_switch();
          test_switch_states();
          test_switch_open();
        end
        "apb":           test_apb();
        "silent": begin
          test_case_only("silent");
          test_case_only("threshold");
        end
        "protocol": begin
          test_protocol();
          test_report_race();
          // Repeated streams break the frame contract, so no latency bound applies
          test_case_only("repeats", 1'b0);
        end
        default:         fail($sformatf("unknown test %s", test));
      endcase
    endtask

    // Workload: bit-exact outputs and the timing figures
    task test_workload();
      watchdog_ns = 200000.0;
      stream.measure = 1'b1;
      run_case("workload", READY_RANDOM, 1'b1);
      stream.measure = 1'b0;
      report_figures();
    endtask

    function void report_figures();
      real pairs_per_us;
      int errors_before;
      errors_before = errors;
      pairs_per_us = 0.0;
      if (stream.window_cycles == 0) begin
        fail("workload measured no cycles");
      end else begin
        pairs_per_us = real'(stream.window_beats)
                       / (real'(stream.window_cycles) * FE_PERIOD_NS) * 1000.0;
      end
      $display("FIGURE pairs_per_us %0.1f", pairs_per_us);
      $display("FIGURE offset_latency_cycles %0.2f", worst_offset_cycles);
      $display("FIGURE report_latency_ns %0.1f", worst_report_ns);
      if (pairs_per_us < PAIRS_PER_US_TARGET) begin
        fail($sformatf("pairs_per_us %0.1f below %0.1f", pairs_per_us, PAIRS_PER_US_TARGET));
      end
      if (worst_offset_cycles > OFFSET_CYCLES_TARGET) begin
        fail($sformatf("offset latency %0.2f cycles above %0.1f", worst_offset_cycles,
                       OFFSET_CYCLES_TARGET));
      end
      if (worst_report_ns > REPORT_NS_TARGET) begin
        fail($sformatf("report latency %0.1f ns above %0.1f", worst_report_ns,
                       REPORT_NS_TARGET));
      end
      group("workload figures", errors_before);
    endfunction

    task test_case_only(input string name, input bit timed = 1'b1);
      watchdog_ns = $realtime + 400000.0;
      run_case(name, READY_RANDOM, timed);
    endtask

    // Core reset pulses at half rate with a report held at the port
    task core_pulses();
      int errors_before;
      int report_base;
      int offset_base;
      longint active_before;
      string what;

      write_short_config();
      set_rate(1'b1);
      ports.ready_mode = READY_LOW;

      for (int pulse = 0; pulse < CORE_PULSES; pulse++) begin
        what = $sformatf("core reset of %0d cycles at clk_slow phase %0d", 1 + pulse / 2,
                         pulse % 2);
        errors_before = errors;
        report_base = ports.report_time.size();
        offset_base = ports.offset_time.size();

        // A report waiting at the port
        own_burst(pulse == 0);
        wait_report(report_base + 1, 8000.0, what);
        check_held_report(report_base, offset_base, what);
        repeat (10) fast_sync();

        // Pulse, then ready, a beat and a status read right after release
        core_pulse(1 + pulse / 2, pulse[0]);
        ports.ready_mode = READY_HIGH;
        active_before = stream.accepted_active;
        fork
          watch_cleared(300, what);
          status_after_reset(what);
          begin
            stream.sync();
            own_frame(1'b0, 1'b0);
          end
        join
        wait_status(STATUS_READY, 1'b1, 5000.0, what);
        stream.sync();
        stream.idle(100);
        check_status_reset(1'b1, stream.accepted_active - active_before, what);
        check_lost_report(report_base, what);
        ports.ready_mode = READY_LOW;
        group(what, errors_before);
      end
    endtask

    function void check_held_report(input int report_base, input int offset_base,
                                    input string what);
      if (ports.report_time.size() == report_base + 1) begin
        check_own_report(ports.report_data[report_base], 1, 1'b1);
      end
      if (ports.offset_time.size() != offset_base + 1) begin
        fail($sformatf("%s: %0d offset words before the reset", what,
                       ports.offset_time.size() - offset_base));
      end else begin
        check_own_offset(ports.offset_word[offset_base]);
      end
    endfunction

    function void check_lost_report(input int report_base, input string what);
      if (ports.report_time.size() != report_base + 1) begin
        fail($sformatf("%s: a report came out after the reset", what));
      end else if (ports.report_taken[report_base] != 0.0) begin
        fail($sformatf("%s: the held report was taken", what));
      end
    endfunction

    // Core resets in the resume case
    task core_resets_in_case();
      int errors_before;
      int offset_base;
      int report_base;
      longint active_first;
      longint active_second;
      logic [31:0] beats;
      logic [31:0] drops;

      power_up();
      load_case("resume");
      errors_before = errors;
      offset_base = ports.offset_time.size();
      report_base = ports.report_time.size();
      ports.ready_mode = READY_RANDOM;
      if (stim_beats < 64 * 30) begin
        fail("resume case too short for the reset points");
      end

      // Reset with the stream running
      active_first = 0;
      fork
        execute_stim(MID_FRAME_BEAT);
        begin
          while (stream.last_index < MID_TRAFFIC_BEAT) begin
            @(posedge vif.clk_fe);
          end
          core_pulse(3, 1'b0);
          active_first = active_at_reset;
          watch_cleared(20, "core reset in mid-traffic");
        end
      join

      // Reset in mid-frame with the stream drained
      read_beats(beats, drops);
      active_second = stream.accepted_active;
      if (longint'(beats) < active_second - active_first
          || longint'(beats) > active_second - active_first + 16) begin
        fail($sformatf("BEATS %0d after the mid-traffic reset, expected %0d to %0d", beats,
                       active_second - active_first, active_second - active_first + 16));
      end
      group("core reset in mid-traffic", errors_before);

      errors_before = errors;
      core_pulse(2, 1'b1);
      fork
        watch_cleared(20, "core reset in mid-frame");
        status_after_reset("core reset in mid-frame");
        execute_stim(-1);
      join
      wait_outputs(offset_base, report_base, 20000.0);
      compare_outputs(offset_base, report_base, 1'b1);
      compare_counters(active_second - case_active_base);
      group("resume outputs after core resets", errors_before);
    endtask

    task test_core_reset();
      watchdog_ns = 300000.0;
      power_up();
      core_pulses();
      core_resets_in_case();
    endtask

    // fe_rst_n alone in mid-frame with fe_tvalid high throughout. The beat on
    // the bus is taken at the first reset edge, where fe_tready is still high,
    // and the first beat of a new frame waits through the reset.
    task fe_reset_frame(input int position, input int width, input string what);
      logic [7:0] streams [$];
      realtime release_time;
      realtime accept_time;
      real edges;

      frame_streams(1'b0, streams);
      for (int p = 0; p <= position; p++) begin
        if (p == position) begin
          vif.fe_rst_n = 1'b0;
          -> vif.inputs_changed;
        end
        beat(-1, streams[p], zero_pair(int'(streams[p]), own_frame_count));
      end
      own_frame_count++;
      frame_reset(1'b0);

      frame_streams(1'b0, streams);
      release_time = 0.0;
      fork
        begin
          repeat (width - 1) stream.sync();
          vif.fe_rst_n = 1'b1;
          -> vif.inputs_changed;
          release_time = $realtime;
        end
        beat(-1, streams[0], zero_pair(int'(streams[0]), own_frame_count));
      join
      accept_time = stream.last_accept;
      edges = (accept_time - (release_time - FE_DRIVE_DELAY)) / FE_PERIOD_NS;
      if (edges < 1.5 || edges > 2.5) begin
        fail($sformatf("%s: beat after release taken %0.2f clk_fe cycles later", what, edges));
      end
      for (int p = 1; p < streams.size(); p++) begin
        beat(-1, streams[p], zero_pair(int'(streams[p]), own_frame_count));
      end
      own_frame_count++;
    endtask

    function void check_fe_reset(input logic [31:0] beats, input logic [31:0] drops,
                                 input longint active, input longint inactive,
                                 input logic [31:0] status, input string what);
      if (longint'(beats) != active) begin
        fail($sformatf("%s: BEATS grew by %0d for %0d accepted active beats", what, beats,
                       active));
      end
      if (longint'(drops) != inactive) begin
        fail($sformatf("%s: DROPS grew by %0d for %0d inactive beats", what, drops, inactive));
      end
      if (!status[STATUS_PROTO] || !proto_expected) begin
        fail($sformatf("%s: STATUS.PROTO not set by the open frame (0x%08h)", what, status));
      end
    endfunction

    task test_fe_reset();
      int errors_before;
      logic [31:0] beats_before;
      logic [31:0] drops_before;
      logic [31:0] beats_after;
      logic [31:0] drops_after;
      logic [31:0] status;
      longint active_before;
      longint inactive_before;
      int position;
      int width;
      string what;

      watchdog_ns = 200000.0;
      power_up();
      ports.ready_mode = READY_HIGH;

      for (int i = 0; i < FE_RESETS; i++) begin
        if (i == 8) begin
          set_rate(1'b1);
        end
        width = 1 + i % 3;
        position = half ? 3 + 9 * (i - 8) : 5 + 7 * i;
        what = $sformatf("fe reset of %0d cycles at beat %0d at %s rate", width, position,
                         rate_name(half));
        errors_before = errors;
        read_beats(beats_before, drops_before);
        active_before = stream.accepted_active;
        inactive_before = stream.accepted_inactive;

        stream.sync();
        beat(-1, 8'(64 + 17 * i), 64'hFEED_0000_0000_0000 + 64'(i));
        own_frame(1'b0, 1'b0);
        fe_reset_frame(position, width, what);
        beat(-1, 8'(200 + i), 64'hFEED_1111_0000_0000 + 64'(i));
        own_frame(1'b0, 1'b0);

        read_beats(beats_after, drops_after);
        read_status(status);
        check_fe_reset(beats_after - beats_before, drops_after - drops_before,
                       stream.accepted_active - active_before,
                       stream.accepted_inactive - inactive_before, status, what);
        clear_sticky(status);
        group(what, errors_before);
      end

      errors_before = errors;
      apb_check(ADDR_BURSTS, 32'h0, "fe reset");
      apb_check(ADDR_RPT_DROPS, 32'h0, "fe reset");
      group("fe reset counters", errors_before);
    endtask

    // Narrow traffic until told to stop
    task narrow_traffic();
      stream.sync();
      while (!traffic_stop) begin
        own_frame(1'b0, 1'b1);
      end
      stream.idle(100);
    endtask

    task ready_after(input realtime when);
      #(when - $realtime - fast_period_ns);
      @(posedge vif.clk_fast);
      #0.05;
      ports.ready_mode = READY_SINGLE;
    endtask

    // The report at the port goes once and the one in the core follows
    task wait_handover(input int report_base, input realtime write_done, input string what);
      realtime deadline;
      deadline = $realtime + 10000.0;
      while ((report_base < 1 || ports.report_taken[report_base - 1] == 0.0
              || ports.report_time.size() < report_base + 1) && $realtime < deadline) begin
        #20.0;
      end
      if (report_base < 1 || ports.report_taken[report_base - 1] == 0.0) begin
        fail($sformatf("%s: the waiting report was not taken", what));
      end
      if (ports.report_time.size() < report_base + 1) begin
        fail($sformatf("%s: the next report did not follow", what));
      end else begin
        $display("HANDOVER taken %0.1f ns after the write, next %0.1f clk_fast cycles later",
                 ports.report_taken[report_base - 1] - write_done,
                 (ports.report_time[report_base] - ports.report_taken[report_base - 1])
                 / fast_period_ns);
      end
      #200.0;
    endtask

    // Rate switch under narrow traffic, rpt_ready rising lead clk_fast cycles
    // after the edge that completes the CTRL write
    task switch_with_ready(input bit rate, input int lead, input string what);
      int report_base;
      realtime done_edge;
      real position;
      logic [31:0] unused;
      bit error;
      int waits;

      report_base = ports.report_time.size();
      traffic_stop = 1'b0;
      fork
        narrow_traffic();
        begin
          #300.0;
          apb.sync();
          done_edge = $realtime - APB_DRIVE_DELAY + 20.0;
          fork
            begin
              apb.transfer_now(1'b1, ADDR_CTRL, {30'h0, rate, 1'b1}, unused, error, waits);
              accepted_access(1'b1, ADDR_CTRL, {30'h0, rate, 1'b1}, error, waits, 1'b1);
            end
            ready_after(done_edge + lead * fast_period_ns);
          join
          wait_handover(report_base, done_edge, what);
          traffic_stop = 1'b1;
        end
      join

      // Edge that took the waiting report
      if (report_base > 0 && ports.report_taken[report_base - 1] != 0.0) begin
        position = (ports.report_taken[report_base - 1] - done_edge) / fast_period_ns;
        $display("READY %s: taken %0.2f clk_fast cycles after the write", what, position);
        if (position < lead - 0.01 || position > lead + 1.01) begin
          fail($sformatf("%s: report taken %0.2f clk_fast cycles after the write", what,
                         position));
        end
      end

      ports.ready_mode = READY_LOW;
      wait_status(STATUS_HALF, rate, 5000.0, what);
    endtask

    task test_rate_switch();
      int errors_before;
      int report_base;
      int offset_base;
      string what;

      watchdog_ns = 400000.0;
      power_up();
      write_short_config();
      ports.ready_mode = READY_LOW;
      report_base = ports.report_time.size();
      offset_base = ports.offset_time.size();

      errors_before = errors;
      own_burst(1'b1);
      own_burst(1'b0);
      wait_report(report_base + 1, 8000.0, "two reports pending");
      group("two reports pending", errors_before);

      // Every position, into each rate
      for (int lead = READY_FIRST; lead <= READY_LAST; lead++) begin
        repeat (2) begin
          what = $sformatf("switch to %s rate, rpt_ready at %0d", rate_name(!half), lead);
          errors_before = errors;
          switch_with_ready(!half, lead, what);
          frame_reset(1'b0);
          own_burst(1'b0);
          group(what, errors_before);
        end
      end

      errors_before = errors;
      ports.ready_mode = READY_HIGH;
      #5000.0;
      check_switch_logs(report_base, offset_base);
      apb_check(ADDR_BURSTS, 32'(own_bursts), "rate switch");
      apb_check(ADDR_RPT_DROPS, 32'h0, "rate switch");
      apb_check(ADDR_DROPS, 32'h0, "rate switch");
      apb_check(ADDR_BEATS, 32'(stream.accepted_active), "rate switch");
      group("reports and beats across rate switches", errors_before);
    endtask

    // Every report exactly once and in order, one offset word per burst
    function void check_switch_logs(input int report_base, input int offset_base);
      int count;
      count = ports.report_time.size() - report_base;
      if (count != own_bursts) begin
        fail($sformatf("%0d reports for %0d bursts", count, own_bursts));
      end
      for (int i = 0; i < count && i < own_bursts; i++) begin
        check_own_report(ports.report_data[report_base + i], i + 1, own_burst_half[i]);
        if (ports.report_taken[report_base + i] == 0.0) begin
          fail($sformatf("report %0d never taken", i + 1));
        end
      end
      count = ports.offset_time.size() - offset_base;
      if (count != own_bursts) begin
        fail($sformatf("%0d offset words for %0d bursts", count, own_bursts));
      end
      for (int i = 0; i < count; i++) begin
        check_own_offset(ports.offset_word[offset_base + i]);
      end
    endfunction

    // Register file
    task check_config(input string what);
      for (int i = 0; i < CONFIG_COUNT; i++) begin
        apb_check(CONFIG_ADDR[i], config_values[i], what);
      end
    endtask

    // Every configuration register but CTRL, with address bits 1:0 varied
    task write_config(input logic [31:0] data, input string what);
      for (int i = 1; i < CONFIG_COUNT; i++) begin
        apb_write(CONFIG_ADDR[i] | 12'(i % 4), data);
        config_values[i] = data & CONFIG_MASK[i];
      end
      check_config(what);
    endtask

    // A write outside the configuration, then QUANT rewritten at once
    task quiet_config_write(input bit status, input logic [11:0] address);
      #(COPY_SETTLE_NS);
      if (status) begin
        apb_write(address, 32'h0);
      end else begin
        apb_refused(1'b1, address, 32'hFFFF_FFFF);
      end
      apb_write(ADDR_QUANT, config_values[1]);
    endtask

    task apb_registers();
      int errors_before;
      logic [11:0] unmapped [8];
      logic [11:0] read_only [6];
      logic [31:0] patterns [3];

      unmapped = '{12'h028, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'h444, 12'h7FC, 12'hFFC};
      read_only = '{ADDR_ID, ADDR_DROPS, ADDR_BURSTS, ADDR_RPT_DROPS, ADDR_OFFSET, ADDR_BEATS};
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_A5A5};

      // Reset values
      errors_before = errors;
      config_values = CONFIG_RESET;
      apb_check(ADDR_ID, ID_VALUE, "reset value");
      apb_check(ADDR_ID | 12'h3, ID_VALUE, "address bits 1:0");
      check_config("reset value");
      check_status_reset(1'b0, 0, "reset value");
      group("register reset values", errors_before);

      // Write masks, with CTRL kept at full rate
      errors_before = errors;
      write_config(32'hFFFF_FFFF, "all ones");
      write_config(32'h0, "all zeros");
      write_config(32'h5A5A_A5A5, "pattern");
      write_config(32'hA5A5_5A5A, "pattern");
      apb_write(ADDR_CTRL, 32'hFFFF_FFFC);
      config_values[0] = 32'h0;
      check_config("CTRL");
      group("register write masks", errors_before);

      // Refused accesses change nothing
      errors_before = errors;
      foreach (unmapped[i]) begin
        apb_refused(1'b0, unmapped[i], 32'h0);
        foreach (patterns[j]) begin
          apb_refused(1'b1, unmapped[i], patterns[j]);
        end
      end
      foreach (read_only[i]) begin
        foreach (patterns[j]) begin
          apb_refused(1'b1, read_only[i], patterns[j]);
        end
      end
      apb_check(ADDR_ID, ID_VALUE, "after refused writes");
      check_config("after refused writes");
      check_status_reset(1'b0, 0, "after refused writes");
      group("pslverr on unmapped and read-only addresses", errors_before);

      // Nor do they start a configuration copy, which a STATUS write does not
      // either, so a configuration write right after one takes no wait state
      errors_before = errors;
      quiet_config_write(1'b0, 12'h03C);
      quiet_config_write(1'b0, ADDR_ID);
      quiet_config_write(1'b0, ADDR_BEATS);
      quiet_config_write(1'b1, ADDR_STATUS);
      check_config("after writes outside the configuration");
      group("no configuration copy after other writes", errors_before);

      config_values = CONFIG_RESET;
      for (int i = 0; i < CONFIG_COUNT; i++) begin
        apb_write(CONFIG_ADDR[i], CONFIG_RESET[i]);
      end
    endtask

    // Write, read and write back to back: the second write waits for the copy
    task apb_copy_in_flight();
      int errors_before;
      logic [31:0] data [3];
      bit error [3];
      int waits [3];

      errors_before = errors;
      #500.0;
      apb.sync();
      apb.transfer_now(1'b1, ADDR_THRESH, 32'h0000_0040, data[0], error[0], waits[0]);
      apb.transfer_now(1'b0, ADDR_THRESH, 32'h0, data[1], error[1], waits[1]);
      apb.transfer_now(1'b1, ADDR_THRESH, 32'h0000_0080, data[2], error[2], waits[2]);
      copy_start = $realtime;
      if (error[0] || waits[0] != 0) begin
        fail("first config write refused or delayed");
      end
      if (data[1] !== 32'h0000_0040 || waits[1] != 0) begin
        fail($sformatf("THRESH read 0x%08h with %0d waits during the copy", data[1], waits[1]));
      end
      if (error[2] || waits[2] == 0) begin
        fail("config write during a copy in flight did not wait");
      end
      apb_check(ADDR_THRESH, 32'h0000_0080, "write after a copy");
      group("config write during a copy", errors_before);
    endtask

    // A repeated stream sets STATUS.PROTO, cleared by writing one
    task apb_sticky();
      int errors_before;
      logic [31:0] status;

      errors_before = errors;
      stream.sync();
      beat(-1, 8'd0, 64'h0000_0100_0000_0100);
      stream.idle(3);
      beat(-1, 8'd0, 64'h0000_0100_0000_0100);
      stream.idle(100);
      wait_status(STATUS_PROTO, 1'b1, 2000.0, "repeated stream");
      read_status(status);
      clear_sticky(status);
      apb_check(ADDR_BEATS, 32'd2, "repeated stream");
      group("STATUS write-one-to-clear", errors_before);
    endtask

    // A status read started during a core reset completes after it
    task apb_during_core_reset();
      int errors_before;
      logic [31:0] data;
      bit error;
      int waits;

      errors_before = errors;
      fast_sync();
      set_checks(1'b0);
      vif.core_rst_n = 1'b0;
      -> vif.inputs_changed;
      core_release = 0.0;
      fork
        begin
          #200.0;
          fast_sync();
          vif.core_rst_n = 1'b1;
          -> vif.inputs_changed;
          core_reset_released();
        end
        begin
          #20.0;
          apb.transfer(1'b0, ADDR_BURSTS, 32'h0, data, error, waits);
          if (core_release == 0.0 || apb.done_time < core_release || error || data !== 32'h0) begin
            fail("status read during the core reset did not wait for it");
          end
        end
      join
      repeat (4) fast_sync();
      set_checks(1'b1);
      wait_status(STATUS_READY, 1'b1, 5000.0, "core reset");
      check_status_reset(1'b0, 0, "core reset");
      apb_check(ADDR_THRESH, 32'h0000_0080, "config kept through a core reset");
      group("status access during a core reset", errors_before);
    endtask

    // One-cycle core reset from the first clk_fast drive point after a time
    task core_pulse_at(input realtime when, output realtime fall);
      if (when - FAST_DRIVE_DELAY > $realtime) begin
        #(when - FAST_DRIVE_DELAY - $realtime);
      end
      fast_sync();
      set_checks(1'b0);
      vif.core_rst_n = 1'b0;
      -> vif.inputs_changed;
      fall = $realtime;
      fast_sync();
      vif.core_rst_n = 1'b1;
      -> vif.inputs_changed;
      core_reset_released();
    endtask

    // A BEATS read with the core reset after the core has answered, which
    // must return the count from before the reset (interface, Where requests
    // meet, row "A core reset during a status access")
    task read_across_reset(input realtime after_ns, input logic [31:0] count, output bit during,
                           output bit wrong);
      logic [31:0] data;
      bit error;
      int waits;
      realtime request_edge;
      realtime fall;

      apb.sync();
      request_edge = $realtime - APB_DRIVE_DELAY + PCLK_PERIOD_NS;
      fork
        apb.transfer_now(1'b0, ADDR_BEATS, 32'h0, data, error, waits);
        core_pulse_at(request_edge + after_ns, fall);
      join
      accepted_access(1'b0, ADDR_BEATS, 32'h0, error, waits, 1'b1);
      during = apb.done_time > fall;
      wrong = data !== count;
      if (wrong) begin
        fail($sformatf("status read across a core reset at %s rate: BEATS read 0x%08h, expected 0x%08h, since the core had answered before core_rst_n fell %0.2f ns after the request edge (%0.2f ns before the access ended) and an answered access completes with the value read then",
                       rate_name(half), data, count, fall - request_edge, apb.done_time - fall));
      end
    endtask

    // One frame, processed, adds its active beats to BEATS
    task across_frame(output logic [31:0] count, input string what);
      logic [31:0] previous;
      apb_read(ADDR_BEATS, previous);
      stream.sync();
      own_frame(1'b0, 1'b0);
      stream.idle(100);
      count = previous + (half ? 32'd32 : 32'd64);
      apb_check(ADDR_BEATS, count, what);
    endtask

    // Back to a known state after the reset: READY and status at reset values
    task across_recover(input string what);
      repeat (4) fast_sync();
      set_checks(1'b1);
      wait_status(STATUS_READY, 1'b1, 5000.0, what);
      check_status_reset(half, 0, what);
    endtask

    task apb_read_across_reset();
      int errors_before;
      int reads;
      int during_count;
      int wrong_count;
      bit during;
      bit wrong;
      realtime first;
      logic [31:0] count;
      string what;

      for (int rate = 0; rate < 2; rate++) begin
        set_rate(rate[0]);
        what = $sformatf("status read across a core reset at %s rate", rate_name(half));
        errors_before = errors;
        across_frame(count, what);

        first = half ? ACROSS_FIRST_HALF_NS : ACROSS_FIRST_FULL_NS;
        reads = 0;
        during_count = 0;
        wrong_count = 0;
        for (int step = 0; first + step * ACROSS_STEP_NS <= ACROSS_LAST_NS + 0.01; step++) begin
          read_across_reset(first + step * ACROSS_STEP_NS, count, during, wrong);
          reads++;
          during_count += int'(during);
          wrong_count += int'(wrong);
          across_recover(what);
          across_frame(count, what);
        end
        $display("ACROSS %s rate: %0d reads with core_rst_n low %0.1f to %0.1f ns after the request edge, %0d of them before the access ended, %0d read a value other than the one before the reset",
                 rate_name(half), reads, first, ACROSS_LAST_NS, during_count, wrong_count);
        if (during_count == 0) begin
          fail($sformatf("%s: no core reset fell inside an access", what));
        end
        group(what, errors_before);
      end
      set_rate(1'b0);
    endtask

    // APB reset alone: configuration back to reset values and seen by the core
    task apb_reset_alone();
      int errors_before;
      logic [31:0] data [2];
      bit error [2];
      int waits [2];

      errors_before = errors;
      apb_write(ADDR_THRESH, 32'h0000_0033);
      apb_write(ADDR_PUNCTURE, 32'h0000_8001);
      set_rate(1'b1);
      apb.sync();
      vif.apb_presetn = 1'b0;
      -> vif.inputs_changed;
      repeat (3) apb.sync();
      vif.apb_presetn = 1'b1;
      -> vif.inputs_changed;
      apb.transfer_now(1'b0, ADDR_CTRL, 32'h0, data[0], error[0], waits[0]);
      apb.transfer_now(1'b1, ADDR_QUANT, 32'h0000_0008, data[1], error[1], waits[1]);
      copy_start = $realtime;
      note_rate(1'b0);
      if (data[0] !== CONFIG_RESET[0] || error[0] || waits[0] != 0) begin
        fail($sformatf("CTRL 0x%08h with %0d waits right after the APB reset", data[0],
                       waits[0]));
      end
      if (error[1] || waits[1] == 0) begin
        fail("config write right after the APB reset did not wait for the copy");
      end
      wait_status(STATUS_HALF, 1'b0, 5000.0, "APB reset");
      config_values = CONFIG_RESET;
      check_config("after the APB reset");
      group("APB reset alone", errors_before);
    endtask

    // CTRL.ENABLE gates declarations
    task apb_enable();
      int errors_before;
      int offset_base;
      int report_base;

      errors_before = errors;
      write_short_config();
      apb_write(ADDR_CTRL, 32'h0);
      offset_base = ports.offset_time.size();
      report_base = ports.report_time.size();
      ports.ready_mode = READY_HIGH;
      own_burst(1'b0);
      own_bursts = 0;
      own_burst_half.delete();
      apb_check(ADDR_BURSTS, 32'h0, "disabled");
      apb_write(ADDR_CTRL, 32'h1);
      own_burst(1'b1);
      wait_report(report_base + 1, 8000.0, "enabled");
      check_enabled_outputs(offset_base, report_base);
      apb_check(ADDR_OFFSET, {8'h0, vif.ofs_word}, "enabled");
      apb_check(ADDR_BURSTS, 32'h1, "enabled");
      group("CTRL.ENABLE", errors_before);
    endtask

    function void check_enabled_outputs(input int offset_base, input int report_base);
      if (ports.report_time.size() != report_base + 1) begin
        fail("not a single report once enabled");
      end else begin
        check_own_report(ports.report_data[report_base], 1, 1'b0);
      end
      if (ports.offset_time.size() != offset_base + 1) begin
        fail("not a single offset word once enabled");
      end else begin
        check_own_offset(ports.offset_word[offset_base]);
      end
    endfunction

    task test_apb();
      watchdog_ns = 200000.0;
      power_up();
      apb_registers();
      apb_copy_in_flight();
      apb_sticky();
      apb_during_core_reset();
      apb_read_across_reset();
      apb_reset_alone();
      apb_enable();
    endtask

    // Protocol case, then three bursts with reports not taken
    task test_protocol();
      int errors_before;
      int report_base;
      int offset_base;
      int bursts;
      logic [31:0] status;

      watchdog_ns = 300000.0;
      run_case("protocol", READY_RANDOM, 1'b1);
      bursts = int'(expected_counters[47:32]);

      errors_before = errors;
      write_short_config();
      ports.ready_mode = READY_LOW;
      report_base = ports.report_time.size();
      offset_base = ports.offset_time.size();
      repeat (3) own_burst(1'b0);
      #4000.0;
      apb_check(ADDR_RPT_DROPS, 32'h1, "third report");
      read_status(status);
      if (!status[STATUS_RDROP] || ports.report_time.size() != report_base + 1) begin
        fail($sformatf("STATUS 0x%08h and %0d reports shown with rpt_ready low", status,
                       ports.report_time.size() - report_base));
      end
      ports.ready_mode = READY_HIGH;
      #2000.0;
      check_dropped(report_base, offset_base, bursts);
      apb_check(ADDR_BURSTS, 32'(bursts + 3), "third report");
      clear_sticky(status);
      apb_check(ADDR_RPT_DROPS, 32'h1, "after RDROP clear");
      group("report dropped with two waiting", errors_before);
    endtask

    function void check_dropped(input int report_base, input int offset_base, input int bursts);
      if (ports.report_time.size() != report_base + 2) begin
        fail($sformatf("%0d reports after the drop, expected 2",
                       ports.report_time.size() - report_base));
      end else begin
        check_own_report(ports.report_data[report_base], bursts + 1, half);
        check_own_report(ports.report_data[report_base + 1], bursts + 2, half);
      end
      if (ports.offset_time.size() != offset_base + 3) begin
        fail("three bursts did not give three offset words");
      end
    endfunction

    // Clock pattern and takes

    function longint time_ps(input realtime when);
      return longint'(when * 1000.0);
    endfunction

    function longint common_period(input longint first, input longint second);
      longint a;
      longint b;
      longint rest;
      a = first;
      b = second;
      while (b != 0) begin
        rest = a % b;
        a = b;
        b = rest;
      end
      return first / a * second;
    endfunction

    // Every clock but pclk repeats after pattern_ps, so a burst started at the
    // same point of the pattern runs cycle for cycle like the calibration burst
    task align_pattern(output longint start_ps);
      longint now;
      now = time_ps($realtime);
      start_ps = now + pattern_ps - (now - PATTERN_PHASE_PS) % pattern_ps;
      #((start_ps - now) / 1000.0);
    endtask

    // rpt_ready high for the clk_fast edge at take_ps alone. The mode changes
    // 50 ps after an edge, ahead of the monitor's drive point.
    task take_at(input longint take_ps);
      longint lead;
      lead = take_ps - period_ps + 50 - time_ps($realtime);
      if (lead < 0) begin
        fail($sformatf("take at %0.3f ns is already past", take_ps / 1000.0));
        return;
      end
      #(lead / 1000.0);
      ports.ready_mode = READY_SINGLE;
      #(period_ps / 1000.0);
      ports.ready_mode = READY_LOW;
    endtask

    // The model's burst

    // Words of the own tone burst as the model gives them
    function void load_model_tone();
      load_case("own_tone");
      if (expected_report_data.size() != 2 || expected_offset_word.size() != 2) begin
        fail("own_tone.expect does not hold one report and one offset word a rate");
        return;
      end
      for (int rate = 0; rate < 2; rate++) begin
        model_report[rate] = expected_report_data[rate];
        model_offset[rate] = expected_offset_word[rate];
      end
    endfunction

    // The tone from its first position, after zero frames when the history may hold anything
    task model_burst(input bit lead);
      foreach (tone_position[s]) begin
        tone_position[s] = (4 * s) % 256;
      end
      if (lead) begin
        stream.sync();
        repeat (MODEL_LEAD_FRAMES) own_frame(1'b0, 1'b0);
      end
      own_burst(1'b0);
    endtask

    function void check_model_report(input logic [63:0] data, input int number, input bit rate,
                                     input string what);
      logic [63:0] expected;
      expected = {8'(number), model_report[rate][55:0]};
      if (data !== expected) begin
        fail($sformatf("%s: report 0x%016h, the model's 0x%016h", what, data, expected));
      end
    endfunction

    function void check_model_offset(input logic [23:0] word, input bit rate, input string what);
      if (word !== model_offset[rate]) begin
        fail($sformatf("%s: offset word 0x%06h, the model's 0x%06h", what, word,
                       model_offset[rate]));
      end
    endfunction

    // Report race

    // Every report shown so far taken, then rpt_ready low again
    task race_drain(input string what);
      realtime deadline;
      ports.ready_mode = READY_HIGH;
      deadline = $realtime + 2000.0;
      while ((ports.report_time.size() < race_first + race_kept.size()
              || (ports.report_time.size() > 0
                  && ports.report_taken[ports.report_time.size() - 1] == 0.0))
             && $realtime < deadline) begin
        #20.0;
      end
      ports.ready_mode = READY_LOW;
      #20.0;
      if (ports.report_time.size() != race_first + race_kept.size()) begin
        fail($sformatf("%s: %0d reports shown, %0d kept", what,
                       ports.report_time.size() - race_first, race_kept.size()));
      end
      race_queue.delete();
    endtask

    // Bursts without a take until the wanted number of reports wait
    task race_fill(input int waiting, input string what);
      int shown_before;
      int offset_index;
      if (race_queue.size() > waiting) begin
        race_drain(what);
      end
      while (race_queue.size() < waiting) begin
        shown_before = ports.report_time.size();
        offset_index = ports.offset_time.size();
        model_burst(1'b0);
        race_number++;
        race_kept.push_back(race_number);
        race_queue.push_back(race_number);
        if (ports.offset_time.size() != offset_index + 1) begin
          fail($sformatf("%s: refill gave %0d offset words", what,
                         ports.offset_time.size() - offset_index));
        end
        if (ports.report_time.size() != shown_before + int'(race_queue.size() == 1)) begin
          fail($sformatf("%s: refill with %0d waiting showed %0d reports", what,
                         race_queue.size() - 1, ports.report_time.size() - shown_before));
        end
      end
    endtask

    function void race_show(input int index, input int number, input longint at_ps,
                            input string what);
      if (ports.report_time.size() <= index) begin
        fail($sformatf("%s: report of burst %0d not shown", what, number));
        return;
      end
      check_model_report(ports.report_data[index], number, half, what);
      if (time_ps(ports.report_time[index]) != at_ps) begin
        fail($sformatf("%s: report of burst %0d shown at %0.3f ns, expected at %0.3f ns", what,
                       number, ports.report_time[index], at_ps / 1000.0));
      end
    endfunction

    function void race_taken(input int index, input longint at_ps, input string what);
      if (index < 0 || index >= ports.report_time.size()) begin
        fail($sformatf("%s: no report to take", what));
      end else if (time_ps(ports.report_taken[index]) != at_ps) begin
        fail($sformatf("%s: report taken at %0.3f ns, expected at %0.3f ns", what,
                       ports.report_taken[index], at_ps / 1000.0));
      end
    endfunction

    // A burst placed so that its report completes offset clk_fast edges before
    // the take, with waiting reports at the port and in the core. rpt_valid is
    // first sampled high SHOW_CYCLES edges after the report reaches the port.
    task race_trial(input int waiting, input int offset);
      int shown_before;
      int offset_index;
      int number;
      longint start_ps;
      longint completion_ps;
      longint take_ps;
      longint show_ps;
      logic [31:0] drops;
      logic [31:0] status;
      bit expect_drop;
      bit dropped;
      string what;

      what = $sformatf("%s rate, %0d waiting, rpt_ready at %0d", rate_name(half), waiting, offset);
      shown_before = ports.report_time.size();
      offset_index = ports.offset_time.size();
      align_pattern(start_ps);
      completion_ps = start_ps + report_after_ps - SHOW_CYCLES * period_ps;
      take_ps = completion_ps + offset * period_ps;
      fork
        model_burst(1'b0);
        take_at(take_ps);
      join
      race_number++;
      number = race_number;

      // The burst ran as the calibration did
      if (ports.offset_time.size() != offset_index + 1) begin
        fail($sformatf("%s: %0d offset words", what, ports.offset_time.size() - offset_index));
      end else begin
        check_model_offset(ports.offset_word[offset_index], half, what);
        if (time_ps(ports.offset_time[offset_index]) - start_ps != offset_after_ps) begin
          fail($sformatf("%s: offset word %0d ps after the start, %0d ps in the calibration",
                         what, time_ps(ports.offset_time[offset_index]) - start_ps,
                         offset_after_ps));
        end
      end

      // Release 2.0 dropped a report completing while two waited, so a take on
      // the completion edge (offset 0) and at half rate on the next clk_fast
      // edge (offset 1) now keep it. The staged report is dropped only when the
      // take comes on or after the next core_clk edge (specification, Report;
      // interface, Where requests meet, rows "A report that completes on the
      // edge on which rpt_ready takes the report at the port, while another
      // waits in the core" and "A report that completes while two wait and
      // neither is taken before the next core_clk edge").
      expect_drop = waiting == 2 && offset >= (half ? 2 : 1);
      case (waiting)
        0: begin
          race_show(shown_before, number, completion_ps + SHOW_CYCLES * period_ps, what);
          if (offset >= SHOW_CYCLES) begin
            race_taken(shown_before, take_ps, what);
          end else begin
            race_taken(shown_before, 0, what);
          end
        end
        1: begin
          race_taken(shown_before - 1, take_ps, what);
          show_ps = completion_ps > take_ps ? completion_ps : take_ps;
          race_show(shown_before, number, show_ps + SHOW_CYCLES * period_ps, what);
        end
        default: begin
          race_taken(shown_before - 1, take_ps, what);
          race_show(shown_before, race_queue[1], take_ps + SHOW_CYCLES * period_ps, what);
        end
      endcase
      if (ports.report_time.size() != shown_before + 1) begin
        fail($sformatf("%s: %0d reports shown", what, ports.report_time.size() - shown_before));
      end

      apb_read(ADDR_RPT_DROPS, drops);
      read_status(status);
      dropped = drops != 32'(race_drops);
      $display("RACE %s: burst %0d %0s, RPT_DROPS %0d, RDROP %0d, expected %0s", what, number,
               dropped ? "dropped" : "kept", drops, status[STATUS_RDROP],
               expect_drop ? "dropped" : "kept");
      if (drops != 32'(race_drops + int'(expect_drop)) || status[STATUS_RDROP] != expect_drop) begin
        fail($sformatf("%s: burst %0d RPT_DROPS %0d and RDROP %0d, expected %0d and %0d", what,
                       number, drops, status[STATUS_RDROP], race_drops + int'(expect_drop),
                       expect_drop));
      end
      if (status[STATUS_RDROP]) begin
        apb_write(ADDR_STATUS, 32'h1 << STATUS_RDROP);
      end

      // Later trials follow what the block did, so that one error stays one
      race_drops = int'(drops);
      if (waiting > 0) begin
        void'(race_queue.pop_front());
      end
      if (!dropped) begin
        race_queue.push_back(number);
        race_kept.push_back(number);
      end
      if (waiting == 0 && offset >= SHOW_CYCLES) begin
        void'(race_queue.pop_front());
      end
    endtask

    // Calibration with the port free, then every take position with none, one
    // and two reports waiting. Two waiting is the rpt_ready sweep at the
    // boundary of the staging rule.
    task race_rate();
      int errors_before;
      int first_offset;
      longint start_ps;
      string what;

      what = $sformatf("report race at %s rate", rate_name(half));
      errors_before = errors;
      ports.ready_mode = READY_LOW;
      race_kept.delete();
      race_queue.delete();
      race_first = ports.report_time.size();
      first_offset = ports.offset_time.size();

      align_pattern(start_ps);
      model_burst(1'b0);
      race_number++;
      race_kept.push_back(race_number);
      race_queue.push_back(race_number);
      if (ports.report_time.size() != race_first + 1
          || ports.offset_time.size() != first_offset + 1) begin
        fail($sformatf("%s: calibration gave %0d reports and %0d offset words", what,
                       ports.report_time.size() - race_first,
                       ports.offset_time.size() - first_offset));
        return;
      end
      report_after_ps = time_ps(ports.report_time[race_first]) - start_ps;
      offset_after_ps = time_ps(ports.offset_time[first_offset]) - start_ps;
      check_model_report(ports.report_data[race_first], race_number, half, what);
      check_model_offset(ports.offset_word[first_offset], half, what);
      $display("RACE %s rate: calibration report shown %0.3f ns after the start", rate_name(half),
               report_after_ps / 1000.0);
      group({what, ", calibration"}, errors_before);

      for (int waiting = 0; waiting <= 2; waiting++) begin
        errors_before = errors;
        for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
          race_fill(waiting, what);
          race_trial(waiting, offset);
        end
        group($sformatf("%s, %0d waiting", what, waiting), errors_before);
      end

      // Every kept report once, in order, with the model's contents
      errors_before = errors;
      race_drain(what);
      foreach (race_kept[i]) begin
        if (race_first + i < ports.report_time.size()) begin
          check_model_report(ports.report_data[race_first + i], race_kept[i], half, what);
          if (ports.report_taken[race_first + i] == 0.0) begin
            fail($sformatf("%s: report of burst %0d never taken", what, race_kept[i]));
          end
        end
      end
      apb_check(ADDR_BURSTS, 32'(race_number), what);
      apb_check(ADDR_RPT_DROPS, 32'(race_drops), what);
      group({what, ", kept reports in order"}, errors_before);
    endtask

    task test_report_race();
      int errors_before;
      watchdog_ns = $realtime + 600000.0;
      period_ps = time_ps(fast_period_ns);
      pattern_ps = common_period(2 * period_ps, FE_PAIR_PS);
      race_number = 0;
      race_drops = 0;
      load_model_tone();
      power_up();
      write_short_config();
      report_probe_on = probes_bound;
      race_rate();
      set_rate(1'b1);
      race_rate();
      report_probe_on = 1'b0;
      if (!probes_bound) begin
        return;
      end

      // Release 2.0 gave no bound from completion to the port (specification,
      // Report: rpt_valid rises one clk_fast edge after completion)
      errors_before = errors;
      $display("RACE %0d reports complete with the port empty, each checked at the port one clk_fast edge later",
               shown_checked);
      if (shown_checked < 2 * (RACE_LAST - RACE_FIRST + 2)) begin
        fail($sformatf("only %0d reports checked at the port after completion", shown_checked));
      end
      group("report at the port one clk_fast edge after completion", errors_before);
    endtask

    // Reset overlap

    task fe_pin_pulse(input int cycles);
      stream.sync();
      vif.fe_rst_n = 1'b0;
      -> vif.inputs_changed;
      repeat (cycles) stream.sync();
      vif.fe_rst_n = 1'b1;
      -> vif.inputs_changed;
    endtask

    task core_pin_pulse(input int cycles);
      fast_sync();
      vif.core_rst_n = 1'b0;
      -> vif.inputs_changed;
      repeat (cycles) fast_sync();
      vif.core_rst_n = 1'b1;
      -> vif.inputs_changed;
    endtask

    function string place_name(input int place);
      case (place)
        0: return "from its start";
        1: return "in its middle";
        2: return "across its release";
        default: return "just after its release";
      endcase
    endfunction

    // Inactive beats offered from the fall of core_rst_n. The core is in reset
    // two clk_fast edges later, before the write pointer has crossed, so the
    // beats accepted before fe_tready falls stay in the FIFO.
    task queue_inactive(input int count);
      if (count == 0) begin
        return;
      end
      wait (vif.core_rst_n === 1'b0);
      stream.sync();
      for (int i = 0; i < count; i++) begin
        beat(-1, 8'(96 + i), 64'hC1EA_5EED_0000_0000 + 64'(overlap_number));
      end
    endtask

    // The inner pulse starts with the outer one, in its middle, one inner
    // cycle before its release or one after it. The last is no overlap at the
    // pins, but the stretched core reset still overlaps fe_rst_n inside.
    task overlap_trial(input bit fe_outer, input int length, input int place);
      realtime outer_ns;
      realtime inner_ns;
      realtime cycle_ns;
      realtime inner_start;
      int errors_before;
      int report_base;
      int offset_base;
      int queued;
      bit clear;
      longint active_before;
      longint inactive_before;
      longint held;
      longint expected_drops;
      logic [31:0] beats;
      logic [31:0] drops;
      logic [31:0] status;
      string what;

      if (fe_outer) begin
        what = $sformatf("core_rst_n of %0d clk_fast cycles %0s within fe_rst_n at %s rate",
                         length, place_name(place), rate_name(half));
        outer_ns = OUTER_FE_CYCLES * FE_PERIOD_NS;
        cycle_ns = fast_period_ns;
      end else begin
        what = $sformatf("fe_rst_n of %0d clk_fe cycles %0s within core_rst_n at %s rate",
                         length, place_name(place), rate_name(half));
        outer_ns = OUTER_CORE_CYCLES * fast_period_ns;
        cycle_ns = FE_PERIOD_NS;
      end
      inner_ns = length * cycle_ns;
      case (place)
        0: inner_start = 0.0;
        1: inner_start = outer_ns > inner_ns ? (outer_ns - inner_ns) / 2.0 : 0.0;
        2: inner_start = outer_ns - cycle_ns;
        default: inner_start = outer_ns + cycle_ns;
      endcase
      errors_before = errors;
      overlap_number++;

      // Release 2.0 left a short pulse inside the other reset undefined. Any
      // overlap now clears the FIFO, judged on the write side's copy of the
      // core reset, two clk_fe edges behind the stretched core reset
      // (specification, Resets, row "Both overlapping"; interface, Where
      // requests meet, row "fe_rst_n and the core reset overlapping"). Beats
      // queued at an fe_rst_n pulse in core_rst_n are therefore lost, but a
      // one-cycle pulse from the start of core_rst_n ends before that copy
      // falls and keeps them. Longer pulses from the start end near that edge,
      // so they queue nothing.
      queued = 0;
      clear = 1'b1;
      if (!fe_outer) begin
        queued = place > 0 || length == 1 ? QUEUED_BEATS : 0;
        clear = place > 0;
      end

      // Traffic before, drained, with the FIFO pointers off zero and its last
      // sixteen entries active beats
      stream.sync();
      for (int i = 0; i <= overlap_number % 15; i++) begin
        beat(-1, 8'(64 + i), 64'hC1EA_0000_0000_0000 + 64'(overlap_number));
      end
      own_frame(1'b0, 1'b0);
      stream.idle(60);

      ports.check_on = 1'b0;
      inactive_before = stream.accepted_inactive;
      held = 0;
      fork
        begin
          fork
            begin
              if (fe_outer) begin
                fe_pin_pulse(OUTER_FE_CYCLES);
              end else begin
                core_pin_pulse(OUTER_CORE_CYCLES);
              end
            end
            begin
              #(inner_start);
              if (fe_outer) begin
                core_pin_pulse(length);
              end else begin
                fe_pin_pulse(length);
              end
            end
          join
          held = stream.accepted_inactive - inactive_before;
        end
        queue_inactive(queued);
      join
      core_reset_released();
      frame_reset(1'b1);

      // Traffic after, offered from the first cycle with both pins high
      report_base = ports.report_time.size();
      offset_base = ports.offset_time.size();
      active_before = stream.accepted_active;
      fork
        watch_cleared(20, what);
        model_burst(1'b0);
      join
      wait_report(report_base + 1, 2000.0, what);
      #200.0;

      if (ports.report_time.size() != report_base + 1) begin
        fail($sformatf("%s: %0d reports after the resets", what,
                       ports.report_time.size() - report_base));
      end else begin
        check_model_report(ports.report_data[report_base], 1, half, what);
      end
      if (ports.offset_time.size() != offset_base + 1) begin
        fail($sformatf("%s: %0d offset words after the resets", what,
                       ports.offset_time.size() - offset_base));
      end else begin
        check_model_offset(ports.offset_word[offset_base], half, what);
      end

      // Every beat accepted after the resets processed once, and the queued
      // beats unless cleared
      read_beats(beats, drops);
      expected_drops = clear ? queued - held : queued;
      if (longint'(beats) != stream.accepted_active - active_before
          || longint'(drops) != expected_drops) begin
        fail($sformatf("%s: BEATS %0d and DROPS %0d, %0d active beats accepted after the resets and %0d inactive beats expected",
                       what, beats, drops, stream.accepted_active - active_before,
                       expected_drops));
      end
      apb_check(ADDR_BURSTS, 32'h1, what);
      apb_check(ADDR_RPT_DROPS, 32'h0, what);
      read_status(status);
      if ((status & 32'h0000_0303) !== ((32'h1 << STATUS_READY) | (32'(half) << STATUS_HALF))) begin
        fail($sformatf("%s: STATUS 0x%08h after the burst", what, status));
      end
      group(what, errors_before);
    endtask

    // A core pulse of any length is stretched to at least eight clk_fast cycles
    // and passes two clk_fe flops, so one cycle stands for every pulse inside
    // the stretch and twelve outlast both. An fe_rst_n pulse of three clk_fe
    // cycles is one past the depth of the core reset's synchronizer.
    task overlap_rate();
      int core_lengths [2];
      int fe_lengths [2];
      core_lengths = '{1, 12};
      fe_lengths = '{1, 3};
      foreach (core_lengths[i]) begin
        for (int place = 0; place < 3; place++) begin
          overlap_trial(1'b1, core_lengths[i], place);
        end
      end
      foreach (fe_lengths[i]) begin
        for (int place = 0; place < 4; place++) begin
          overlap_trial(1'b0, fe_lengths[i], place);
        end
      end
    endtask

    task test_reset_overlap();
      watchdog_ns = $realtime + 500000.0;
      overlap_number = 0;
      load_model_tone();
      power_up();
      write_short_config();
      ports.ready_mode = READY_HIGH;
      overlap_rate();
      set_rate(1'b1);
      overlap_rate();
    endtask

    // Rate switch in each burst state

    function string point_name(input int point);
      case (point)
        0: return "ARMED";
        1: return "GROW";
        2: return "GUARD";
        3: return "EST";
        4: return "DELAY";
        5: return "CAPTURE";
        6: return "CORRELATE";
        7: return "QUIET";
        MID_OFFSET: return "EST, mid-offset";
        default: return "EST, offset leaving";
      endcase
    endfunction

    // One frame of the burst, then the state once the core has taken it
    task switch_frame(input bit tone, output logic [2:0] state);
      logic [31:0] status;
      own_frame(tone, 1'b0);
      stream.idle(40);
      read_status(status);
      state = status[14:12];
      stream.sync();
    endtask

    // The estimate frame but its last beat, whose acceptance is placed so that
    // core_clk stops for the switch with the offset inside the CORDIC or, when
    // leaving, at the input of its last stage
    task switch_mid_offset(input bit rate, input bit leaving, input string what);
      logic [7:0] streams [$];
      realtime change_ns;
      realtime lead_ns;
      realtime accepted;
      logic [31:0] unused;
      bit error;
      int waits;
      int pauses;

      frame_streams(1'b0, streams);
      for (int i = 0; i + 1 < streams.size(); i++) begin
        beat(-1, streams[i], tone_pair(int'(streams[i])));
      end
      stream.idle(40);
      pauses = pause_start.size();
      if (leaving) begin
        lead_ns = half ? LEAVING_LEAD_HALF_NS : LEAVING_LEAD_FULL_NS;
      end else begin
        lead_ns = half ? MID_LEAD_HALF_NS : MID_LEAD_FULL_NS;
      end

      // The write starts at the next pclk drive point and lands two pclk edges later
      apb.sync();
      change_ns = $realtime - APB_DRIVE_DELAY + 3.0 * PCLK_PERIOD_NS;
      fork
        begin
          apb.sync();
          apb.transfer_now(1'b1, ADDR_CTRL, {30'h0, rate, 1'b1}, unused, error, waits);
          accepted_access(1'b1, ADDR_CTRL, {30'h0, rate, 1'b1}, error, waits, 1'b1);
        end
        begin
          #(change_ns - lead_ns - FE_PERIOD_NS - $realtime);
          stream.sync();
          beat(-1, streams[streams.size() - 1], tone_pair(int'(streams[streams.size() - 1])));
          accepted = stream.last_accept;
        end
      join
      own_frame_count++;
      frame_reset(1'b0);
      wait_status(STATUS_HALF, rate, 5000.0, what);
      if (!probes_bound) begin
        return;
      end

      // The offset must be at the place the trial is named for on the first
      // edge of the new rate, else the trial tests another case
      if (pause_start.size() != pauses + 1) begin
        fail($sformatf("%s: core_clk paused %0d times", what, pause_start.size() - pauses));
      end else begin
        $display("MIDOFFSET %s: last estimate beat %0.1f ns before core_clk paused for %0.1f ns, offset in the CORDIC %0d for %0d edges, at its last stage %0d",
                 what, pause_start[pauses] - accepted, pause_end[pauses] - pause_start[pauses],
                 pause_busy[pauses], pause_depth[pauses], pause_leaving[pauses]);
        if (!pause_busy[pauses] || pause_leaving[pauses] != leaving) begin
          fail($sformatf("%s: core_clk paused with the offset elsewhere", what));
        end
      end
    endtask

    // Switch at one point of a burst, finish that burst at the new rate, then
    // the model's burst
    task switch_at(input int point);
      bit rate;
      bit whole_rate;
      int errors_before;
      int report_base;
      int offset_base;
      int frames;
      int tone_frames;
      int reports;
      int offsets;
      logic [2:0] state;
      logic [2:0] target;
      logic [31:0] status;
      logic [31:0] bursts;
      logic [63:0] previous_report;
      string what;

      rate = !half;
      what = $sformatf("switch to %s rate in %0s", rate_name(rate), point_name(point));
      errors_before = errors;
      report_base = ports.report_time.size();
      offset_base = ports.offset_time.size();
      previous_report = report_base > 0 ? ports.report_data[report_base - 1] : '0;
      target = point >= MID_OFFSET ? STATE_ESTIMATE : 3'(point);
      apb_read(ADDR_BURSTS, bursts);

      // The burst up to the switch point, a frame at a time
      foreach (tone_position[s]) begin
        tone_position[s] = (4 * s) % 256;
      end
      stream.sync();
      repeat (MODEL_LEAD_FRAMES - 1) own_frame(1'b0, 1'b0);
      switch_frame(1'b0, state);
      frames = 0;
      tone_frames = 0;
      while (state != target && frames < SWITCH_FRAME_LIMIT) begin
        if (state == STATE_CORRELATE) begin
          // CORRELATE ends with the report, not at a frame close
          #200.0;
          read_status(status);
          state = status[14:12];
          stream.sync();
        end else begin
          switch_frame(tone_frames < TONE_FRAMES, state);
          if (tone_frames < TONE_FRAMES) begin
            tone_frames++;
          end
        end
        frames++;
      end
      if (state != target) begin
        fail($sformatf("%s: state %0d after %0d frames", what, state, frames));
      end

      if (point >= MID_OFFSET) begin
        switch_mid_offset(rate, point == OFFSET_LEAVING, what);
        tone_frames++;
      end else begin
        apb_write(ADDR_CTRL, {30'h0, rate, 1'b1});
        wait_status(STATUS_HALF, rate, 5000.0, what);
        frame_reset(1'b0);
      end

      // The rest of that burst at the new rate, then zeros until the detector rearms
      stream.sync();
      for (; tone_frames < TONE_FRAMES; tone_frames++) begin
        own_frame(1'b1, 1'b0);
      end
      status = 32'h0000_7000;
      for (int i = 0; i < REARM_LIMIT && status[14:12] != STATE_ARMED; i++) begin
        stream.idle(100);
        own_frame(1'b0, 1'b0);
        read_status(status);
        stream.sync();
      end
      if (status[14:12] != STATE_ARMED) begin
        fail($sformatf("%s: detector not armed after the burst (STATUS 0x%08h)", what, status));
      end
      #1000.0;
      reports = ports.report_time.size() - report_base;
      offsets = ports.offset_time.size() - offset_base;
      $display("SWITCH %s: %0d report and %0d offset word from the burst it crossed", what,
               reports, offsets);

      // Release 2.0 allowed no switch while an offset was computed and bounded
      // nothing else. A burst in progress (GROW to CORRELATE) now gives one
      // report, undefined and with no latency bound, and one offset word
      // unless its offset is still in the CORDIC on the first edge of the new
      // rate. That report then carries the previous estimate's magnitude. An
      // offset leaving the last stage on that edge was computed at the old
      // rate and is delivered. A switch in ARMED or QUIET leaves the burst
      // whole at one rate, which gives the model's words (interface, Where
      // requests meet, row "CTRL.HALF written while beats flow"; specification,
      // Timing contract, the paragraph on the CORDIC's bypass select).
      if (reports != 1 || offsets != (point == MID_OFFSET ? 0 : 1)) begin
        fail($sformatf("%s: %0d reports and %0d offset words from the burst crossed", what,
                       reports, offsets));
      end else if (point == MID_OFFSET) begin
        if (ports.report_data[report_base][55:40] !== previous_report[55:40]) begin
          fail($sformatf("%s: report 0x%016h, magnitude of the previous estimate 0x%04h", what,
                         ports.report_data[report_base], previous_report[55:40]));
        end
      end else if (point == OFFSET_LEAVING) begin
        check_model_offset(ports.offset_word[offset_base], !rate, what);
        if (ports.report_data[report_base][55:40] !== model_report[!rate][55:40]) begin
          fail($sformatf("%s: report 0x%016h, magnitude of the model's estimate 0x%04h", what,
                         ports.report_data[report_base], model_report[!rate][55:40]));
        end
      end else if (point == int'(STATE_ARMED) || point == int'(STATE_QUIET)) begin
        whole_rate = point == int'(STATE_ARMED) ? rate : !rate;
        check_model_report(ports.report_data[report_base], int'(bursts) + 1, whole_rate, what);
        check_model_offset(ports.offset_word[offset_base], whole_rate, what);
      end

      // The next burst gives the model's words
      apb_read(ADDR_BURSTS, bursts);
      report_base = ports.report_time.size();
      offset_base = ports.offset_time.size();
      model_burst(1'b1);
      wait_report(report_base + 1, 2000.0, what);
      #200.0;
      if (ports.report_time.size() != report_base + 1) begin
        fail($sformatf("%s: %0d reports from the next burst", what,
                       ports.report_time.size() - report_base));
      end else begin
        check_model_report(ports.report_data[report_base], int'(bursts) + 1, rate, what);
      end
      if (ports.offset_time.size() != offset_base + 1) begin
        fail($sformatf("%s: %0d offset words from the next burst", what,
                       ports.offset_time.size() - offset_base));
      end else begin
        check_model_offset(ports.offset_word[offset_base], rate, what);
      end
      group(what, errors_before);
    endtask

    task test_switch_states();
      int errors_before;
      watchdog_ns = $realtime + 500000.0;
      load_model_tone();
      power_up();
      write_short_config();
      ports.ready_mode = READY_HIGH;
      select_probe_on = probes_bound;

      // Every state once with the rates taking turns, then each offset point into each rate
      for (int point = 0; point < BURST_STATES; point++) begin
        switch_at(point);
      end
      repeat (2) switch_at(MID_OFFSET);
      repeat (2) switch_at(OFFSET_LEAVING);
      select_probe_on = 1'b0;
      if (!probes_bound) begin
        return;
      end

      errors_before = errors;
      $display("SELECT %0d clk_fast and %0d clk_slow edges of core_clk checked", fast_edges_checked,
               slow_edges_checked);
      if (fast_edges_checked == 0 || slow_edges_checked == 0) begin
        fail("the CORDIC select was not checked at both rates");
      end
      group("CORDIC select on every core_clk edge", errors_before);
    endtask

    // Rate switches with a frame left open

    // The beat after each write of CTRL that changes HALF in the loaded case, and the new rate
    function void case_switches(output int beats [$], output bit rates [$]);
      logic [127:0] word;
      int beat_count;
      bit rate;
      beats.delete();
      rates.delete();
      beat_count = 0;
      rate = half;
      for (int i = 0; i < stim_length; i++) begin
        word = stim_mem[i];
        if (word[127:120] == OP_BEAT) begin
          beat_count++;
        end else if (word[127:120] == OP_WRITE && word[107:98] == ADDR_CTRL[11:2]
                     && word[1] != rate) begin
          rate = word[1];
          beats.push_back(beat_count);
          rates.push_back(rate);
        end
      end
    endfunction

    // The case switch_open leaves a frame open at a switch each way, then
    // sends frames of the new rate with subchannel 0 last and a burst timed
    // from capture sample 4. The open frame must close early at the first
    // beat after the switch, and the frames of the block must then be those
    // of the front end (integration notes, Rate switch; specification,
    // Streams and frames).
    task test_switch_open();
      int errors_before;
      int offset_base;
      int report_base;
      int beats [$];
      bit rates [$];
      int open_switches;
      int frame_beats;
      bit left_open;
      logic [31:0] status;
      logic [63:0] expected;
      logic [63:0] seen;
      string what;

      watchdog_ns = $realtime + 400000.0;
      power_up();
      load_case("switch_open");
      errors_before = errors;
      offset_base = ports.offset_time.size();
      report_base = ports.report_time.size();
      ports.ready_mode = READY_RANDOM;
      case_switches(beats, rates);

      // Each switch polled until the core runs at the new rate, then the first frame
      open_switches = 0;
      foreach (beats[i]) begin
        execute_stim(beats[i]);
        what = $sformatf("switch_open: switch to %s rate at beat %0d", rate_name(rates[i]),
                         beats[i]);
        left_open = core_frame_open;
        wait_status(STATUS_HALF, rates[i], 5000.0, what);
        frame_beats = rates[i] ? 32 : 64;
        execute_stim(beats[i] + frame_beats);
        stream.idle(100);
        read_status(status);
        if (left_open) begin
          open_switches++;
          if (!status[STATUS_PROTO] || !proto_expected) begin
            fail($sformatf("%s with a frame left open: STATUS 0x%08h after the first frame of the new rate, PROTO expected, since a switch in mid-frame closes that frame early",
                           what, status));
          end
          apb_write(ADDR_STATUS, 32'h1 << STATUS_PROTO);
          proto_expected = 1'b0;
        end else if (status[STATUS_PROTO]) begin
          fail($sformatf("%s between frames: STATUS 0x%08h", what, status));
        end
      end
      if (open_switches != 2) begin
        fail($sformatf("switch_open: %0d switches with a frame left open, expected 2",
                       open_switches));
      end

      execute_stim(-1);
      wait_outputs(offset_base, report_base, 20000.0);
      group("switch_open stimulus and port protocol", errors_before);

      errors_before = errors;
      compare_outputs(offset_base, report_base, 1'b1);
      foreach (expected_report_data[i]) begin
        if (report_base + i >= ports.report_time.size()) begin
          break;
        end
        expected = expected_report_data[i];
        seen = ports.report_data[report_base + i];
        if (seen[3:0] !== expected[3:0]) begin
          fail($sformatf("switch_open: burst after the switch to %s rate timed at lag %0d, the model's lag for frames in step with the front end is %0d, so the block's frames after a switch with a frame left open are not those of the front end",
                         rate_name(expected[20]), seen[3:0], expected[3:0]));
        end
      end
      group("switch_open offsets and reports", errors_before);

      errors_before = errors;
      compare_counters(0);
      if (stream.accepted_active - case_active_base != longint'(expected_counters[95:64])) begin
        fail($sformatf("switch_open: bench counted %0d active beats, the model %0d",
                       stream.accepted_active - case_active_base, expected_counters[95:64]));
      end
      group("switch_open counters and status", errors_before);
    endtask
  endclass

endpackage
