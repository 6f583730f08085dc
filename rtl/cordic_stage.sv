// Two vectoring CORDIC iterations, i = FIRST and i + 1, with one carry
// propagation in the path. The second iteration is computed for both
// directions and selected by the sign that the first leaves in y.
//
// We never form the first iteration's x and y. Its y is only needed for its
// sign, and both results of the second iteration are written as sums of
// shifted inputs. A shift of a sum is the sum of the shifts plus the carry out
// of the bits shifted away, (a + b) >>> k = (a >>> k) + (b >>> k) + carry of
// a[k-1:0] + b[k-1:0], so each result is one carry-save sum of five rows and
// one add, exactly equal to the two iterations done in turn.
module cordic_stage #(
  parameter int FIRST = 0
) (
  input  logic [33:0] x_in,
  input  logic [33:0] y_in,
  input  logic [23:0] z_in,
  output logic [33:0] x_out,
  output logic [33:0] y_out,
  output logic [23:0] z_out
);

  localparam logic [23:0] ANGLE [12] = '{
    24'd2097152, 24'd1238021, 24'd654136, 24'd332050, 24'd166669, 24'd83416,
    24'd41718, 24'd20860, 24'd10430, 24'd5215, 24'd2608, 24'd1304
  };

  localparam int SHIFT = FIRST + 1;
  localparam int DOUBLE = 2 * FIRST + 1;

  logic signed [33:0] x;
  logic signed [33:0] y;

  assign x = signed'(x_in);
  assign y = signed'(y_in);

  // First iteration: up when y >= 0. Its results would be
  // x1 = x + x_term + !up and y1 = y + y_term + up.
  logic        up;
  logic [33:0] x_term;
  logic [33:0] y_term;

  assign up = !y[33];
  assign x_term = up ? 34'(y >>> FIRST) : ~34'(y >>> FIRST);
  assign y_term = up ? ~34'(x >>> FIRST) : 34'(x >>> FIRST);

  // Sign of y1 sets the second direction
  logic [33:0] y_first;
  logic        up_second;

  assign y_first = 34'(y) + y_term + 34'(up);
  assign up_second = !y_first[33];

  // Carries out of the bits that the second shift drops
  logic [SHIFT:0] x_low;
  logic [SHIFT:0] y_low;
  logic           x_carry;
  logic           y_carry;

  assign x_low = {1'b0, x_in[FIRST:0]} + {1'b0, x_term[FIRST:0]} + (SHIFT+1)'(!up);
  assign y_low = {1'b0, y_in[FIRST:0]} + {1'b0, y_term[FIRST:0]} + (SHIFT+1)'(up);
  assign x_carry = x_low[SHIFT];
  assign y_carry = y_low[SHIFT];

  // x1 >>> SHIFT = x_shift + x_term_shift + x_carry, likewise for y1
  logic [33:0] x_shift;
  logic [33:0] y_shift;
  logic [33:0] x_term_shift;
  logic [33:0] y_term_shift;

  assign x_shift = 34'(x >>> SHIFT);
  assign y_shift = 34'(y >>> SHIFT);
  assign x_term_shift = up ? 34'(y >>> DOUBLE) : ~34'(y >>> DOUBLE);
  assign y_term_shift = up ? ~34'(x >>> DOUBLE) : 34'(x >>> DOUBLE);

  // Second iteration up: x2 = x1 + (y1 >>> SHIFT), y2 = y1 - (x1 >>> SHIFT).
  // Down: x2 = x1 - (y1 >>> SHIFT), y2 = y1 + (x1 >>> SHIFT). A subtracted
  // term t enters as ~t + 1, and the subtracted carry c as 1 - c = !c.
  logic [4:0][33:0] x_up_rows;
  logic [4:0][33:0] x_down_rows;
  logic [4:0][33:0] y_up_rows;
  logic [4:0][33:0] y_down_rows;

  assign x_up_rows[0] = x_in;
  assign x_up_rows[1] = x_term;
  assign x_up_rows[2] = y_shift;
  assign x_up_rows[3] = y_term_shift;
  assign x_up_rows[4] = 34'(!up) + 34'(y_carry);

  assign x_down_rows[0] = x_in;
  assign x_down_rows[1] = x_term;
  assign x_down_rows[2] = ~y_shift;
  assign x_down_rows[3] = ~y_term_shift;
  assign x_down_rows[4] = 34'(!up) + 34'(!y_carry) + 34'd1;

  assign y_up_rows[0] = y_in;
  assign y_up_rows[1] = y_term;
  assign y_up_rows[2] = ~x_shift;
  assign y_up_rows[3] = ~x_term_shift;
  assign y_up_rows[4] = 34'(up) + 34'(!x_carry) + 34'd1;

  assign y_down_rows[0] = y_in;
  assign y_down_rows[1] = y_term;
  assign y_down_rows[2] = x_shift;
  assign y_down_rows[3] = x_term_shift;
  assign y_down_rows[4] = 34'(up) + 34'(x_carry);

  logic [1:0][33:0] x_up_sum;
  logic [1:0][33:0] x_down_sum;
  logic [1:0][33:0] y_up_sum;
  logic [1:0][33:0] y_down_sum;

  carry_save_tree #(.WIDTH(34), .INPUTS(5), .OUTPUTS(2)) u_x_up (.rows_in(x_up_rows), .rows_out(x_up_sum));
  carry_save_tree #(.WIDTH(34), .INPUTS(5), .OUTPUTS(2)) u_x_down (.rows_in(x_down_rows), .rows_out(x_down_sum));
  carry_save_tree #(.WIDTH(34), .INPUTS(5), .OUTPUTS(2)) u_y_up (.rows_in(y_up_rows), .rows_out(y_up_sum));
  carry_save_tree #(.WIDTH(34), .INPUTS(5), .OUTPUTS(2)) u_y_down (.rows_in(y_down_rows), .rows_out(y_down_sum));

  // Angle. Both results are sums with a constant, so that synthesis keeps two
  // adders ahead of the select instead of one add-subtract behind it.
  logic [23:0] z_first;
  logic [23:0] z_up;
  logic [23:0] z_down;

  assign z_first = up ? z_in + ANGLE[FIRST] : z_in + (~ANGLE[FIRST] + 24'd1);
  assign z_up = z_first + ANGLE[SHIFT];
  assign z_down = z_first + (~ANGLE[SHIFT] + 24'd1);

  // Select by the sign of y1
  assign x_out = up_second ? x_up_sum[0] + x_up_sum[1] : x_down_sum[0] + x_down_sum[1];
  assign y_out = up_second ? y_up_sum[0] + y_up_sum[1] : y_down_sum[0] + y_down_sum[1];
  assign z_out = up_second ? z_up : z_down;

endmodule
