// Model case across rate switches: report and offset words and counters against the .expect
`timescale 1ps / 10fs

module words_tb;

  localparam realtime FAST_HALF = 444.45;
  // Inputs change at the falling edge of their clock. Outputs are read late in the cycle,
  // just ahead of the next rising edge, so that the netlist's clock tree and clock-to-output
  // delays have settled at either corner.
  localparam realtime PORT_SAMPLE = 800.0;
  localparam realtime FE_SAMPLE = 700.0;
  localparam realtime APB_SAMPLE = 4000.0;
  localparam realtime OUTPUT_WAIT = 20.0e6;
  localparam realtime DRAIN = 2.0e6;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] DROPS = 12'h044;
  localparam logic [11:0] BURSTS = 12'h048;
  localparam logic [11:0] RPT_DROPS = 12'h04C;
  localparam logic [11:0] OFFSET = 12'h050;
  localparam logic [11:0] BEATS = 12'h054;
  localparam int STATUS_PROTO = 0;
  localparam int STATUS_RDROP = 1;
  localparam int STATUS_READY = 8;
  localparam int STATUS_HALF = 9;

  localparam int STIM_WORDS = 131072;
  localparam int EXPECT_WORDS = 1024;
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_APB = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_OFFSET = 8'h01;
  localparam logic [7:0] KIND_REPORT = 8'h02;
  localparam logic [7:0] KIND_COUNTERS = 8'h03;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int STALL_LIMIT = 20000;
  localparam int PRINT_LIMIT = 200;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic clk_fe = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic        fe_tvalid = 1'b0;
  logic        fe_tready;
  logic [63:0] fe_tdata = '0;
  logic [7:0]  fe_tuser = '0;
  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        ofs_valid;
  logic [23:0] ofs_word;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  // Clocks, clk_slow rising with clk_fast
  always begin
    #(FAST_HALF) clk_fast = 1'b1;
    clk_slow = !clk_slow;
    #(FAST_HALF) clk_fast = 1'b0;
  end
  always begin
    #781 clk_fe = !clk_fe;
    #781 clk_fe = !clk_fe;
    #781 clk_fe = !clk_fe;
    #782 clk_fe = !clk_fe;
  end
  always #5000 pclk = !pclk;

  marsabit_sync dut (
    .clk_fast    (clk_fast),
    .clk_slow    (clk_slow),
    .clk_fe      (clk_fe),
    .pclk        (pclk),
    .scan_clk    (1'b0),
    .core_rst_n  (core_rst_n),
    .fe_rst_n    (fe_rst_n),
    .fe_tvalid   (fe_tvalid),
    .fe_tready   (fe_tready),
    .fe_tdata    (fe_tdata),
    .fe_tuser    (fe_tuser),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .ofs_valid   (ofs_valid),
    .ofs_word    (ofs_word),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_presetn (apb_presetn),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // Results
  string case_name = "case";
  int    mismatches = 0;
  int    printed = 0;
  bit    broken = 1'b0;
  bit    counters_read = 1'b0;

  // Flushed at once, so that a long netlist run can be followed in its log
  function automatic void note(input string text);
    $display("WORDS %s: %s", case_name, text);
    $fflush();
  endfunction

  function automatic void mismatch(input string text);
    mismatches++;
    if (printed < PRINT_LIMIT) begin
      note($sformatf("%s (at %0.1f ns)", text, $realtime / 1000.0));
    end
    printed++;
  endfunction

  function automatic void fault(input string text);
    broken = 1'b1;
    note(text);
  endfunction

  // Case files
  logic [127:0] stim [STIM_WORDS];
  logic [127:0] expected [EXPECT_WORDS];
  int stim_length = 0;
  int stim_beats = 0;
  longint stim_cycles = 0;
  int stim_writes = 0;

  logic [23:0] offset_expected [EXPECT_WORDS];
  int          offset_beat [EXPECT_WORDS];
  logic [63:0] report_expected [EXPECT_WORDS];
  int          report_beat [EXPECT_WORDS];
  int          offsets_expected = 0;
  int          reports_expected = 0;
  logic [127:0] counters = '0;

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") begin
      return character - "0";
    end
    if (character >= "a" && character <= "f") begin
      return character - "a" + 10;
    end
    if (character >= "A" && character <= "F") begin
      return character - "A" + 10;
    end
    return -1;
  endfunction

  // One 32-digit hex word a line; comment and blank lines skipped
  task automatic read_words(input string path, input bit into_stim, output int count);
    int    file;
    int    line_number;
    int    length;
    int    digit;
    bit    bad;
    string line;
    logic [127:0] word;

    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fault($sformatf("cannot read %s", path));
      return;
    end
    line_number = 0;
    while (!broken && $fgets(line, file) > 0) begin
      line_number++;
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r"
                            || line[length - 1] == " ")) begin
        length--;
      end
      if (length == 0 || (length >= 2 && line[0] == "/" && line[1] == "/")) begin
        continue;
      end
      bad = length != 32;
      word = '0;
      for (int i = 0; i < length && !bad; i++) begin
        digit = hex_digit(line[i]);
        bad = digit < 0;
        word = {word[123:0], 4'(digit)};
      end
      if (bad) begin
        fault($sformatf("%s line %0d is not a 128-bit hex word", path, line_number));
      end else if (into_stim && count >= STIM_WORDS || !into_stim && count >= EXPECT_WORDS) begin
        fault($sformatf("%s has more words than the bench holds", path));
      end else if (into_stim) begin
        stim[count] = word;
        count++;
      end else begin
        expected[count] = word;
        count++;
      end
    end
    $fclose(file);
  endtask

  // Stimulus up to END, then the expected words up to END
  task automatic load_case(input string stim_path, input string expect_path);
    int  words;
    bit  ended;
    bit  counters_found;

    read_words(stim_path, 1'b1, words);
    ended = 1'b0;
    for (int i = 0; i < words && !ended && !broken; i++) begin
      case (stim[i][127:120])
        OP_END: begin
          ended = 1'b1;
          stim_length = i;
        end
        OP_BEAT: begin
          stim_beats++;
          stim_cycles += 1 + stim[i][119:112];
        end
        OP_APB: stim_writes++;
        OP_WAIT: stim_cycles += stim[i][31:0];
        default: fault($sformatf("%s word %0d: unknown op 0x%02h", stim_path, i, stim[i][127:120]));
      endcase
    end
    if (!broken && !ended) begin
      fault($sformatf("%s has no END", stim_path));
    end
    if (broken) begin
      return;
    end

    read_words(expect_path, 1'b0, words);
    ended = 1'b0;
    counters_found = 1'b0;
    for (int i = 0; i < words && !ended && !broken; i++) begin
      case (expected[i][127:120])
        KIND_END: ended = 1'b1;
        KIND_OFFSET: begin
          offset_beat[offsets_expected] = int'(expected[i][119:88]);
          offset_expected[offsets_expected] = expected[i][23:0];
          offsets_expected++;
        end
        KIND_REPORT: begin
          report_beat[reports_expected] = int'(expected[i][119:88]);
          report_expected[reports_expected] = expected[i][63:0];
          reports_expected++;
        end
        KIND_COUNTERS: begin
          counters = expected[i];
          counters_found = 1'b1;
        end
        default: fault($sformatf("%s word %0d: unknown kind 0x%02h", expect_path, i,
                                 expected[i][127:120]));
      endcase
    end
    if (!broken && !ended) begin
      fault($sformatf("%s has no END", expect_path));
    end
    if (!broken && !counters_found) begin
      fault($sformatf("%s has no counters", expect_path));
    end
    for (int i = 0; i < offsets_expected; i++) begin
      if (offset_beat[i] < 0 || offset_beat[i] >= stim_beats) begin
        fault($sformatf("%s names beat %0d of %0d", expect_path, offset_beat[i], stim_beats));
      end
    end
    for (int i = 0; i < reports_expected; i++) begin
      if (report_beat[i] < 0 || report_beat[i] >= stim_beats) begin
        fault($sformatf("%s names beat %0d of %0d", expect_path, report_beat[i], stim_beats));
      end
    end
    if (!broken) begin
      note($sformatf("%0d stimulus words, %0d beats, %0d offsets and %0d reports expected",
                     stim_length, stim_beats, offsets_expected, reports_expected));
    end
  endtask

  // Rate and frame tracking as the writer does it
  bit          half = 1'b0;
  logic [63:0] seen_streams = '0;
  bit          frame_open = 1'b0;
  bit          proto_expected = 1'b0;

  function automatic bit stream_active(input logic [7:0] stream);
    return stream < 8'd64 && !(half && stream[3]);
  endfunction

  function automatic void frame_track(input logic [7:0] stream);
    logic [63:0] single;
    logic [63:0] active;
    bit first;
    if (!stream_active(stream)) begin
      return;
    end
    single = 64'h1 << stream[5:0];
    first = seen_streams == 0 || (seen_streams & single) != 0;
    seen_streams = first ? single : seen_streams | single;
    if (first && frame_open) begin
      proto_expected = 1'b1;
    end
    frame_open = 1'b1;
    active = half ? 64'h00FF_00FF_00FF_00FF : '1;
    if ((seen_streams & active) == active) begin
      seen_streams = '0;
      frame_open = 1'b0;
    end
  endfunction

  // APB, one transfer from a falling pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int   waits;
    bit   ready;
    logic slave_error;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'hDEAD_BEEF;
    @(negedge pclk);
    apb_penable = 1'b1;

    waits = 0;
    ready = 1'b0;
    rdata = '0;
    slave_error = 1'b0;
    while (!ready) begin
      #(APB_SAMPLE);
      ready = apb_pready === 1'b1;
      rdata = apb_prdata;
      slave_error = apb_pslverr;
      @(negedge pclk);
      if (!ready) begin
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          mismatch($sformatf("APB access to 0x%03h got no pready", address));
          ready = 1'b1;
        end
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0BAD_F00D;
    if (slave_error !== 1'b0) begin
      mismatch($sformatf("APB access to 0x%03h ended with pslverr", address));
    end
  endtask

  int rate_switches = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
    if (address[11:2] == CTRL[11:2]) begin
      if (half != data[1]) begin
        rate_switches++;
      end
      half = data[1];
      note($sformatf("CTRL 0x%08h written at %0.1f ns, %s rate", data, $realtime / 1000.0,
                     half ? "half" : "full"));
    end
  endtask

  task automatic wait_status(input int bit_index, input bit level, input realtime limit);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit;
    do begin
      apb_access(1'b0, STATUS, '0, status);
    end while (status[bit_index] !== level && $realtime < deadline);
    if (status[bit_index] !== level) begin
      mismatch($sformatf("STATUS bit %0d not %0b after %0.0f ns (0x%08h)", bit_index, level,
                         limit / 1000.0, status));
    end
  endtask

  // Front end, one beat or idle cycle from each falling clk_fe edge
  logic [63:0] filler = 64'h0123_4567_89AB_CDEF;
  realtime     fe_rise = 0;
  realtime     accept_time [STIM_WORDS];
  longint      accepted_active = 0;

  always @(posedge clk_fe) begin
    fe_rise = $realtime;
  end

  // The idle bus carries junk, as in the main bench
  task automatic fe_idle_bus();
    fe_tvalid = 1'b0;
    filler = {filler[62:0], filler[63] ^ filler[62] ^ filler[60] ^ filler[59]};
    fe_tdata = filler;
    fe_tuser = filler[7:0];
  endtask

  task automatic fe_idle(input longint cycles);
    for (longint i = 0; i < cycles; i++) begin
      fe_idle_bus();
      @(negedge clk_fe);
    end
  endtask

  task automatic fe_send(input int index, input logic [7:0] stream, input logic [63:0] data);
    bit ready;
    int stall;

    fe_tvalid = 1'b1;
    fe_tdata = data;
    fe_tuser = stream;
    ready = 1'b0;
    stall = 0;
    while (!ready) begin
      #(FE_SAMPLE);
      ready = fe_tready === 1'b1;
      @(negedge clk_fe);
      if (!ready) begin
        stall++;
        if (stall == STALL_LIMIT) begin
          mismatch($sformatf("beat %0d of stream %0d not taken in %0d cycles", index, stream,
                             stall));
          ready = 1'b1;
        end
      end
    end
    accept_time[index] = fe_rise;
    if (stream_active(stream)) begin
      accepted_active++;
    end
    fe_idle_bus();
  endtask

  // Report port ready, the main bench's random pattern
  bit          ready_random = 1'b0;
  logic [15:0] lfsr = 16'hACE1;

  always @(negedge clk_fast) begin
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    rpt_ready = ready_random && lfsr[1:0] != 2'b00;
  end

  // Port monitor, once a clk_fast cycle
  bit          monitoring = 1'b0;
  bit          prior_valid = 1'b0;
  bit          prior_ready = 1'b0;
  logic [63:0] prior_data = '0;
  bit          prior_offset = 1'b0;
  logic [23:0] prior_word = '0;
  int          offsets_seen = 0;
  int          reports_seen = 0;

  function automatic void offset_seen(input logic [23:0] word, input realtime rise);
    int i;
    i = offsets_seen;
    offsets_seen++;
    if (i >= offsets_expected) begin
      mismatch($sformatf("offset %0d is 0x%06h, beyond the %0d expected", i, word,
                         offsets_expected));
    end else if (word !== offset_expected[i]) begin
      mismatch($sformatf("offset %0d is 0x%06h, expected 0x%06h", i, word, offset_expected[i]));
    end else begin
      note($sformatf("offset %0d 0x%06h at %0.1f ns, %0.1f ns after beat %0d", i, word,
                     rise / 1000.0, (rise - accept_time[offset_beat[i]]) / 1000.0,
                     offset_beat[i]));
    end
  endfunction

  function automatic void report_seen(input logic [63:0] data, input realtime rise);
    int i;
    i = reports_seen;
    reports_seen++;
    if (i >= reports_expected) begin
      mismatch($sformatf("report %0d is 0x%016h, beyond the %0d expected", i, data,
                         reports_expected));
    end else if (data !== report_expected[i]) begin
      mismatch($sformatf("report %0d is 0x%016h, expected 0x%016h", i, data, report_expected[i]));
    end else begin
      note($sformatf("report %0d 0x%016h at %0.1f ns, %0.1f ns after beat %0d", i, data,
                     rise / 1000.0, (rise - accept_time[report_beat[i]]) / 1000.0,
                     report_beat[i]));
    end
  endfunction

  always @(posedge clk_fast) begin
    logic        valid;
    logic        ready;
    logic [63:0] data;
    logic        offset;
    logic [23:0] word;
    realtime     rise;

    rise = $realtime;
    #(PORT_SAMPLE);
    valid = rpt_valid;
    ready = rpt_ready;
    data = rpt_data;
    offset = ofs_valid;
    word = ofs_word;
    if (monitoring) begin
      if ((valid ^ offset) === 1'bx) begin
        mismatch($sformatf("rpt_valid %b, ofs_valid %b", valid, offset));
      end

      // Offset port
      if (offset === 1'b1) begin
        if (prior_offset) begin
          mismatch("ofs_valid high for two cycles");
        end
        offset_seen(word, rise);
      end else if (word !== prior_word) begin
        mismatch($sformatf("ofs_word went from 0x%06h to 0x%06h without ofs_valid", prior_word,
                           word));
      end

      // Report port
      if (prior_valid && !prior_ready) begin
        if (valid !== 1'b1) begin
          mismatch("rpt_valid dropped before rpt_ready");
        end else if (data !== prior_data) begin
          mismatch("rpt_data changed while waiting for rpt_ready");
        end
      end
      if (prior_valid && prior_ready && valid === 1'b1) begin
        mismatch("next report one cycle after a transfer");
      end
      if (valid === 1'b1 && !(prior_valid && !prior_ready)) begin
        report_seen(data, rise);
      end
    end
    prior_valid = valid === 1'b1;
    prior_ready = ready === 1'b1;
    prior_data = data;
    prior_offset = offset === 1'b1;
    prior_word = word;
  end

  // Resets released one at a time, each at a falling edge of its clock
  task automatic power_up();
    fe_idle_bus();
    #100000;
    @(negedge pclk) apb_presetn = 1'b1;
    @(negedge clk_fe) fe_rst_n = 1'b1;
    @(negedge clk_fast) core_rst_n = 1'b1;
    repeat (4) @(negedge clk_fast);
    monitoring = 1'b1;
    wait_status(STATUS_READY, 1'b1, 20.0e6);
  endtask

  task automatic replay();
    logic [127:0] word;
    int beat_index;

    beat_index = 0;
    @(negedge clk_fe);
    for (int line = 0; line < stim_length; line++) begin
      word = stim[line];
      case (word[127:120])
        OP_BEAT: begin
          fe_idle(longint'(word[119:112]));
          frame_track(word[111:104]);
          fe_send(beat_index, word[111:104], word[63:0]);
          beat_index++;
        end
        OP_APB: begin
          apb_write(word[107:96], word[31:0]);
          @(negedge clk_fe);
        end
        OP_WAIT: fe_idle(longint'(word[31:0]));
        default: ;
      endcase
    end
  endtask

  task automatic wait_outputs();
    realtime deadline;
    deadline = $realtime + OUTPUT_WAIT;
    while ((offsets_seen < offsets_expected || reports_seen < reports_expected)
           && $realtime < deadline) begin
      #100000;
    end
    #(DRAIN);
  endtask

  task automatic check_register(input logic [11:0] address, input string name,
                                input logic [31:0] value, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
    if (data !== value) begin
      mismatch($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
    end
  endtask

  // Counters and STATUS once the outputs are out
  task automatic compare_counters();
    logic [23:0] last_offset;
    logic [31:0] status_expected;
    logic [31:0] beats;
    logic [31:0] bursts;
    logic [31:0] drops;
    logic [31:0] report_drops;
    logic [31:0] offset;
    logic [31:0] status;

    for (int i = offsets_seen; i < offsets_expected; i++) begin
      mismatch($sformatf("offset %0d 0x%06h after beat %0d never came", i, offset_expected[i],
                         offset_beat[i]));
    end
    for (int i = reports_seen; i < reports_expected; i++) begin
      mismatch($sformatf("report %0d 0x%016h after beat %0d never came", i, report_expected[i],
                         report_beat[i]));
    end

    last_offset = offsets_expected > 0 ? offset_expected[offsets_expected - 1] : 24'h0;
    check_register(BEATS, "BEATS", counters[95:64], beats);
    check_register(BURSTS, "BURSTS", {16'h0, counters[47:32]}, bursts);
    check_register(DROPS, "DROPS", {16'h0, counters[31:16]}, drops);
    check_register(RPT_DROPS, "RPT_DROPS", {16'h0, counters[15:0]}, report_drops);
    check_register(OFFSET, "OFFSET", {8'h0, last_offset}, offset);
    if (ofs_word !== last_offset) begin
      mismatch($sformatf("ofs_word holds 0x%06h, expected 0x%06h", ofs_word, last_offset));
    end
    if (accepted_active != longint'(counters[95:64])) begin
      mismatch($sformatf("%0d active beats accepted, the model counts %0d", accepted_active,
                         counters[95:64]));
    end

    // Sticky bits as the main bench expects them
    apb_access(1'b0, STATUS, '0, status);
    status_expected = (32'h1 << STATUS_READY) | (32'(half) << STATUS_HALF)
                      | (32'(counters[15:0] != 0) << STATUS_RDROP)
                      | (32'(proto_expected) << STATUS_PROTO);
    if ((status & 32'h0000_0FFF) !== status_expected) begin
      mismatch($sformatf("STATUS 0x%08h, expected 0x%08h in bits 11:0", status, status_expected));
    end
    note($sformatf("BEATS %0d, BURSTS %0d, DROPS %0d, RPT_DROPS %0d, OFFSET 0x%06h, STATUS 0x%08h",
                   beats, bursts, drops, report_drops, offset[23:0], status));
    counters_read = 1'b1;
  endtask

  task automatic report_result();
    int seen;
    int expected_words;
    seen = offsets_seen + reports_seen;
    expected_words = offsets_expected + reports_expected;
    if (!broken && seen == 0) begin
      fault("no report or offset word seen");
    end
    if (!broken && !counters_read) begin
      fault("counters not read");
    end
    note($sformatf("%0d words expected, %0d seen, %0d mismatches, %0d rate switches, %0.1f us simulated",
                   expected_words, seen, mismatches, rate_switches, $realtime / 1.0e6));
    $display("WORDS %s", (broken || mismatches != 0) ? "FAIL" : "PASS");
    $fflush();
    $finish;
  endtask

  // Watchdog from the stimulus length, two clk_fe periods a cycle and 100 ns a write
  realtime watchdog = 0;

  initial begin
    wait (watchdog > 0);
    #(watchdog);
    fault($sformatf("watchdog at %0.1f ns", $realtime / 1000.0));
    report_result();
  end

  initial begin
    string stim_path;
    string expect_path;
    int    limit_ns;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "case";
    end
    if (!$value$plusargs("stim=%s", stim_path)) begin
      fault("no +stim=FILE");
    end
    if (!$value$plusargs("expect=%s", expect_path)) begin
      fault("no +expect=FILE");
    end
    if (!broken) begin
      load_case(stim_path, expect_path);
    end
    if (broken) begin
      report_result();
    end

    if ($value$plusargs("watchdog_ns=%d", limit_ns)) begin
      watchdog = limit_ns * 1000.0;
    end else begin
      watchdog = 3125.0 * stim_cycles + 1.0e5 * stim_writes + 60.0e6;
    end

    power_up();
    ready_random = 1'b1;
    replay();
    wait_outputs();
    compare_counters();
    report_result();
  end

endmodule
