// Rate switches under traffic: core_clk phases at the mux output and beats against BEATS
`timescale 1ps / 10fs

module switch_tb;

  localparam realtime FAST_HALF = 444.45;
  localparam realtime MIN_PHASE = 444.0;
  // A high phase is one whole high phase of clk_fast or clk_slow; a longer one means both gates were open
  localparam realtime MAX_HIGH = 2 * FAST_HALF + 20.0;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h040;
  localparam logic [11:0] BEATS = 12'h054;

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

  int errors = 0;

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
    .rpt_ready   (1'b1),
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

  // Mux output
  wire core_clk;
`ifdef NETLIST
  assign core_clk = dut.u_clocks_u_core_mux_u_combine.Y;
`else
  assign core_clk = dut.u_clocks.core_clk;
`endif

  // Phase widths
  bit      watching = 1'b0;
  realtime last_change = 0;
  realtime narrowest_high = 1.0e9;
  realtime narrowest_low = 1.0e9;
  realtime widest_high = 0;
  realtime longest_low = 0;
  int      phases = 0;
  int      bad_phases = 0;

  always @(core_clk) begin
    realtime width;
    width = $realtime - last_change;
    if (watching) begin
      phases++;
      if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
        bad_phases++;
        $display("SWITCH core_clk unknown at %0.2f ps", $realtime);
      end else if (core_clk) begin
        narrowest_low = (width < narrowest_low) ? width : narrowest_low;
        longest_low = (width > longest_low) ? width : longest_low;
      end else begin
        narrowest_high = (width < narrowest_high) ? width : narrowest_high;
        widest_high = (width > widest_high) ? width : widest_high;
      end
      if (width < MIN_PHASE || (core_clk === 1'b0 && width > MAX_HIGH)) begin
        bad_phases++;
        if (bad_phases <= 10 && core_clk) begin
          $display("SWITCH low phase of %0.2f ps ending at %0.2f ps", width, $realtime);
        end else if (bad_phases <= 10) begin
          $display("SWITCH high phase of %0.2f ps ending at %0.2f ps", width, $realtime);
        end
      end
    end
    last_change = $realtime;
  end

  // Front end: frames of every active stream, in order, the set changing only at a frame end
  bit       traffic = 1'b0;
  bit       half_streams = 1'b0;
  bit       frame_half = 1'b0;
  int       position = 0;
  longint   accepted = 0;

  function automatic logic [7:0] stream_at(input int index, input bit half);
    return half ? 8'((index / 8) * 16 + index % 8) : 8'(index);
  endfunction

  // Inputs change at the falling edge, clear of the hold window at the flops behind the clock tree
  always @(posedge clk_fe) begin
    if (fe_tvalid && fe_tready) begin
      accepted++;
    end
    if (!fe_tvalid || fe_tready) begin
      @(negedge clk_fe);
      fe_tvalid = traffic;
      if (traffic) begin
        if (position == 0) begin
          frame_half = half_streams;
        end
        fe_tuser = stream_at(position, frame_half);
        position = (position + 1) % (frame_half ? 32 : 64);
      end
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #1000;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      errors++;
      $display("SWITCH APB access to 0x%03h failed", address);
    end
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, STATUS, '0, status);
      tries++;
    end while (status[bit_index] !== value && tries < 30);
    if (status[bit_index] !== value) begin
      errors++;
      $display("SWITCH STATUS bit %0d never became %0b", bit_index, value);
    end
  endtask

  task automatic switch_rate(input bit half);
    logic [31:0] unused;
    // The stream set changes before a switch to half and after a switch to full
    if (half) begin
      half_streams = 1'b1;
      #150000;
    end
    apb_access(1'b1, CTRL, {30'b0, half, 1'b1}, unused);
    wait_status(9, half);
    $display("SWITCH rate select %0d at %0.1f ns, %0d beats accepted", half, $realtime / 1000.0, accepted);
    if (!half) begin
      #100000;
      half_streams = 1'b0;
    end
  endtask

  initial begin
    int limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = 20000;
    end
    #(limit_ns * 1000.0);
    $display("SWITCH watchdog at %0.1f ns", $realtime / 1000.0);
    errors++;
    report_result();
  end

  initial begin
    logic [31:0] beats;
    int switches;

    if (!$value$plusargs("switches=%d", switches)) begin
      switches = 2;
    end

    #100000;
    @(negedge clk_fast) core_rst_n = 1'b1;
    @(negedge clk_fe) fe_rst_n = 1'b1;
    @(negedge pclk) apb_presetn = 1'b1;
    #50000;
    watching = 1'b1;
    wait_status(8, 1'b1);

    traffic = 1'b1;
    #300000;
    for (int index = 0; index < switches; index++) begin
      switch_rate(index % 2 == 0);
      #300000;
    end
    traffic = 1'b0;
    #300000;

    apb_access(1'b0, BEATS, '0, beats);
    if (beats !== 32'(accepted)) begin
      errors++;
      $display("SWITCH BEATS reads %0d, %0d beats were accepted", beats, accepted);
    end else begin
      $display("SWITCH BEATS reads %0d, as many as were accepted", beats);
    end
    report_result();
  end

  task automatic report_result();
    if (phases == 0) begin
      errors++;
      $display("SWITCH no core_clk phase seen");
    end
    errors += bad_phases;
    $display("SWITCH %0d phases, high %0.2f to %0.2f ps, narrowest low %0.2f ps, longest low %0.2f ps", phases,
             narrowest_high, widest_high, narrowest_low, longest_low);
    $display("SWITCH %0d beats accepted, %0d errors, %0.1f ns", accepted, errors, $realtime / 1000.0);
    $display("SWITCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
