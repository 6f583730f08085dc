// Vectoring CORDIC for the offset word: the angle of the estimate in units of
// 2^-24 turn, then the rounded step per sample and the magnitude field. Six
// stages of two iterations each run at full rate. At half rate the registers
// after stages 1, 3 and 5 are bypassed, so four iterations run per cycle. The
// bypass select is the rate bit, a quasi-static mode bit whose four-iteration
// paths are timed in the half-rate mode only.
module cordic (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        half,
  input  logic        start,
  input  logic [31:0] estimate_real,
  input  logic [31:0] estimate_imag,
  input  logic [32:0] negated_real,
  input  logic [32:0] negated_imag,
  output logic [23:0] offset_word,
  output logic [15:0] magnitude,
  output logic        offset_pulse
);

  localparam int STAGES = 6;

  // Start a half turn away when the estimate points left
  logic signed [33:0] x_start;
  logic signed [33:0] y_start;
  logic        [23:0] z_start;
  logic               negative;

  assign negative = estimate_real[31];
  assign x_start = negative ? 34'(signed'(negated_real)) : 34'(signed'(estimate_real));
  assign y_start = negative ? 34'(signed'(negated_imag)) : 34'(signed'(estimate_imag));
  assign z_start = negative ? 24'h800000 : 24'h000000;

  // Stages
  logic signed [33:0] x_in  [1:STAGES];
  logic signed [33:0] y_in  [1:STAGES];
  logic        [23:0] z_in  [1:STAGES];
  logic signed [33:0] x_out [1:STAGES];
  logic signed [33:0] y_out [1:STAGES];
  logic        [23:0] z_out [1:STAGES];
  logic signed [33:0] x_q   [1:STAGES];
  logic signed [33:0] y_q   [1:STAGES];
  logic        [23:0] z_q   [1:STAGES];
  logic [STAGES:1]    valid;
  logic [STAGES:1]    valid_in;

  assign x_in[1] = x_start;
  assign y_in[1] = y_start;
  assign z_in[1] = z_start;
  assign valid_in[1] = start;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : gen_stage
    if (stage > 1 && stage % 2 == 0) begin : gen_bypass
      assign x_in[stage] = half ? x_out[stage-1] : x_q[stage-1];
      assign y_in[stage] = half ? y_out[stage-1] : y_q[stage-1];
      assign z_in[stage] = half ? z_out[stage-1] : z_q[stage-1];
      assign valid_in[stage] = half ? valid_in[stage-1] : valid[stage-1];
    end else if (stage > 1) begin : gen_register
      assign x_in[stage] = x_q[stage-1];
      assign y_in[stage] = y_q[stage-1];
      assign z_in[stage] = z_q[stage-1];
      assign valid_in[stage] = valid[stage-1];
    end

    cordic_stage #(
      .FIRST (2 * (stage - 1))
    ) u_stage (
      .x_in  (x_in[stage]),
      .y_in  (y_in[stage]),
      .z_in  (z_in[stage]),
      .x_out (x_out[stage]),
      .y_out (y_out[stage]),
      .z_out (z_out[stage])
    );

    always_ff @(posedge clock) begin
      x_q[stage] <= x_out[stage];
      y_q[stage] <= y_out[stage];
      z_q[stage] <= z_out[stage];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= valid_in;
    end
  end

  // Rounding: the add wraps in the 24-bit angle, as z does
  logic [23:0]        rounded;

  assign rounded = z_q[STAGES] + 24'd8;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      offset_word <= '0;
      offset_pulse <= 1'b0;
    end else begin
      offset_pulse <= valid[STAGES];
      if (valid[STAGES]) begin
        offset_word <= {{4{rounded[23]}}, rounded[23:4]};
      end
    end
  end

  // A 34-bit x leaves at most 65535 after the shift, so the limit of the
  // magnitude field never acts
  always_ff @(posedge clock) begin
    if (valid[STAGES]) begin
      magnitude <= 16'(x_q[STAGES] >>> 17);
    end
  end

  // The rate bit must hold while a value is in flight
  logic half_previous;

  always_ff @(posedge clock) begin
    half_previous <= half;
    if (reset_n && valid != '0) begin
      assert (half == half_previous);
    end
  end

endmodule
