// Vectoring CORDIC for the offset word: the angle of the estimate in units of
// 2^-24 turn, then the rounded step per sample and the magnitude field. Twelve
// stages of one iteration each run at full rate. At half rate the registers
// after stages 0, 2, 4, 6, 8 and 10 are bypassed, so two iterations run per
// cycle, and the bypass select follows the clock source edge by edge.
module cordic (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        fast_enable_n,
  input  logic        start,
  input  logic [31:0] estimate_real,
  input  logic [31:0] estimate_imag,
  output logic [23:0] offset_word,
  output logic [15:0] magnitude,
  output logic        offset_pulse
);

  localparam int LAST = 11;

  // Bypass select
  // We register the clock mux's inverted fast enable rather than use the core's
  // rate bit, which trails the clock after a switch. The enable changes only while
  // the clock is stopped, so the select is 1 on every edge from clk_slow and 0 on
  // every edge from clk_fast, and the two-iteration paths never launch at full rate.
  // It needs no reset, because it reloads on every edge.
  logic bypass_select;
  logic select_change;
  logic select_settling;
  logic flush;

  always_ff @(posedge clock) begin
    bypass_select <= fast_enable_n;
  end

  // Flush across a switch
  // Paths from the select are held by case analysis in both modes, so they are
  // not timed in the cycle after it changes. Every valid bit is cleared on that
  // edge and the next, and an offset in flight across the switch is dropped.
  assign select_change = fast_enable_n != bypass_select;
  assign flush = select_change || select_settling;

  always_ff @(posedge clock) begin
    select_settling <= select_change;
  end

  for (genvar stage = 0; stage <= LAST; stage++) begin : gen_stage
    logic        valid_in;
    logic [33:0] x_out;
    logic [33:0] y_out;
    logic [23:0] z_out;
    logic [7:0]  down_out;

    // Stage 0 folds the half-turn start into iteration 0. The start vector is
    // (|ER|, y0) with y0 = EI, or -EI when ER < 0, so iteration 0 gives
    // x1 = |ER| + |EI| and y1 = |EI| - |ER| when y0 >= 0, else its negation.
    // Each is one add of the two components, either of them negated.
    if (stage == 0) begin : gen_start
      // Directions of the start and of iteration 0
      logic left;
      logic imag_negative;
      logic imag_zero;
      logic first_up;

      assign left = estimate_real[31];
      assign imag_negative = estimate_imag[31];
      assign imag_zero = estimate_imag == '0;
      assign first_up = left ? imag_negative || imag_zero : !imag_negative;

      // Components to negate for x1 and y1. A negated component enters
      // inverted, its one in the third row or in the carry.
      logic [33:0] real_wide;
      logic [33:0] imag_wide;
      logic        x_negate_real;
      logic        x_negate_imag;
      logic        y_negate_real;
      logic        y_negate_imag;

      assign real_wide = 34'($signed(estimate_real));
      assign imag_wide = 34'($signed(estimate_imag));
      assign x_negate_real = left;
      assign x_negate_imag = imag_negative;
      assign y_negate_real = left ^ first_up;
      assign y_negate_imag = !(imag_negative ^ first_up);

      logic [2:0][33:0] x_rows;
      logic [2:0][33:0] y_rows;

      assign x_rows[0] = real_wide ^ {34{x_negate_real}};
      assign x_rows[1] = imag_wide ^ {34{x_negate_imag}};
      assign x_rows[2] = 34'(x_negate_imag);
      assign y_rows[0] = real_wide ^ {34{y_negate_real}};
      assign y_rows[1] = imag_wide ^ {34{y_negate_imag}};
      assign y_rows[2] = 34'(y_negate_imag);

      carry_save_tree #(
        .WIDTH   (34),
        .INPUTS  (3),
        .OUTPUTS (1)
      ) u_x (
        .rows_in  (x_rows),
        .carry_in (x_negate_real),
        .rows_out (x_out)
      );

      carry_save_tree #(
        .WIDTH   (34),
        .INPUTS  (3),
        .OUTPUTS (1)
      ) u_y (
        .rows_in  (y_rows),
        .carry_in (y_negate_real),
        .rows_out (y_out)
      );

      // Half a turn for the left half-plane, then A[0] either way
      always_comb begin
        case ({left, first_up})
          2'b00: z_out = 24'hE00000;
          2'b01: z_out = 24'h200000;
          2'b10: z_out = 24'h600000;
          default: z_out = 24'hA00000;
        endcase
      end

      assign valid_in = start;
    end else begin : gen_iteration
      logic [33:0] x_in;
      logic [33:0] y_in;
      logic [23:0] z_in;
      logic [7:0]  down_in;

      // The input of every odd stage bypasses its register at half rate
      if (stage % 2 == 1) begin : gen_bypass
        assign x_in = bypass_select ? gen_stage[stage-1].x_out : gen_stage[stage-1].gen_pipeline.x_q;
        assign y_in = bypass_select ? gen_stage[stage-1].y_out : gen_stage[stage-1].gen_pipeline.y_q;
        assign z_in = bypass_select ? gen_stage[stage-1].z_out : gen_stage[stage-1].gen_pipeline.z_q;
        assign down_in = bypass_select ? gen_stage[stage-1].down_out : gen_stage[stage-1].gen_pipeline.down_q;
        assign valid_in = bypass_select ? gen_stage[stage-1].valid_in : gen_stage[stage-1].gen_pipeline.valid;
      end else begin : gen_registered
        assign x_in = gen_stage[stage-1].gen_pipeline.x_q;
        assign y_in = gen_stage[stage-1].gen_pipeline.y_q;
        assign z_in = gen_stage[stage-1].gen_pipeline.z_q;
        assign down_in = gen_stage[stage-1].gen_pipeline.down_q;
        assign valid_in = gen_stage[stage-1].gen_pipeline.valid;
      end

      cordic_stage #(
        .ITERATION (stage),
        .LAST      (stage == LAST)
      ) u_stage (
        .x_in    (x_in),
        .y_in    (y_in),
        .z_in    (z_in),
        .down_in (down_in),
        .x_out   (x_out),
        .y_out   (y_out),
        .z_out   (z_out)
      );
    end

    assign down_out = {8{y_out[33]}};

    // Pipeline registers after stages 0 to 10
    if (stage < LAST) begin : gen_pipeline
      logic        valid;
      logic [33:0] x_q;
      logic [33:0] y_q;
      logic [23:0] z_q;
      logic [7:0]  down_q;

      always_ff @(posedge clock) begin
        if (!reset_n || flush) begin
          valid <= 1'b0;
        end else begin
          valid <= valid_in;
        end
      end

      always_ff @(posedge clock) begin
        x_q <= x_out;
        y_q <= y_out;
        z_q <= z_out;
      end

      // Copies of the sign of y, one flop each and kept apart for their
      // fanout
      for (genvar copy = 0; copy < 8; copy++) begin : gen_down
        logic down_copy;

        (* keep *)
        always_ff @(posedge clock) begin
          down_copy <= down_out[copy];
        end

        assign down_q[copy] = down_copy;
      end
    end
  end

  // Offset word from the rounded angle
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      offset_word <= '0;
      offset_pulse <= 1'b0;
    end else begin
      offset_pulse <= gen_stage[LAST].valid_in;
      if (gen_stage[LAST].valid_in) begin
        offset_word <= {{4{gen_stage[LAST].z_out[23]}}, gen_stage[LAST].z_out[23:4]};
      end
    end
  end

  // x stays below 2^33, so the limit of the magnitude field never acts
  always_ff @(posedge clock) begin
    if (gen_stage[LAST].valid_in) begin
      magnitude <= gen_stage[LAST].x_out[32:17];
    end
  end

endmodule
