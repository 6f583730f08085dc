// Complex multiply-accumulate lane of the cross-correlator
//
// The lane registers the broadcast tap and its own sample, forms the four
// real products from two Booth rows each in the next stage and adds them into
// the accumulators on its gated clock. The first tap of a pass restarts the
// accumulators and, in the same cycle, loads the finished sums of the previous
// pass into the result chain, which shifts them towards lane 0 one lane a
// cycle.
module correlator_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        gate_open,
  input  logic        gate_close,

  input  logic [15:0] sample,
  input  logic [7:0]  tap,
  input  logic        first,

  input  logic [35:0] result_in,
  output logic [35:0] result
);

  // Lane clock gate
  logic gate_enable;
  logic lane_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      gate_enable <= 1'b0;
    end else if (gate_open) begin
      gate_enable <= 1'b1;
    end else if (gate_close) begin
      gate_enable <= 1'b0;
    end
  end

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (lane_clock)
  );

  // Radix-4 Booth row: 0, 1 or 2 times the sample, inverted for a negative digit
  function automatic logic [12:0] booth_row(input logic [2:0] bits, input logic signed [7:0] value);
    logic        negate;
    logic [11:0] selected;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: selected = 12'(value);
      3'b011, 3'b100: selected = 12'(value) << 1;
      default: selected = 12'd0;
    endcase
    negate = bits[2] && bits != 3'b111;
    return {negate, selected ^ {12{negate}}};
  endfunction

  // The one of each inverted row is added with the rows
  function automatic logic signed [11:0] product(input logic [3:0] coefficient, input logic signed [7:0] value);
    logic [12:0] low;
    logic [12:0] high;
    low = booth_row({coefficient[1:0], 1'b0}, value);
    high = booth_row(coefficient[3:1], value);
    return low[11:0] + (high[11:0] << 2) + {9'd0, high[12], 1'b0, low[12]};
  endfunction

  // Inputs retimed at the lane
  logic signed [7:0] sample_i;
  logic signed [7:0] sample_q;
  logic [3:0]        tap_i;
  logic [3:0]        tap_q;
  logic              first_tap;

  always_ff @(posedge clock) begin
    sample_i <= sample[7:0];
    sample_q <= sample[15:8];
    tap_i <= tap[3:0];
    tap_q <= tap[7:4];
    first_tap <= first;
  end

  // Products
  logic signed [11:0] product_ii;
  logic signed [11:0] product_qq;
  logic signed [11:0] product_iq;
  logic signed [11:0] product_qi;
  logic               first_product;

  always_ff @(posedge clock) begin
    product_ii <= product(tap_i, sample_i);
    product_qq <= product(tap_q, sample_q);
    product_iq <= product(tap_i, sample_q);
    product_qi <= product(tap_q, sample_i);
    first_product <= first_tap;
  end

  // Accumulators on the lane clock
  logic signed [17:0] term_real;
  logic signed [17:0] term_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;

  always_comb begin
    term_real = 18'(product_ii) + 18'(product_qq);
    term_imag = 18'(product_iq) - 18'(product_qi);
  end

  always_ff @(posedge lane_clock) begin
    if (first_product) begin
      sum_real <= term_real;
      sum_imag <= term_imag;
    end else begin
      sum_real <= sum_real + term_real;
      sum_imag <= sum_imag + term_imag;
    end
  end

  // Result chain
  always_ff @(posedge clock) begin
    if (first_product) begin
      result <= {sum_imag, sum_real};
    end else begin
      result <= result_in;
    end
  end

endmodule
