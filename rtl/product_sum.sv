// Signed sum of eight 8x8 products, each added or subtracted, modulo 2^WIDTH.
// The first stage forms the partial products and compresses them to
// STAGE_ROWS carry-save rows, the second finishes the compression and does the
// final add, so the sum leaves two cycles after its operands arrive. We use the
// Baugh-Wooley form: every partial-product row is an unsigned 8-bit row with
// its sign bit inverted, and the offsets that this leaves are gathered into
// one constant row.
module product_sum #(
  parameter int         WIDTH = 21,
  parameter logic [7:0] NEGATE = 8'h00,
  parameter int         STAGE_ROWS = 7
) (
  input  logic                 clock,
  input  logic [7:0][7:0]      multiplicand,
  input  logic [7:0][7:0]      multiplier,
  output logic [WIDTH-1:0]     sum
);

  localparam int ROWS = 65;

  // Offset of the inverted sign bits, per product
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int product = 0; product < 8; product++) begin
      total = total - WIDTH'(1 << 15) + WIDTH'(1 << 8);
      if (NEGATE[product]) begin
        total = total - WIDTH'(1);
      end
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0]       partial;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] compressed;
  logic [STAGE_ROWS-1:0][WIDTH-1:0] compressed_q;
  logic [WIDTH-1:0]                 total;

  // Partial products
  for (genvar product = 0; product < 8; product++) begin : gen_product
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_row
      localparam bit SUBTRACT = (bit_index == 7) ^ NEGATE[product];
      logic [7:0] gated;
      assign gated = multiplicand[product] & {8{multiplier[product][bit_index]}};
      if (SUBTRACT) begin : gen_minus
        assign partial[8*product+bit_index] = WIDTH'({gated[7], ~gated[6:0]}) << bit_index;
      end else begin : gen_plus
        assign partial[8*product+bit_index] = WIDTH'({~gated[7], gated[6:0]}) << bit_index;
      end
    end
  end

  assign partial[ROWS-1] = offset();

  // Stage 1: compression
  carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (ROWS),
    .OUTPUTS (STAGE_ROWS)
  ) u_first (
    .rows_in  (partial),
    .carry_in (1'b0),
    .rows_out (compressed)
  );

  always_ff @(posedge clock) begin
    compressed_q <= compressed;
  end

  // Stage 2: compression and final add
  carry_save_tree #(
    .WIDTH   (WIDTH),
    .INPUTS  (STAGE_ROWS),
    .OUTPUTS (1)
  ) u_second (
    .rows_in  (compressed_q),
    .carry_in (1'b0),
    .rows_out (total)
  );

  always_ff @(posedge clock) begin
    sum <= total;
  end

endmodule
