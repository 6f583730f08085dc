// Burst state machine with the estimate, the quiet power sum and the capture
// commands. It takes one beat per cycle and handles the frame close that a
// beat carries, before the beat (a first beat while a frame is open) or after
// it (a last beat).
//
// The occupied set of a close arrives from the metric six cycles after the
// beat. Only closes in ARMED and GROW use it, and no beat of the frame that
// follows such a close has anything to do, so we take the close at once and
// apply its set when it arrives (pending). Sets of other closes are counted
// off as they arrive (gap). A further close while a set is pending, which only
// a frame of a few beats can bring, waits in the queue in front of this unit.
// The quiet decision of a QUIET close is taken from registers in the next
// cycle, and a close in that cycle sees its outcome.
//
// Every decision starts at flops. The limits derived from the configuration
// are registered, so they act a cycle after a configuration copy, and the
// quiet power is compared with its floor in the close cycle, into a flag. The
// estimate and the power sum add in parallel with the decisions, which only
// select the result.
module burst_control
  import marsabit_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  config_t      cfg,

  input  logic         beat_valid,
  input  logic [5:0]   beat_stream,
  input  logic [20:0]  beat_sr,
  input  logic [20:0]  beat_si,
  input  logic [19:0]  beat_p,
  input  logic [31:0]  beat_pair,
  input  logic         beat_close_before,
  input  logic         beat_close_after,
  output logic         beat_take,

  input  logic         occupied_valid,
  input  logic [15:0]  occupied,
  input  logic         correlation_done,

  output logic         capture_valid,
  output logic [5:0]   capture_stream,
  output logic [31:0]  capture_pair,
  output logic [4:0]   capture_index,
  output logic         correlation_start,

  output logic         estimate_start,
  output logic [31:0]  estimate_real,
  output logic [31:0]  estimate_imag,

  output logic [15:0]  burst_mask,
  output logic         burst_half,
  output logic         burst_error,
  output logic [7:0]   burst_number,
  output logic         proto_pulse,
  output logic         burst_pulse,
  output burst_state_t state
);

  localparam logic [7:0] LAST_CAPTURE_FRAME = 8'd31;

  logic [7:0]  frame_count;
  logic [15:0] since;
  logic [25:0] power_sum;
  logic [3:0]  gap;
  logic        pending;
  logic        pending_declare;
  logic        quiet_check;
  logic        quiet_low;
  logic        since_due;
  logic        correlation_close;

  // Frame count at the last close of each counted state, and the hold-off
  // count one close before it is due
  logic [7:0]  grow_last;
  logic [7:0]  estimate_last;
  logic [7:0]  delay_last;
  logic [7:0]  quiet_last;
  logic [15:0] holdoff_last;
  logic        grow_none;

  always_ff @(posedge clock) begin
    grow_last <= (cfg.grow_frames == '0) ? '0 : 8'(cfg.grow_frames) - 8'd1;
    estimate_last <= (cfg.estimate_frames == '0) ? '0 : 8'(cfg.estimate_frames) - 8'd1;
    delay_last <= (cfg.capture_delay == '0) ? '0 : cfg.capture_delay - 8'd1;
    quiet_last <= (cfg.quiet_frames == '0) ? '0 : cfg.quiet_frames - 8'd1;
    holdoff_last <= (cfg.holdoff_frames == '0) ? '0 : cfg.holdoff_frames - 16'd1;
    grow_none <= cfg.grow_frames == '0;
  end

  // Count since the declaration, plus one
  logic [1:0][15:0] since_rows;
  logic [15:0]      since_increment;

  assign since_rows = {16'd0, since};

  carry_save_tree #(
    .WIDTH   (16),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_since (
    .rows_in  (since_rows),
    .carry_in (1'b1),
    .rows_out (since_increment)
  );

  // The count since the declaration reaches the hold-off at the next close.
  // A quiet decision follows a QUIET close, which counted, so the flag is
  // exact when it is used.
  always_ff @(posedge clock) begin
    since_due <= since >= holdoff_last;
  end

  // Outcome of a quiet decision due in this cycle
  burst_state_t state_now;
  logic [7:0]   count_now;
  logic [7:0]   count_increment;
  logic         quiet_due;
  logic         rearm;

  assign count_increment = frame_count + 8'd1;
  assign rearm = (quiet_low && quiet_due) || since_due;
  assign count_now = quiet_check ? ((rearm || !quiet_low) ? '0 : count_increment) : frame_count;

  // The quiet count reaches its limit, for the count of the next cycle. In
  // QUIET the count changes only by a quiet decision, to zero or by one, and
  // it enters QUIET at zero.
  always_ff @(posedge clock) begin
    if (correlation_done && state == STATE_CORRELATE) begin
      quiet_due <= quiet_last == '0;
    end else if (quiet_check) begin
      quiet_due <= (rearm || !quiet_low) ? quiet_last == '0 : count_increment >= quiet_last;
    end else begin
      quiet_due <= frame_count >= quiet_last;
    end
  end

  always_comb begin
    state_now = state;
    if (quiet_check && rearm) begin
      state_now = STATE_ARMED;
    end
  end

  // Last close of the counted states
  logic last_frame;

  always_comb begin
    case (state)
      STATE_GROW: last_frame = frame_count >= grow_last;
      STATE_ESTIMATE: last_frame = frame_count >= estimate_last;
      STATE_DELAY: last_frame = frame_count >= delay_last;
      STATE_CAPTURE: last_frame = frame_count == LAST_CAPTURE_FRAME;
      default: last_frame = 1'b0;
    endcase
  end

  // Take the beat unless its close would meet a pending one
  logic closing;
  logic close;
  logic armed_phase;
  logic set_now;
  logic resolve;
  logic defer;
  logic early;

  assign closing = beat_valid && (beat_close_before || beat_close_after);
  assign beat_take = beat_valid && !(closing && pending);
  assign close = closing && !pending;
  assign early = close && beat_close_before;
  assign armed_phase = state_now == STATE_ARMED || state == STATE_GROW;
  assign set_now = occupied_valid && gap == '0;
  assign resolve = pending && occupied_valid && gap == 4'd1;
  assign defer = close && armed_phase && !set_now;

  // Close by frame count
  burst_state_t close_state;
  logic [7:0]   close_count;
  logic         start_estimate;
  logic         start_correlation;

  always_comb begin
    close_state = state_now;
    close_count = last_frame ? '0 : count_increment;
    start_estimate = 1'b0;
    start_correlation = 1'b0;
    case (state)
      STATE_GROW: begin
        if (last_frame) begin
          close_state = STATE_GUARD;
        end
      end
      STATE_GUARD: begin
        close_count = '0;
        close_state = STATE_ESTIMATE;
      end
      STATE_ESTIMATE: begin
        if (last_frame) begin
          start_estimate = 1'b1;
          close_state = STATE_DELAY;
        end
      end
      STATE_DELAY: begin
        if (last_frame) begin
          close_state = STATE_CAPTURE;
        end
      end
      STATE_CAPTURE: begin
        if (last_frame) begin
          start_correlation = 1'b1;
          close_state = STATE_CORRELATE;
        end
      end
      default: begin
        close_count = count_now;
      end
    endcase
  end

  // Occupied set of a close in ARMED or GROW, now or when it arrives
  logic apply_set;
  logic apply_declare;
  logic declare;

  assign apply_set = (close && armed_phase && set_now) || resolve;
  assign apply_declare = close ? state_now == STATE_ARMED : pending_declare;
  assign declare = apply_set && apply_declare && cfg.enable && occupied != '0;

  // What the beat does, from the state it falls in. A quiet decision due in
  // this cycle can only turn QUIET into ARMED, neither of which acts on a
  // beat, so the registered state is enough here.
  logic in_mask;
  logic estimate_beat;
  logic capture_beat;
  logic [4:0] capture_frame;

  // The power sum of a beat after a close that changes the mask uses the old
  // mask. That frame is a GROW or GUARD frame, whose power sum is never used.
  assign in_mask = burst_mask[beat_stream[3:0]];

  always_comb begin
    estimate_beat = state == STATE_ESTIMATE;
    capture_beat = state == STATE_CAPTURE;
    capture_frame = frame_count[4:0];
    if (beat_close_before) begin
      estimate_beat = state == STATE_GUARD || (state == STATE_ESTIMATE && !last_frame);
      capture_beat = (state == STATE_DELAY && last_frame) || (state == STATE_CAPTURE && !last_frame);
      capture_frame = close_count[4:0];
    end
  end

  // Estimate, cleared at the guard close
  logic             estimate_add;
  logic             estimate_clear;
  logic [31:0]      beat_real;
  logic [31:0]      beat_imag;
  logic [1:0][31:0] real_rows;
  logic [1:0][31:0] imag_rows;
  logic [31:0]      real_sum;
  logic [31:0]      imag_sum;

  assign estimate_add = beat_take && estimate_beat && in_mask;
  assign estimate_clear = close && state == STATE_GUARD;
  assign beat_real = 32'(signed'(beat_sr));
  assign beat_imag = 32'(signed'(beat_si));
  assign real_rows = {beat_real, estimate_real};
  assign imag_rows = {beat_imag, estimate_imag};

  carry_save_tree #(
    .WIDTH   (32),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_real_sum (
    .rows_in  (real_rows),
    .carry_in (1'b0),
    .rows_out (real_sum)
  );

  carry_save_tree #(
    .WIDTH   (32),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_imag_sum (
    .rows_in  (imag_rows),
    .carry_in (1'b0),
    .rows_out (imag_sum)
  );

  always_ff @(posedge clock) begin
    if (estimate_add) begin
      estimate_real <= estimate_clear ? beat_real : real_sum;
      estimate_imag <= estimate_clear ? beat_imag : imag_sum;
    end else if (estimate_clear) begin
      estimate_real <= '0;
      estimate_imag <= '0;
    end
  end

  // Power of the frame over the mask. A close before the beat starts the
  // new frame with it, a close after it ends the frame.
  logic [1:0][25:0] power_rows;
  logic [25:0]      power_added;

  assign power_rows = {26'(beat_p), power_sum};

  carry_save_tree #(
    .WIDTH   (26),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_power_sum (
    .rows_in  (power_rows),
    .carry_in (1'b0),
    .rows_out (power_added)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      power_sum <= '0;
    end else if (close && beat_close_after) begin
      power_sum <= '0;
    end else if (close) begin
      power_sum <= in_mask ? 26'(beat_p) : '0;
    end else if (beat_take && in_mask) begin
      power_sum <= power_added;
    end
  end

  // Power of the closing frame below the floor, from the sign of the
  // difference. A frame holds at most one beat of each stream, so its sum
  // stays below 2^26 and needs no wrap.
  logic [1:0][26:0] without_rows;
  logic [2:0][27:0] with_rows;
  logic [26:0]      without_difference;
  logic [27:0]      with_difference;

  assign without_rows = {~27'(cfg.quiet_floor), 27'(power_sum)};
  assign with_rows = {~28'(cfg.quiet_floor), 28'(beat_p), 28'(power_sum)};

  carry_save_tree #(
    .WIDTH   (27),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_without (
    .rows_in  (without_rows),
    .carry_in (1'b1),
    .rows_out (without_difference)
  );

  carry_save_tree #(
    .WIDTH   (28),
    .INPUTS  (3),
    .OUTPUTS (1)
  ) u_with (
    .rows_in  (with_rows),
    .carry_in (1'b1),
    .rows_out (with_difference)
  );

  always_ff @(posedge clock) begin
    quiet_low <= (beat_close_after && in_mask) ? with_difference[27] : without_difference[26];
  end

  // The next burst number is kept ready, so a declaration only loads it.
  // Declarations are at least two cycles apart, as the first leaves ARMED.
  logic [7:0] burst_number_next;
  logic       declared;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      burst_number_next <= 8'd1;
    end else begin
      burst_number_next <= burst_number + 8'd1;
    end
  end

  // State, counts and burst information
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      state <= STATE_ARMED;
      frame_count <= '0;
      since <= '0;
      gap <= '0;
      pending <= 1'b0;
      pending_declare <= 1'b0;
      quiet_check <= 1'b0;
      burst_mask <= '0;
      burst_half <= 1'b0;
      burst_error <= 1'b0;
      burst_number <= '0;
    end else begin
      gap <= gap + 4'(close) - 4'(occupied_valid);
      quiet_check <= close && state_now == STATE_QUIET;

      if (defer) begin
        pending <= 1'b1;
        pending_declare <= state_now == STATE_ARMED;
      end else if (resolve) begin
        pending <= 1'b0;
      end

      state <= state_now;
      frame_count <= count_now;
      if (close) begin
        state <= close_state;
        frame_count <= close_count;
        if (state_now != STATE_ARMED && since != 16'hFFFF) begin
          since <= since_increment;
        end
        if (early && state != STATE_ARMED && state != STATE_CORRELATE && state != STATE_QUIET) begin
          burst_error <= 1'b1;
        end
      end

      if (declare) begin
        if (grow_none) begin
          state <= STATE_GUARD;
        end else begin
          state <= STATE_GROW;
        end
        frame_count <= '0;
        since <= '0;
        burst_mask <= occupied;
        burst_error <= 1'b0;
        burst_half <= cfg.half;
        burst_number <= burst_number_next;
      end else if (apply_set && !apply_declare) begin
        burst_mask <= burst_mask | occupied;
      end

      if (correlation_done && state == STATE_CORRELATE) begin
        state <= STATE_QUIET;
        frame_count <= '0;
      end
    end
  end

  // Pulses and capture commands
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      correlation_close <= 1'b0;
      correlation_start <= 1'b0;
      estimate_start <= 1'b0;
      proto_pulse <= 1'b0;
      burst_pulse <= 1'b0;
    end else begin
      capture_valid <= beat_take && capture_beat;
      correlation_close <= close && start_correlation;
      correlation_start <= correlation_close;
      estimate_start <= close && start_estimate;
      proto_pulse <= early;
      burst_pulse <= declare;
    end
  end

  always_ff @(posedge clock) begin
    capture_stream <= beat_stream;
    capture_pair <= beat_pair;
    capture_index <= capture_frame;
  end

  // Every occupied set belongs to a close already taken or taken now, and a
  // pending close is the newest one taken
  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(occupied_valid && !close && gap == '0));
      assert (!(pending && gap == '0));
      assert (!(beat_valid && beat_close_before && beat_close_after));
    end
  end

  // The next burst number is stale for a cycle after a declaration
  always_ff @(posedge clock) begin
    declared <= reset_n && declare;
    if (reset_n && declared) begin
      assert (!declare);
    end
  end

endmodule
