// One vectoring CORDIC iteration, i = ITERATION, which adds A[i] to the angle
// when y >= 0 and subtracts it otherwise. A subtracted shift enters inverted
// with a carry in, so each of x and y is one add. The direction comes in
// eight copies of the sign of y_in, each driving at most a dozen bits,
// because synthesis buffers a wide fanout as a slow chain. The last iteration
// (LAST) folds the rounding constant 8 into its angle constant and leaves y
// out.
module cordic_stage #(
  parameter int ITERATION = 1,
  parameter bit LAST = 1'b0
) (
  input  logic [33:0] x_in,
  input  logic [33:0] y_in,
  input  logic [23:0] z_in,
  input  logic [7:0]  down_in,
  output logic [33:0] x_out,
  output logic [33:0] y_out,
  output logic [23:0] z_out
);

  function automatic logic [23:0] angle(int index);
    case (index)
      0: return 24'd2097152;
      1: return 24'd1238021;
      2: return 24'd654136;
      3: return 24'd332050;
      4: return 24'd166669;
      5: return 24'd83416;
      6: return 24'd41718;
      7: return 24'd20860;
      8: return 24'd10430;
      9: return 24'd5215;
      10: return 24'd2608;
      default: return 24'd1304;
    endcase
  endfunction

  localparam logic [23:0] ROUNDING = LAST ? 24'd8 : 24'd0;
  localparam logic [23:0] TURN_UP = ROUNDING + angle(ITERATION);
  localparam logic [23:0] TURN_DOWN = ROUNDING - angle(ITERATION);

  // Direction per bit: copies 0 to 2 for x, 3 to 5 for y, 6 and 7 for the
  // angle
  logic [33:0] x_down;
  logic [33:0] y_down;
  logic [23:0] z_down;

  for (genvar bit_index = 0; bit_index < 34; bit_index++) begin : gen_down
    assign x_down[bit_index] = down_in[bit_index / 12];
    assign y_down[bit_index] = down_in[3 + bit_index / 12];
    if (bit_index < 24) begin : gen_angle
      assign z_down[bit_index] = down_in[6 + bit_index / 12];
    end
  end

  // Up: x + (y >>> i), y - (x >>> i). Down: x - (y >>> i), y + (x >>> i).
  // x never falls and ends below 1.65 * 2^31.5 < 2^33, so its top bit is zero
  // and its add is 33 bits wide. The sign bits of the shifted y cancel
  // against the direction, so they are written as zeros.
  logic [33:0]      x_shift;
  logic [32:0]      x_sum;
  logic [1:0][32:0] x_rows;
  logic [1:0][33:0] y_rows;
  logic [1:0][23:0] z_rows;

  assign x_shift = {{(ITERATION+1){1'b0}}, x_in[32:ITERATION]};
  assign x_rows[0] = x_in[32:0];
  assign x_rows[1] = {{ITERATION{1'b0}}, y_in[32:ITERATION] ^ x_down[32-ITERATION:0]};
  assign y_rows[0] = y_in;
  assign y_rows[1] = x_shift ^ ~y_down;
  assign z_rows[0] = z_in;
  assign z_rows[1] = (TURN_DOWN & z_down) | (TURN_UP & ~z_down);

  carry_save_tree #(
    .WIDTH   (33),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_x (
    .rows_in  (x_rows),
    .carry_in (x_down[0]),
    .rows_out (x_sum)
  );

  assign x_out = {1'b0, x_sum};

  if (LAST) begin : gen_no_y
    assign y_out = '0;
  end else begin : gen_y
    carry_save_tree #(
      .WIDTH   (34),
      .INPUTS  (2),
      .OUTPUTS (1)
    ) u_y (
      .rows_in  (y_rows),
      .carry_in (!y_down[0]),
      .rows_out (y_out)
    );
  end

  carry_save_tree #(
    .WIDTH   (24),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_z (
    .rows_in  (z_rows),
    .carry_in (1'b0),
    .rows_out (z_out)
  );

endmodule
