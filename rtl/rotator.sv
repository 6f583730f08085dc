// Derotation of one sample by the rotator table
module rotator (
  input  logic        clock,
  input  logic [7:0]  index,
  input  logic [15:0] sample,
  output logic [15:0] rotated
);

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'h7F;
    end
    if (value < -10'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  logic signed [7:0] table_cosine;
  logic signed [7:0] table_sine;

  logic signed [7:0] cosine;
  logic signed [7:0] sine;
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;

  logic signed [11:0] i_cosine_high;
  logic signed [11:0] i_cosine_low;
  logic signed [11:0] q_sine_high;
  logic signed [11:0] q_sine_low;
  logic signed [11:0] i_sine_high;
  logic signed [11:0] i_sine_low;
  logic signed [11:0] q_cosine_high;
  logic signed [11:0] q_cosine_low;

  logic signed [9:0] real_sum;
  logic signed [9:0] imag_sum;

  // Table lookup
  rotator_table u_table (
    .index  (index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clock) begin
    cosine <= table_cosine;
    sine <= table_sine;
    sample_i <= sample[7:0];
    sample_q <= sample[15:8];
  end

  // Partial products on the coefficient nibbles
  always_ff @(posedge clock) begin
    i_cosine_high <= sample_i * $signed(cosine[7:4]);
    i_cosine_low <= sample_i * $signed({1'b0, cosine[3:0]});
    q_sine_high <= sample_q * $signed(sine[7:4]);
    q_sine_low <= sample_q * $signed({1'b0, sine[3:0]});
    i_sine_high <= sample_i * $signed(sine[7:4]);
    i_sine_low <= sample_i * $signed({1'b0, sine[3:0]});
    q_cosine_high <= sample_q * $signed(cosine[7:4]);
    q_cosine_low <= sample_q * $signed({1'b0, cosine[3:0]});
  end

  // Final sums, rounding and saturation
  always_comb begin
    real_sum = 10'((17'sd64 + (17'(i_cosine_high) <<< 4) + 17'(i_cosine_low) - (17'(q_sine_high) <<< 4) - 17'(q_sine_low)) >>> 7);
    imag_sum = 10'((17'sd64 + (17'(i_sine_high) <<< 4) + 17'(i_sine_low) + (17'(q_cosine_high) <<< 4) + 17'(q_cosine_low)) >>> 7);
  end

  always_ff @(posedge clock) begin
    rotated <= {saturate(imag_sum), saturate(real_sum)};
  end

endmodule
