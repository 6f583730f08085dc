// APB requester, front-end stream source and report/offset port monitor
`timescale 1ns/1ps

package marsabit_agents_pkg;
  import marsabit_tb_pkg::*;

  localparam realtime APB_DRIVE_DELAY = 1.0;
  localparam realtime FE_DRIVE_DELAY = 0.3;
  localparam realtime FAST_DRIVE_DELAY = 0.1;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int STALL_LIMIT = 20000;

  class apb_requester;
    virtual marsabit_bench_if vif;
    bit busy;
    bit verbose;
    realtime done_time;

    function new(virtual marsabit_bench_if vif);
      this.vif = vif;
      busy = 1'b0;
      verbose = $test$plusargs("verbose");
      done_time = 0.0;
    endfunction

    function void idle_bus();
      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b0;
      vif.apb_paddr = '0;
      vif.apb_pwdata = '0;
      -> vif.inputs_changed;
    endfunction

    task sync();
      @(posedge vif.pclk);
      #(APB_DRIVE_DELAY);
    endtask

    // One transfer from the drive point, returning at the next one
    task transfer_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                      output logic [31:0] rdata, output bit error, output int waits);
      if (busy) begin
        fail("overlapping APB accesses");
      end
      busy = 1'b1;
      access(write, address, wdata, rdata, error, waits);
      busy = 1'b0;
    endtask

    // Waits for the bus, so that concurrent callers take turns
    task transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                  output logic [31:0] rdata, output bit error, output int waits);
      while (busy) begin
        @(posedge vif.pclk);
      end
      busy = 1'b1;
      sync();
      access(write, address, wdata, rdata, error, waits);
      busy = 1'b0;
    endtask

    task access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                output logic [31:0] rdata, output bit error, output int waits);
      logic ready;
      logic [31:0] data;
      logic slave_error;

      // Setup phase
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = write ? wdata : 32'hDEAD_BEEF;
      -> vif.inputs_changed;
      @(posedge vif.pclk);
      #(APB_DRIVE_DELAY);

      // Access phase until pready
      vif.apb_penable = 1'b1;
      -> vif.inputs_changed;
      waits = 0;
      ready = 1'b0;
      data = '0;
      slave_error = 1'b0;
      while (!ready) begin
        @(negedge vif.pclk);
        ready = vif.apb_pready;
        data = vif.apb_prdata;
        slave_error = vif.apb_pslverr;
        @(posedge vif.pclk);
        if (!ready) begin
          waits++;
          if (waits > APB_WAIT_LIMIT) begin
            fail($sformatf("APB %s 0x%03h got no pready", access_name(write), address));
            ready = 1'b1;
            slave_error = 1'b1;
          end
        end
      end
      done_time = $realtime;
      #(APB_DRIVE_DELAY);

      vif.apb_psel = 1'b0;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b0;
      vif.apb_pwdata = 32'h0BAD_F00D;
      -> vif.inputs_changed;
      rdata = write ? 32'h0 : data;
      error = slave_error;
      if (verbose) begin
        $display("APB %0.1f %s 0x%03h 0x%08h waits %0d error %0d", $realtime,
                 access_name(write), address, write ? wdata : data, waits, slave_error);
      end
    endtask

  endclass

  class stream_source;
    virtual marsabit_bench_if vif;
    bit half;
    bit check_on;
    bit measure;

    // Acceptance log, indexed by the caller's beat number
    realtime accept_time [MAX_BEATS];
    int last_index;
    realtime last_accept;
    longint accepted;
    longint accepted_active;
    longint accepted_inactive;
    longint window_cycles;
    longint window_beats;
    logic [63:0] filler;

    function new(virtual marsabit_bench_if vif);
      this.vif = vif;
      half = 1'b0;
      check_on = 1'b0;
      measure = 1'b0;
      clear_log();
      last_accept = 0.0;
      accepted = 0;
      accepted_active = 0;
      accepted_inactive = 0;
      window_cycles = 0;
      window_beats = 0;
      filler = 64'h0123_4567_89AB_CDEF;
    endfunction

    function void clear_log();
      foreach (accept_time[i]) begin
        accept_time[i] = 0.0;
      end
      last_index = -1;
    endfunction

    // The idle bus carries junk so that a write without fe_tvalid shows up
    function void idle_bus();
      vif.fe_tvalid = 1'b0;
      -> vif.inputs_changed;
      filler = {filler[62:0], filler[63] ^ filler[62] ^ filler[60] ^ filler[59]};
      vif.fe_tdata = filler;
      vif.fe_tuser = filler[7:0];
      -> vif.inputs_changed;
    endfunction

    task sync();
      @(posedge vif.clk_fe);
      #(FE_DRIVE_DELAY);
    endtask

    // Idle cycles from the drive point
    task idle(input longint cycles);
      for (longint i = 0; i < cycles; i++) begin
        idle_bus();
        sync();
      end
    endtask

    // Offer a beat from the drive point until taken
    task send(input int index, input logic [7:0] stream, input logic [63:0] data);
      logic ready;
      int stall;

      vif.fe_tvalid = 1'b1;
      vif.fe_tdata = data;
      vif.fe_tuser = stream;
      -> vif.inputs_changed;
      stall = 0;
      ready = 1'b0;
      while (!ready) begin
        @(negedge vif.clk_fe);
        ready = vif.fe_tready;
        @(posedge vif.clk_fe);
        if (measure) begin
          window_cycles++;
        end
        if (!ready) begin
          stall++;
          if (stall == STALL_LIMIT) begin
            fail($sformatf("beat of stream %0d not taken in %0d cycles", stream, stall));
            ready = 1'b1;
          end
        end
      end
      log_accept(index, stream);
      #(FE_DRIVE_DELAY);
      idle_bus();
    endtask

    function void log_accept(input int index, input logic [7:0] stream);
      if (index >= 0 && index < MAX_BEATS) begin
        accept_time[index] = $realtime;
        last_index = index;
      end
      last_accept = $realtime;
      accepted++;
      if (measure) begin
        window_beats++;
      end
      if (stream_active(stream, half)) begin
        accepted_active++;
      end else begin
        accepted_inactive++;
      end
    endfunction

    // fe_tready stays low while the writer is held in reset
    task watch_ready();
      logic ready_now;
      logic reset_now;
      logic reset_seen;
      reset_seen = 1'b0;
      forever begin
        @(negedge vif.clk_fe);
        ready_now = vif.fe_tready;
        reset_now = !vif.fe_rst_n;
        @(posedge vif.clk_fe);
        if (check_on && reset_seen && ready_now) begin
          fail("fe_tready high during fe_rst_n");
        end
        reset_seen = reset_now;
      end
    endtask
  endclass

  class port_monitor;
    virtual marsabit_bench_if vif;
    bit check_on;
    ready_mode_t ready_mode;

    // Offsets and reports, stamped with the clk_fast edge that samples them
    realtime offset_time [$];
    logic [23:0] offset_word [$];
    realtime report_time [$];
    realtime report_taken [$];
    logic [63:0] report_data [$];

    logic [15:0] lfsr;
    bit single_done;

    function new(virtual marsabit_bench_if vif);
      this.vif = vif;
      check_on = 1'b0;
      ready_mode = READY_LOW;
      lfsr = 16'hACE1;
      single_done = 1'b0;
    endfunction

    function void next_ready();
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (ready_mode != READY_SINGLE) begin
        single_done = 1'b0;
      end

      // READY_SINGLE takes one report and then holds off
      case (ready_mode)
        READY_HIGH:   vif.rpt_ready = 1'b1;
        READY_LOW:    vif.rpt_ready = 1'b0;
        READY_RANDOM: vif.rpt_ready = lfsr[1:0] != 2'b00;
        READY_SINGLE: vif.rpt_ready = !single_done;
        default:      vif.rpt_ready = 1'b1;
      endcase
      -> vif.inputs_changed;
    endfunction

    task run();
      logic valid;
      logic ready;
      logic [63:0] data;
      logic offset;
      logic [23:0] word;
      logic prior_valid;
      logic prior_ready;
      logic [63:0] prior_data;
      logic prior_offset;
      logic [23:0] prior_word;
      bit active;
      realtime now;

      prior_valid = 1'b0;
      prior_ready = 1'b0;
      prior_data = '0;
      prior_offset = 1'b0;
      prior_word = '0;
      active = 1'b0;
      forever begin
        @(negedge vif.clk_fast);
        valid = vif.rpt_valid;
        ready = vif.rpt_ready;
        data = vif.rpt_data;
        offset = vif.ofs_valid;
        word = vif.ofs_word;
        @(posedge vif.clk_fast);
        now = $realtime;

        if (check_on && active) begin
          check_cycle(valid, ready, data, offset, word, prior_valid, prior_ready, prior_data,
                      prior_offset, prior_word, now);
        end
        active = check_on;
        prior_valid = valid;
        prior_ready = ready;
        prior_data = data;
        prior_offset = offset;
        prior_word = word;

        #(FAST_DRIVE_DELAY);
        next_ready();
      end
    endtask

    function void check_cycle(input logic valid, input logic ready, input logic [63:0] data,
                              input logic offset, input logic [23:0] word,
                              input logic prior_valid, input logic prior_ready,
                              input logic [63:0] prior_data, input logic prior_offset,
                              input logic [23:0] prior_word, input realtime now);
      // Offset port
      if (offset && prior_offset) begin
        fail("ofs_valid high for two cycles");
      end
      if (word != prior_word && !offset) begin
        fail("ofs_word changed without ofs_valid");
      end
      if (offset) begin
        offset_time.push_back(now);
        offset_word.push_back(word);
      end

      // Report port
      if (prior_valid && !prior_ready) begin
        if (!valid) begin
          fail("rpt_valid dropped before rpt_ready");
        end else if (data != prior_data) begin
          fail("rpt_data changed while waiting for rpt_ready");
        end
      end
      if (prior_valid && prior_ready && valid) begin
        fail("next report one cycle after a transfer");
      end
      if (valid && !(prior_valid && !prior_ready)) begin
        report_time.push_back(now);
        report_data.push_back(data);
        report_taken.push_back(0.0);
      end
      if (valid && ready) begin
        report_taken[report_taken.size() - 1] = now;
        single_done = 1'b1;
      end
    endfunction
  endclass

endpackage
