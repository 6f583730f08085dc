// Register file: map, wait states, configuration copy, status handshake, collisions
`timescale 1ps / 1ps
module register_file_tb;
  import marsabit_pkg::*;

  logic         apb_clk = 1'b0;
  logic         core_clk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         core_reset_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         half_select;
  config_t      cfg;
  logic         cfg_loaded;
  logic         drop_pulse = 1'b0;
  logic         beat_pulse = 1'b0;
  logic         burst_pulse = 1'b0;
  logic         proto_pulse = 1'b0;
  logic         rdrop_pulse = 1'b0;
  logic         offset_pulse = 1'b0;
  logic [23:0]  offset_word = '0;
  burst_state_t state = STATE_ARMED;
  logic         sweep_done = 1'b1;

  int failures = 0;
  int checks = 0;
  logic [31:0] read_value;
  logic        error;
  int          waits;
  bit          collide = 1'b0;
  bit          proto_event = 1'b0;
  int          collisions = 0;
  logic [31:0] first_count;
  bit          count_beats = 1'b0;
  config_t     expected_config;
  logic [7:0]  first_value;
  logic [7:0]  second_value;
  int          copy_requests = 0;
  int          copy_loads = 0;
  int          requests_before;
  int          loads_before;
  bit          reset_under_request;
  int          trials = 0;
  int          trials_under_request = 0;
  int          trials_failed = 0;
  bit          one_load_each;
  bit          second_value_held;

  register_file u_dut (
    .apb_clk      (apb_clk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .half_select  (half_select),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .cfg          (cfg),
    .cfg_loaded   (cfg_loaded),
    .drop_pulse   (drop_pulse),
    .beat_pulse   (beat_pulse),
    .burst_pulse  (burst_pulse),
    .proto_pulse  (proto_pulse),
    .rdrop_pulse  (rdrop_pulse),
    .offset_pulse (offset_pulse),
    .offset_word  (offset_word),
    .state        (state),
    .sweep_done   (sweep_done)
  );

  always #5000 apb_clk = !apb_clk;
  always #444 core_clk = !core_clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // The held configuration never changes while the core may copy it
  always @(posedge core_clk) begin
    if (apb_presetn && core_reset_n && u_dut.copy_request_core && !u_dut.copy_acknowledge) begin
      check($stable(u_dut.config_held), "configuration changed under a copy");
    end
  end

  // Copies started on the APB side and loads taken by the core
  always @(posedge apb_clk) begin
    if (apb_presetn && u_dut.copy_start) begin
      copy_requests++;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n && u_dut.copy_request_core && !u_dut.copy_acknowledge) begin
      copy_loads++;
    end
    if (!core_reset_n && u_dut.copy_request_core) begin
      reset_under_request = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (u_dut.status_clear_now && proto_pulse) begin
      collisions++;
    end
  end

  // A STATUS clear lands in the cycle of a new event when asked to
  always @(negedge core_clk) begin
    proto_pulse <= proto_event || (collide && u_dut.status_clear_now);
    beat_pulse <= count_beats;
  end

  // Bus driven at falling edges, sampled by the register file at rising edges
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input bit at_once = 1'b0);
    if (!at_once) begin
      @(negedge apb_clk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      waits++;
      @(negedge apb_clk);
    end
    read_value = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string name);
    access(1'b0, address, '0);
    check(!error && read_value == value, $sformatf("%s read 0x%08h, expected 0x%08h", name, read_value, value));
  endtask

  task automatic pulses(input int which, input int count);
    repeat (count) begin
      @(negedge core_clk);
      {drop_pulse, burst_pulse, rdrop_pulse, offset_pulse} <= 4'b1000 >> which;
      @(negedge core_clk);
      {drop_pulse, burst_pulse, rdrop_pulse, offset_pulse} <= 4'b0000;
    end
  endtask

  initial begin
    repeat (3) @(posedge apb_clk);
    apb_presetn <= 1'b1;

    // First access after the APB reset, while the core is still in reset
    expect_read(12'h000, 32'h4D53_0001, "ID");
    check(!cfg_loaded, "configuration loaded in core reset");
    repeat (2) @(posedge apb_clk);
    core_reset_n <= 1'b1;
    repeat (6) @(posedge apb_clk);
    check(cfg_loaded && cfg == CONFIG_RESET, "reset configuration not copied");

    // Map and reset values
    expect_read(12'h004, {30'd0, CONFIG_RESET.half, CONFIG_RESET.enable}, "CTRL");
    expect_read(12'h008, {28'd0, CONFIG_RESET.shift}, "QUANT");
    expect_read(12'h00C, {24'd0, CONFIG_RESET.threshold}, "THRESH");
    expect_read(12'h010, {12'd0, CONFIG_RESET.power_floor}, "PFLOOR");
    expect_read(12'h014, {12'd0, CONFIG_RESET.grow_frames, 4'd0, CONFIG_RESET.hold_frames, 5'd0,
                          CONFIG_RESET.min_chains}, "OCCUPY");
    expect_read(12'h018, {16'd0, CONFIG_RESET.puncture}, "PUNCTURE");
    expect_read(12'h01C, {16'd0, CONFIG_RESET.capture_delay, 3'd0, CONFIG_RESET.estimate_frames}, "WINDOW");
    expect_read(12'h020, {6'd0, CONFIG_RESET.quiet_floor}, "QUIET");
    expect_read(12'h024, {CONFIG_RESET.holdoff_frames, 8'd0, CONFIG_RESET.quiet_frames}, "REARM");
    expect_read(12'h040, 32'h0000_0100, "STATUS");
    expect_read(12'h054, 32'h0000_0000, "BEATS");

    // Zero-wait configuration write, copied whole
    access(1'b1, 12'h014, 32'hFFFF_FFFF);
    check(!error && waits == 0, "configuration write waited");
    expect_read(12'h014, 32'h000F_0F07, "OCCUPY reserved bits");
    repeat (4) @(posedge apb_clk);
    check(cfg.min_chains == 3'd7 && cfg.hold_frames == 4'd15 && cfg.grow_frames == 4'd15, "OCCUPY not copied");

    // A write right after another waits for the copy in flight
    access(1'b1, 12'h00C, 32'd77);
    access(1'b1, 12'h004, 32'h0000_0003);
    check(!error && waits > 0, "second configuration write did not wait");
    check(half_select, "half_select does not follow CTRL.HALF");
    repeat (4) @(posedge apb_clk);
    check(cfg.threshold == 8'd77 && cfg.half, "configuration not copied");
    expect_read(12'h040, 32'h0000_0300, "STATUS with HALF");

    // Errors
    access(1'b0, 12'h028, '0);
    check(error && read_value == 0, "read outside the map");
    access(1'b1, 12'h000, 32'h1234_5678);
    check(error, "write to ID");
    access(1'b1, 12'h044, 32'h1234_5678);
    check(error, "write to DROPS");
    access(1'b1, 12'h100, 32'h1234_5678);
    check(error, "write outside the map");
    expect_read(12'h000, 32'h4D53_0001, "ID after a write");

    // Counters and offset
    pulses(0, 5);
    pulses(1, 3);
    pulses(2, 2);
    offset_word <= 24'hABCDEF;
    pulses(3, 1);
    state <= STATE_CAPTURE;
    expect_read(12'h044, 32'd5, "DROPS");
    expect_read(12'h048, 32'd3, "BURSTS");
    expect_read(12'h04C, 32'd2, "RPT_DROPS");
    expect_read(12'h050, 32'h00AB_CDEF, "OFFSET");
    expect_read(12'h040, 32'h0000_5302, "STATUS with RDROP and STATE");

    // W1C, and a clear meeting a new event
    proto_event = 1'b1;
    @(negedge core_clk);
    #1;
    proto_event = 1'b0;
    expect_read(12'h040, 32'h0000_5303, "STATUS with PROTO");
    access(1'b1, 12'h040, 32'h0000_0002);
    check(!error, "STATUS write failed");
    expect_read(12'h040, 32'h0000_5301, "STATUS after clearing RDROP");
    collide = 1'b1;
    access(1'b1, 12'h040, 32'h0000_0001);
    collide = 1'b0;
    check(collisions == 1, "no clear met an event");
    expect_read(12'h040, 32'h0000_5301, "PROTO after a clear meeting an event");
    access(1'b1, 12'h040, 32'h0000_0001);
    expect_read(12'h040, 32'h0000_5300, "STATUS after clearing PROTO");

    // A counter read while it counts returns one value
    count_beats = 1'b1;
    for (int read_index = 0; read_index < 5; read_index++) begin
      first_count = u_dut.beat_count;
      access(1'b0, 12'h054, '0);
      check(read_value >= first_count && read_value <= u_dut.beat_count, "BEATS read outside the access");
    end
    count_beats = 1'b0;

    // Saturation
    drop_pulse <= 1'b1;
    repeat (70000) @(posedge core_clk);
    drop_pulse <= 1'b0;
    expect_read(12'h044, 32'h0000_FFFF, "DROPS saturated");

    // A status access during a core reset waits and returns the values after it
    fork
      begin
        access(1'b0, 12'h044, '0);
      end
      begin
        @(posedge apb_clk);
        core_reset_n <= 1'b0;
        repeat (20) @(posedge apb_clk);
        check(apb_psel && !apb_pready, "status access did not wait for the core");
        core_reset_n <= 1'b1;
      end
    join
    check(!error && read_value == 0 && waits > 18, "status access across a core reset");
    repeat (6) @(posedge apb_clk);
    check(cfg_loaded && cfg.threshold == 8'd77, "configuration not copied after the core reset");

    // An APB reset returns the configuration and switches back to full rate, and a write in
    // the first cycle after it waits for the copy of the reset values
    @(negedge apb_clk);
    apb_presetn = 1'b0;
    @(negedge apb_clk);
    apb_presetn = 1'b1;
    access(1'b1, 12'h008, 32'd3, 1'b1);
    check(waits >= 4, $sformatf("write after the APB reset waited %0d cycles, not for the copy", waits));
    repeat (6) @(posedge apb_clk);
    check(!half_select && !cfg.half && cfg.shift == 4'd3 && cfg.threshold == CONFIG_RESET.threshold,
          "APB reset not copied");

    // Core reset of four core_clk edges swept across the copy of the first of two writes
    // Each copy must be loaded exactly once and the core must end on the second value. A second
    // answer to the same request reloads the same held value, so only the load count shows it.
    // Offsets are multiples of 200 ps and the reset is released on a falling edge, so it never
    // changes on a rising core_clk edge and the counters sample what the register file samples.
    expected_config = CONFIG_RESET;
    expected_config.shift = 4'd3;
    for (int reset_offset = 0; reset_offset <= 50000; reset_offset += 200) begin
      first_value = 8'(2 * trials + 1);
      second_value = 8'(2 * trials + 2);
      expected_config.threshold = second_value;
      repeat (10) @(posedge apb_clk);
      requests_before = copy_requests;
      loads_before = copy_loads;
      reset_under_request = 1'b0;

      fork
        begin
          access(1'b1, 12'h00C, {24'd0, first_value});
          access(1'b1, 12'h00C, {24'd0, second_value});
        end
        begin
          @(posedge u_dut.copy_request);
          #(reset_offset);
          core_reset_n = 1'b0;
          repeat (4) @(posedge core_clk);
          @(negedge core_clk);
          core_reset_n = 1'b1;
        end
      join

      repeat (12) @(posedge apb_clk);
      trials++;
      trials_under_request += reset_under_request;
      one_load_each = (copy_loads - loads_before == copy_requests - requests_before);
      second_value_held = cfg_loaded && cfg == expected_config;
      trials_failed += !(one_load_each && second_value_held);
      check(one_load_each, $sformatf("core reset %0d ps after the copy request: %0d loads for %0d copies",
                                     reset_offset, copy_loads - loads_before, copy_requests - requests_before));
      check(second_value_held, $sformatf("core reset %0d ps after the copy request: core THRESH %0d, written %0d",
                                         reset_offset, cfg.threshold, second_value));
    end
    $display("copy across a core reset: %0d trials, %0d with the reset under a request, %0d failed",
             trials, trials_under_request, trials_failed);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "register_file_tb failed");
    end
    $finish;
  end

endmodule
