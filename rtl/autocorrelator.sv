// Lag-16 autocorrelator with power normalization over the 64 streams. Each
// active beat is quantized, reads its history word and running sums, forms the
// four-term changes and updates the sums, one beat per cycle and a fixed
// latency of six cycles from the pop to acc_valid. After reset we sweep zeros
// through every history and sums word, and we pop only once the sweep is done
// and the configuration is loaded.
//
// Stages, from the pop cycle t0: t0 reads the pair index and presents the
// history read, t1 writes the history, t2 registers the history word and
// presents the sums read, t3 and t4 form the products while t4 also picks the
// old sums, t5 adds, and t6 presents the result and writes it back.
module autocorrelator
  import marsabit_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  config_t     cfg,
  input  logic        cfg_loaded,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [5:0]  beat_stream,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic        beat_drop,
  output logic        beat_pop,

  output logic        sweep_done,
  output logic        drop_pulse,
  output logic        beat_pulse,

  output logic        acc_valid,
  output logic [5:0]  acc_stream,
  output logic [20:0] acc_sr,
  output logic [20:0] acc_si,
  output logic [19:0] acc_p,
  output logic [31:0] acc_pair,
  output logic        acc_first,
  output logic        acc_last
);

  // Frame flags, stream and pair travel with the beat
  typedef struct packed {
    logic        first;
    logic        last;
    logic [5:0]  stream;
    logic [31:0] pair;
  } beat_t;

  function automatic logic [7:0] quantize(logic [15:0] value, logic [3:0] shift);
    logic [15:0] shifted;
    shifted = 16'($signed(value) >>> shift);
    if (shifted[15:7] == {9{shifted[15]}}) begin
      return shifted[7:0];
    end
    return shifted[15] ? 8'h80 : 8'h7F;
  endfunction

  // Reset sweep
  logic [7:0] sweep_count;
  logic       sweep_write;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 8'd1;
      sweep_done <= sweep_count == 8'd128;
    end
  end

  // The last sweep write is presented at count 127, and the done flag rises two
  // cycles later, so the first read after the sweep can never meet it
  assign sweep_write = !sweep_done && !sweep_count[7];

  // Stage t0: pop, pair index, history read
  logic       active;
  logic [3:0] pair_index [STREAMS];
  logic [3:0] position;
  beat_t      fetched;

  assign beat_pop = beat_valid && sweep_done && cfg_loaded;
  assign active = beat_pop && !beat_drop;
  assign position = pair_index[beat_stream];

  // Each index counts up from its own flops, so the read select stays out of
  // the update path
  always_ff @(posedge core_clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!core_reset_n) begin
        pair_index[stream] <= '0;
      end else if (active && beat_stream == 6'(stream)) begin
        pair_index[stream] <= pair_index[stream] + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      drop_pulse <= 1'b0;
      beat_pulse <= 1'b0;
    end else begin
      drop_pulse <= beat_pop && beat_drop;
      beat_pulse <= active;
    end
  end

  logic [31:0] quantized;

  for (genvar component = 0; component < 4; component++) begin : gen_quantize
    assign quantized[8*component +: 8] = quantize(beat_data[16*component +: 16], cfg.shift);
  end

  assign fetched.first = beat_first;
  assign fetched.last = beat_last;
  assign fetched.stream = beat_stream;
  assign fetched.pair = quantized;

  // Pipeline of the beat, t1 to t6
  logic [4:1] stage_valid;
  beat_t      stage_beat [1:6];
  logic [3:0] stage1_position;
  logic       stage2_upper;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], active};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_beat[1] <= fetched;
    for (int stage = 2; stage <= 6; stage++) begin
      stage_beat[stage] <= stage_beat[stage-1];
    end
    stage1_position <= position;
    stage2_upper <= stage1_position[3];
  end

  // History memories, one per chain. Slot j of a stream is in word
  // {subchannel, j[2:0]}, half j[3], so one read returns the pair leaving the
  // window and the lagged pair. A history word is read again for the same
  // stream only eight of its beats later, so the history needs no forwarding.
  logic [63:0]             history_data [CHAINS];
  logic [63:0]             history_word;
  logic [6:0]              history_write_address;
  logic [63:0]             history_write_mask;
  beat_t                   write_beat;
  beat_t                   read_beat;
  logic [5:0]              write_stream;
  logic [31:0]             write_pair;
  logic [5:0]              read_stream;

  assign write_beat = stage_beat[1];
  assign read_beat = stage_beat[2];
  assign write_stream = write_beat.stream;
  assign write_pair = write_beat.pair;
  assign read_stream = read_beat.stream;
  assign history_write_address = sweep_write ? sweep_count[6:0] : {write_stream[3:0], stage1_position[2:0]};
  assign history_write_mask = sweep_write ? '1 : {{32{stage1_position[3]}}, {32{!stage1_position[3]}}};

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_history
    logic        read_enable;
    logic        write_enable;
    logic [63:0] read_data;

    assign read_enable = active && beat_stream[5:4] == chain;
    assign write_enable = sweep_write || (stage_valid[1] && write_stream[5:4] == chain);
    assign history_data[chain] = read_data;

    sram_2p_128x64 u_history (
      .clock         (core_clk),
      .test_enable   (scan_en),
      .read_enable   (read_enable),
      .read_address  ({beat_stream[3:0], position[2:0]}),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (history_write_address),
      .write_data    (sweep_write ? '0 : {write_pair, write_pair}),
      .write_mask    (history_write_mask)
    );
  end

  // Stage t2: only the chain and half selection lie between the macro output
  // and the flops, because its clock-to-output leaves little room for logic.
  // The lagged pair a is 8 back and the pair b leaving the window 16 back.
  logic [31:0] lagged;
  logic [31:0] leaving;

  assign history_word = history_data[read_stream[5:4]];

  always_ff @(posedge core_clk) begin
    leaving <= stage2_upper ? history_word[63:32] : history_word[31:0];
    lagged <= stage2_upper ? history_word[31:0] : history_word[63:32];
  end

  // Stages t3 and t4: products, with c the new pair
  logic [31:0]     current;
  logic [7:0][7:0] real_left;
  logic [7:0][7:0] real_right;
  logic [7:0][7:0] imag_left;
  logic [7:0][7:0] imag_right;
  logic [7:0][7:0] power_left;
  logic [20:0]     delta_real;
  logic [20:0]     delta_imag;
  logic [19:0]     delta_power;

  beat_t product_beat;

  assign product_beat = stage_beat[3];
  assign current = product_beat.pair;

  // Operand bytes: 0 is I0, 1 is Q0, 2 is I1, 3 is Q1
  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : gen_operand
    assign real_left[byte_index] = lagged[8*byte_index +: 8];
    assign real_right[byte_index] = current[8*byte_index +: 8];
    assign real_left[4+byte_index] = leaving[8*byte_index +: 8];
    assign real_right[4+byte_index] = lagged[8*byte_index +: 8];
    assign power_left[byte_index] = current[8*byte_index +: 8];
    assign power_left[4+byte_index] = lagged[8*byte_index +: 8];
  end

  // Imaginary part: a.i*c.q - a.q*c.i - (b.i*a.q - b.q*a.i), per sample
  for (genvar sample = 0; sample < 2; sample++) begin : gen_imag
    assign imag_left[2*sample] = lagged[16*sample +: 8];
    assign imag_right[2*sample] = current[16*sample+8 +: 8];
    assign imag_left[2*sample+1] = lagged[16*sample+8 +: 8];
    assign imag_right[2*sample+1] = current[16*sample +: 8];
    assign imag_left[4+2*sample] = leaving[16*sample +: 8];
    assign imag_right[4+2*sample] = lagged[16*sample+8 +: 8];
    assign imag_left[5+2*sample] = leaving[16*sample+8 +: 8];
    assign imag_right[5+2*sample] = lagged[16*sample +: 8];
  end

  product_sum #(
    .WIDTH  (21),
    .NEGATE (8'b1111_0000)
  ) u_real (
    .clock        (core_clk),
    .multiplicand (real_left),
    .multiplier   (real_right),
    .sum          (delta_real)
  );

  product_sum #(
    .WIDTH  (21),
    .NEGATE (8'b0101_1010)
  ) u_imag (
    .clock        (core_clk),
    .multiplicand (imag_left),
    .multiplier   (imag_right),
    .sum          (delta_imag)
  );

  product_sum #(
    .WIDTH  (20),
    .NEGATE (8'b1111_0000)
  ) u_power (
    .clock        (core_clk),
    .multiplicand (power_left),
    .multiplier   (power_left),
    .sum          (delta_power)
  );

  // Sums memory: SR in bits 20:0, SI in 41:21, P in 61:42
  logic [63:0] sums_read_data;
  logic [61:0] updated;

  sram_2p_64x64 u_sums (
    .clock         (core_clk),
    .test_enable   (scan_en),
    .read_enable   (stage_valid[2]),
    .read_address  (read_stream),
    .read_data     (sums_read_data),
    .write_enable  (sweep_write || acc_valid),
    .write_address (sweep_write ? sweep_count[5:0] : acc_stream),
    .write_data    (sweep_write ? '0 : {2'b00, updated}),
    .write_mask    ('1)
  );

  // Stages t4 and t5: sums update, the changes arriving at t5
  beat_t      update_beat;
  logic [5:0] update_stream;

  assign update_beat = stage_beat[4];
  assign update_stream = update_beat.stream;

  sums_update u_update (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .valid          (stage_valid[4]),
    .stream         (update_stream),
    .delta          ({delta_power, delta_imag, delta_real}),
    .stored         (sums_read_data[61:0]),
    .updated_valid  (acc_valid),
    .updated_stream (acc_stream),
    .updated        (updated)
  );

  // Stage t6: result
  assign acc_sr = updated[20:0];
  assign acc_si = updated[41:21];
  assign acc_p = updated[61:42];
  beat_t result_beat;

  assign result_beat = stage_beat[6];
  assign acc_pair = result_beat.pair;
  assign acc_first = result_beat.first;
  assign acc_last = result_beat.last;

endmodule
