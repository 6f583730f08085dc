// Cross-correlator of the captured L-LTF against the stored reference
//
// The (stream, lag) entries are worked in passes of 48 cycles, LANES entries
// a pass, with the chains interleaved so that the streams of one pass sit in
// different capture memories. A sample window per stream of the pass feeds the
// lanes, and the first words of the next pass's streams are read while the
// pass runs, so passes follow without a gap. The lane sums leave through the
// result chain during the next pass and are reduced to the per-lag energy and
// the fine timing.
module cross_correlator #(
  parameter int LANES = 16
) (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic             correlation_start,
  input  logic [15:0]      burst_mask,
  input  logic             burst_half,

  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  input  logic [3:0][63:0] read_data,

  output logic             xcorr_done,
  output logic [3:0]       fine_timing,
  output logic [15:0]      peak_energy
);

  import marsabit_pkg::*;

  function automatic int common_divisor(input int first, input int second);
    int a;
    int b;
    int rest;
    a = first;
    b = second;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  localparam int LAGS = 16;
  localparam int TAPS = 48;
  localparam int STEP = common_divisor(LANES, LAGS);
  localparam int OFFSETS = LAGS / STEP;
  localparam int SLOTS = (LAGS - STEP + LANES + LAGS - 1) / LAGS;

  // The lead-in pass starts late, so its first read follows the last capture write
  localparam logic [5:0] START_TAP = 6'd35;
  localparam logic [5:0] LAST_TAP = 6'(TAPS - 1);

  // Pass sequencer
  logic        running;
  logic        pass_live;
  logic        pass_flush;
  logic        previous_live;
  logic [5:0]  tap_index;
  logic [10:0] pass_base;
  logic [10:0] entry_count;
  logic [15:0] mask;

  logic        pass_end;
  logic [10:0] base_ahead;
  logic [10:0] next_base;
  logic        next_live;

  assign pass_end = tap_index == LAST_TAP;
  assign base_ahead = pass_base + 11'(LANES);
  assign next_base = pass_live ? base_ahead : pass_base;
  assign next_live = pass_live ? base_ahead < entry_count : !pass_flush;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      pass_live <= 1'b0;
      pass_flush <= 1'b0;
    end else if (correlation_start) begin
      running <= 1'b1;
      pass_live <= 1'b0;
      pass_flush <= 1'b0;
    end else if (running) begin
      if (pass_flush && tap_index == 6'd0) begin
        running <= 1'b0;
      end
      if (pass_end) begin
        pass_live <= next_live;
        pass_flush <= pass_live && !next_live;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (correlation_start) begin
      tap_index <= START_TAP;
      pass_base <= '0;
      previous_live <= 1'b0;
      entry_count <= burst_half ? 11'd512 : 11'd1024;
      mask <= burst_mask;
    end else if (running) begin
      if (pass_end) begin
        tap_index <= '0;
        pass_base <= next_base;
        previous_live <= pass_live;
      end else begin
        tap_index <= tap_index + 6'd1;
      end
    end
  end

  // Streams of this pass and the next
  logic [SLOTS-1:0][6:0] position;
  logic [SLOTS-1:0][6:0] next_position;
  logic [SLOTS-1:0]      slot_used;
  logic [SLOTS-1:0]      next_slot_used;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_position
    assign position[slot] = pass_base[10:4] + 7'(slot);
    assign next_position[slot] = next_base[10:4] + 7'(slot);
    assign slot_used[slot] = pass_live && 6'(LAGS * slot) < 6'(pass_base[3:0]) + 6'(LANES) && position[slot] < entry_count[10:4];
    assign next_slot_used[slot] = next_live && 6'(LAGS * slot) < 6'(next_base[3:0]) + 6'(LANES) && next_position[slot] < entry_count[10:4];
  end

  // Read schedule: words 5 to 15 of this pass every fourth cycle, words 0 to 4
  // of the next pass late in the pass
  logic       this_time;
  logic       next_time;
  logic [3:0] this_word;
  logic [3:0] next_word;

  always_comb begin
    this_time = running && tap_index[1:0] == 2'd1 && tap_index <= 6'd41;
    this_word = tap_index[5:2] + 4'd5;
    next_time = running;
    next_word = 4'd0;
    case (tap_index)
      6'd39: next_word = 4'd0;
      6'd40: next_word = 4'd1;
      6'd42: next_word = 4'd2;
      6'd43: next_word = 4'd3;
      6'd45: next_word = 4'd4;
      default: next_time = 1'b0;
    endcase
  end

  // Word 4 of the next pass goes through the shift word, the others to the preload
  logic [SLOTS-1:0]      slot_shift;
  logic [SLOTS-1:0]      slot_preload;
  logic [SLOTS-1:0]      slot_request;
  logic [SLOTS-1:0][1:0] slot_chain;
  logic [SLOTS-1:0][7:0] slot_address;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_request
    assign slot_shift[slot] = (this_time && slot_used[slot]) || (next_time && next_word == 4'd4 && next_slot_used[slot]);
    assign slot_preload[slot] = next_time && next_word != 4'd4 && next_slot_used[slot];
    assign slot_request[slot] = slot_shift[slot] || slot_preload[slot];
    assign slot_chain[slot] = this_time ? position[slot][1:0] : next_position[slot][1:0];
    assign slot_address[slot] = this_time ? {position[slot][5:2], this_word} : {next_position[slot][5:2], next_word};
  end

  logic [3:0]      bank_request;
  logic [3:0][7:0] bank_address;

  always_comb begin
    bank_request = '0;
    bank_address = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (slot_request[slot] && slot_chain[slot] == 2'(chain)) begin
          bank_request[chain] = 1'b1;
          bank_address[chain] = bank_address[chain] | slot_address[slot];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= bank_request;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= bank_address;
  end

  // Read tags, aligned with the read data
  logic [2:0][SLOTS-1:0]      tag_shift;
  logic [2:0][SLOTS-1:0]      tag_preload;
  logic [2:0][SLOTS-1:0][1:0] tag_chain;
  logic [2:0][1:0]            tag_word;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tag_shift <= '0;
      tag_preload <= '0;
    end else begin
      tag_shift <= {tag_shift[1:0], slot_shift};
      tag_preload <= {tag_preload[1:0], slot_preload};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_chain <= {tag_chain[1:0], slot_chain};
    tag_word <= {tag_word[1:0], next_word[1:0]};
  end

  // Sample windows, two cycles behind the sequencer
  logic [1:0][5:0] window_tap;

  always_ff @(posedge core_clk) begin
    window_tap <= {window_tap[0], tap_index};
  end

  logic [SLOTS-1:0][15:0][15:0] window;

  // Flat view of the windows, because Icarus cannot index the packed array
  // with an expression of the loop variable
  logic [SLOTS*256-1:0] window_flat;

  assign window_flat = window;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_window
    sample_window u_window (
      .clock          (core_clk),
      .reload         (window_tap[1] == LAST_TAP),
      .tail_load      (window_tap[1][1:0] == 2'd3),
      .read_data      (read_data),
      .read_chain     (tag_chain[2][slot]),
      .shift_arrive   (tag_shift[2][slot]),
      .preload_arrive (tag_preload[2][slot]),
      .preload_word   (tag_word[2]),
      .window         (window[slot])
    );
  end

  // Reference tap and pass offset, registered centrally and again at each lane
  logic signed [3:0] reference_i;
  logic signed [3:0] reference_q;
  logic              tap_running;
  logic [5:0]        tap_current;
  logic [7:0]        broadcast_tap;
  logic              broadcast_first;
  logic [3:0]        broadcast_offset;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tap_running <= 1'b0;
      broadcast_first <= 1'b0;
    end else begin
      tap_running <= running;
      broadcast_first <= tap_running && tap_current == 6'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    tap_current <= tap_index;
    broadcast_tap <= {reference_q, reference_i};
    broadcast_offset <= pass_base[3:0];
  end

  ltf_reference u_reference (
    .tap   (tap_current),
    .ref_i (reference_i),
    .ref_q (reference_q)
  );

  // Lane clock gates: open from the start, closed after the last pass of each lane
  logic                    started;
  logic [11:0]             remaining;
  logic [11:0]             remaining_ahead;
  logic [LANES-1:0]        lane_stop;
  logic [2:0][LANES-1:0]   stop_delay;

  assign remaining = {1'b0, entry_count} - {1'b0, pass_base};
  assign remaining_ahead = remaining - 12'(LANES);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_stop
    logic used_now;
    logic used_next;

    assign used_now = $signed(remaining) > lane;
    assign used_next = next_live && $signed(remaining_ahead) > lane;
    assign lane_stop[lane] = running && pass_live && pass_end && used_now && !used_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      started <= 1'b0;
      stop_delay <= '0;
    end else begin
      started <= correlation_start;
      stop_delay <= {stop_delay[1:0], lane_stop};
    end
  end

  // Lanes and their result chain
  logic [LANES:0][35:0] chain;

  assign chain[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] lane_sample;
    logic        lane_close;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        lane_close <= 1'b0;
      end else begin
        lane_close <= stop_delay[2][lane];
      end
    end

    if (OFFSETS == 1) begin : g_fixed
      assign lane_sample = window[lane / LAGS][lane % LAGS];
    end else begin : g_select
      logic [3:0] lane_offset;

      always_ff @(posedge core_clk) begin
        lane_offset <= broadcast_offset;
      end

      always_comb begin
        lane_sample = window[lane / LAGS][lane % LAGS];
        for (int option = 1; option < OFFSETS; option++) begin
          if (lane_offset == 4'(option * STEP)) begin
            lane_sample = window_flat[(option * STEP + lane) * 16 +: 16];
          end
        end
      end
    end

    correlator_lane u_lane (
      .clock       (core_clk),
      .reset_n     (core_reset_n),
      .test_enable (scan_en),
      .gate_open   (started),
      .gate_close  (lane_close),
      .sample      (lane_sample),
      .tap         (broadcast_tap),
      .first       (broadcast_first),
      .result_in   (chain[lane + 1]),
      .result      (chain[lane])
    );
  end

  // Unload of the result chain, LANES entries from the fifth cycle of the next pass
  logic [3:0] unload_delay;
  logic [4:0] unload_left;
  logic       unload;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      unload_delay <= '0;
      unload_left <= '0;
    end else begin
      unload_delay <= {unload_delay[2:0], running && tap_index == 6'd0 && previous_live};
      if (unload_delay[3]) begin
        unload_left <= 5'(LANES);
      end else if (unload) begin
        unload_left <= unload_left - 5'd1;
      end
    end
  end

  assign unload = unload_left != 5'd0;

  // Energies and peak
  logic        scanning;
  logic        scan_valid;
  logic [3:0]  scan_lag;
  logic [29:0] scan_total;
  logic [29:0] energy_max;

  lag_energy u_energy (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .clear       (started),
    .unload      (unload),
    .entry_count (entry_count),
    .mask        (mask),
    .result      (chain[0]),
    .scanning    (scanning),
    .scan_valid  (scan_valid),
    .scan_lag    (scan_lag),
    .scan_total  (scan_total),
    .energy_max  (energy_max)
  );

  peak_search u_peak (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .scan_valid  (scan_valid),
    .scan_lag    (scan_lag),
    .scan_total  (scan_total),
    .energy_max  (energy_max),
    .done        (xcorr_done),
    .fine_timing (fine_timing),
    .peak_energy (peak_energy)
  );

  // Invariants
  for (genvar chain_index = 0; chain_index < CHAINS; chain_index++) begin : g_check_bank
    logic [SLOTS-1:0] bank_slots;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign bank_slots[slot] = slot_request[slot] && slot_chain[slot] == 2'(chain_index);
    end

    always_ff @(posedge core_clk) begin
      if (core_reset_n) begin
        one_read_per_bank: assert ((bank_slots & (bank_slots - 1'b1)) == '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n && correlation_start) begin
      start_when_idle: assert (!running && unload_left == 5'd0 && !scanning && !scan_valid);
    end
  end

endmodule
