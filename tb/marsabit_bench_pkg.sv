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
        "fe_reset":      test_fe_reset();
        "rate_switch":   test_rate_switch();
        "apb":           test_apb();
        "silent": begin
          test_case_only("silent");
          test_case_only("threshold");
        end
        "protocol": begin
          test_protocol();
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
  endclass

endpackage
