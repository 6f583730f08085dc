// APB register file and its two crossings into the core
//
// The configuration is held on apb_clk and copied whole into the core by a
// four-phase handshake, after an APB reset, after every configuration write
// and whenever the core is out of reset without a configuration. A
// configuration write is granted only while no copy is in flight or starting,
// and no copy starts on the edge where it lands, so the held value never
// changes under the core. Status registers and counters live in the core and
// are read, or STATUS written, through a second four-phase handshake with the
// address and data held, which the core answers only out of reset.
module register_file
  import marsabit_pkg::*;
(
  input  logic         apb_clk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         half_select,
  input  logic         core_clk,
  input  logic         core_reset_n,
  output config_t      cfg,
  output logic         cfg_loaded,
  input  logic         drop_pulse,
  input  logic         beat_pulse,
  input  logic         burst_pulse,
  input  logic         proto_pulse,
  input  logic         rdrop_pulse,
  input  logic         offset_pulse,
  input  logic [23:0]  offset_word,
  input  burst_state_t state,
  input  logic         sweep_done
);

  localparam logic [31:0] IDENTITY = 32'h4D53_0001;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID        = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL      = 10'h001;
  localparam logic [9:0] ADDRESS_QUANT     = 10'h002;
  localparam logic [9:0] ADDRESS_THRESH    = 10'h003;
  localparam logic [9:0] ADDRESS_PFLOOR    = 10'h004;
  localparam logic [9:0] ADDRESS_OCCUPY    = 10'h005;
  localparam logic [9:0] ADDRESS_PUNCTURE  = 10'h006;
  localparam logic [9:0] ADDRESS_WINDOW    = 10'h007;
  localparam logic [9:0] ADDRESS_QUIET     = 10'h008;
  localparam logic [9:0] ADDRESS_REARM     = 10'h009;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h010;
  localparam logic [9:0] ADDRESS_BEATS     = 10'h015;

  // APB side, apb_clk
  config_t     config_held;
  logic [9:0]  word_address;
  logic        access_phase;
  logic        is_identity;
  logic        is_config;
  logic        is_status;
  logic        is_error;
  logic [31:0] config_read_data;
  logic        config_write;
  logic        copy_needed;
  logic        copy_request;
  logic        copy_acknowledge_apb;
  logic        copy_busy;
  logic        copy_start;
  logic        core_running_apb;
  logic        core_loaded_apb;
  logic        status_request;
  logic        status_acknowledge_apb;
  logic [2:0]  status_index;
  logic        status_write;
  logic [1:0]  status_clear;

  // Core side, core_clk
  logic        copy_request_core;
  config_t     cfg_core;
  logic        rate_half;
  logic        copy_acknowledge;
  logic        copy_load;
  logic        core_running;
  logic        status_request_core;
  logic        status_acknowledge;
  logic        status_answer;
  logic [31:0] status_read_data;
  logic        status_clear_now;
  logic        status_proto;
  logic        status_rdrop;
  logic [15:0] drop_count;
  logic [15:0] burst_count;
  logic [15:0] report_drop_count;
  logic [23:0] last_offset;
  logic [31:0] beat_count;
  logic [31:0] status_word;
  logic [31:0] status_selected;

  // Address decode
  assign word_address = apb_paddr[11:2];
  assign access_phase = apb_psel && apb_penable;
  assign is_identity = (word_address == ADDRESS_ID);
  assign is_config = (word_address >= ADDRESS_CTRL) && (word_address <= ADDRESS_REARM);
  assign is_status = (word_address >= ADDRESS_STATUS) && (word_address <= ADDRESS_BEATS);
  assign is_error = !(is_identity || is_config || is_status)
                 || (apb_pwrite && is_identity)
                 || (apb_pwrite && is_status && (word_address != ADDRESS_STATUS));

  // Configuration read
  always_comb begin
    config_read_data = '0;
    case (word_address)
      ADDRESS_ID: begin
        config_read_data = IDENTITY;
      end
      ADDRESS_CTRL: begin
        config_read_data[0] = config_held.enable;
        config_read_data[1] = config_held.half;
      end
      ADDRESS_QUANT: begin
        config_read_data[3:0] = config_held.shift;
      end
      ADDRESS_THRESH: begin
        config_read_data[7:0] = config_held.threshold;
      end
      ADDRESS_PFLOOR: begin
        config_read_data[19:0] = config_held.power_floor;
      end
      ADDRESS_OCCUPY: begin
        config_read_data[2:0] = config_held.min_chains;
        config_read_data[11:8] = config_held.hold_frames;
        config_read_data[19:16] = config_held.grow_frames;
      end
      ADDRESS_PUNCTURE: begin
        config_read_data[15:0] = config_held.puncture;
      end
      ADDRESS_WINDOW: begin
        config_read_data[4:0] = config_held.estimate_frames;
        config_read_data[15:8] = config_held.capture_delay;
      end
      ADDRESS_QUIET: begin
        config_read_data[25:0] = config_held.quiet_floor;
      end
      ADDRESS_REARM: begin
        config_read_data[7:0] = config_held.quiet_frames;
        config_read_data[31:16] = config_held.holdoff_frames;
      end
      default: begin
        config_read_data = '0;
      end
    endcase
  end

  // Configuration registers
  assign config_write = access_phase && apb_pready && apb_pwrite && is_config;

  always_ff @(posedge apb_clk) begin
    if (!apb_presetn) begin
      config_held <= CONFIG_RESET;
    end else if (config_write) begin
      case (word_address)
        ADDRESS_CTRL: begin
          config_held.enable <= apb_pwdata[0];
          config_held.half <= apb_pwdata[1];
        end
        ADDRESS_QUANT: begin
          config_held.shift <= apb_pwdata[3:0];
        end
        ADDRESS_THRESH: begin
          config_held.threshold <= apb_pwdata[7:0];
        end
        ADDRESS_PFLOOR: begin
          config_held.power_floor <= apb_pwdata[19:0];
        end
        ADDRESS_OCCUPY: begin
          config_held.min_chains <= apb_pwdata[2:0];
          config_held.hold_frames <= apb_pwdata[11:8];
          config_held.grow_frames <= apb_pwdata[19:16];
        end
        ADDRESS_PUNCTURE: begin
          config_held.puncture <= apb_pwdata[15:0];
        end
        ADDRESS_WINDOW: begin
          config_held.estimate_frames <= apb_pwdata[4:0];
          config_held.capture_delay <= apb_pwdata[15:8];
        end
        ADDRESS_QUIET: begin
          config_held.quiet_floor <= apb_pwdata[25:0];
        end
        ADDRESS_REARM: begin
          config_held.quiet_frames <= apb_pwdata[7:0];
          config_held.holdoff_frames <= apb_pwdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign half_select = config_held.half;

  // Configuration copy, APB side
  sync_cell u_sync_copy_acknowledge (
    .clock    (apb_clk),
    .data_in  (copy_acknowledge),
    .data_out (copy_acknowledge_apb)
  );

  sync_cell u_sync_core_running (
    .clock    (apb_clk),
    .data_in  (core_running),
    .data_out (core_running_apb)
  );

  sync_cell u_sync_core_loaded (
    .clock    (apb_clk),
    .data_in  (cfg_loaded),
    .data_out (core_loaded_apb)
  );

  // No copy starts on the edge where a configuration write lands
  assign copy_busy = copy_request || copy_acknowledge_apb;
  assign copy_start = !copy_busy
                   && !config_write
                   && core_running_apb
                   && (copy_needed || !core_loaded_apb);

  always_ff @(posedge apb_clk) begin
    if (!apb_presetn) begin
      copy_needed <= 1'b1;
      copy_request <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_request <= 1'b1;
      end else if (copy_acknowledge_apb) begin
        copy_request <= 1'b0;
      end
      if (config_write) begin
        copy_needed <= 1'b1;
      end else if (copy_start) begin
        copy_needed <= 1'b0;
      end
    end
  end

  // Status access, APB side
  sync_cell u_sync_status_acknowledge (
    .clock    (apb_clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_apb)
  );

  always_ff @(posedge apb_clk) begin
    if (!apb_presetn) begin
      status_request <= 1'b0;
    end else if (status_request) begin
      if (status_acknowledge_apb) begin
        status_request <= 1'b0;
      end
    end else if (apb_psel && is_status && !is_error && !apb_pready && !status_acknowledge_apb) begin
      status_request <= 1'b1;
    end
  end

  // Address and data held for the core while the request is up
  always_ff @(posedge apb_clk) begin
    if (!status_request) begin
      status_index <= word_address[2:0];
      status_write <= apb_pwrite;
      status_clear <= apb_pwdata[1:0];
    end
  end

  // APB response
  always_ff @(posedge apb_clk) begin
    if (!apb_presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (!apb_psel || (apb_penable && apb_pready)) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (is_error) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (is_status) begin
        if (status_request && status_acknowledge_apb) begin
          apb_pready <= 1'b1;
          apb_prdata <= status_write ? 32'd0 : status_read_data;
        end
      end else if (apb_pwrite) begin
        apb_pready <= !copy_busy && !copy_start;
      end else begin
        apb_pready <= 1'b1;
        apb_prdata <= config_read_data;
      end
    end
  end

  // Configuration copy, core side
  sync_cell u_sync_copy_request (
    .clock    (core_clk),
    .data_in  (copy_request),
    .data_out (copy_request_core)
  );

  assign copy_load = core_reset_n && copy_request_core && !copy_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      cfg_core <= CONFIG_RESET;
      cfg_loaded <= 1'b0;
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
      if (copy_load) begin
        cfg_core <= config_held;
        cfg_loaded <= 1'b1;
      end
    end
  end

  // A core reset leaves both acknowledges alone, so that each request is answered
  // exactly once. An acknowledge cleared under a standing request would answer it
  // again and could hand the APB side a word being rewritten. The APB reset drops
  // the requests, and the acknowledges follow.
  always_ff @(posedge core_clk) begin
    if (!copy_request_core) begin
      copy_acknowledge <= 1'b0;
    end else if (copy_load) begin
      copy_acknowledge <= 1'b1;
    end
  end

  // The rate bit keeps a flop of its own, which the sign-off crossing list names
  config_bit #(
    .RESET (CONFIG_RESET.half)
  ) u_rate_bit (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .load     (copy_load),
    .data_in  (config_held.half),
    .data_out (rate_half)
  );

  always_comb begin
    cfg = cfg_core;
    cfg.half = rate_half;
  end

  // Status access, core side
  sync_cell u_sync_status_request (
    .clock    (core_clk),
    .data_in  (status_request),
    .data_out (status_request_core)
  );

  assign status_answer = core_reset_n && status_request_core && !status_acknowledge;
  assign status_clear_now = status_answer && status_write;

  assign status_word = {
    17'd0,
    state,
    2'd0,
    cfg.half,
    sweep_done && cfg_loaded,
    6'd0,
    status_rdrop,
    status_proto
  };

  always_comb begin
    case (status_index)
      3'd0: status_selected = status_word;
      3'd1: status_selected = {16'd0, drop_count};
      3'd2: status_selected = {16'd0, burst_count};
      3'd3: status_selected = {16'd0, report_drop_count};
      3'd4: status_selected = {8'd0, last_offset};
      default: status_selected = beat_count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!status_request_core) begin
      status_acknowledge <= 1'b0;
    end else if (status_answer) begin
      status_acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_answer) begin
      status_read_data <= status_selected;
    end
  end

  // Sticky bits, a new event wins over a clear in the same cycle
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_proto <= 1'b0;
      status_rdrop <= 1'b0;
    end else begin
      status_proto <= proto_pulse || (status_proto && !(status_clear_now && status_clear[0]));
      status_rdrop <= rdrop_pulse || (status_rdrop && !(status_clear_now && status_clear[1]));
    end
  end

  // Counters
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      drop_count <= '0;
      burst_count <= '0;
      report_drop_count <= '0;
      last_offset <= '0;
      beat_count <= '0;
    end else begin
      if (drop_pulse && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (burst_pulse) begin
        burst_count <= burst_count + 16'd1;
      end
      if (rdrop_pulse && (report_drop_count != 16'hFFFF)) begin
        report_drop_count <= report_drop_count + 16'd1;
      end
      if (offset_pulse) begin
        last_offset <= offset_word;
      end
      if (beat_pulse) begin
        beat_count <= beat_count + 32'd1;
      end
    end
  end

endmodule
