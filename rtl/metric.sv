// Detection metric of one beat: held when 65536*(SR^2 + SI^2) >= (TH*P)^2 and
// P >= PFLOOR, five cycles after the sums arrive. We square the magnitudes so
// that every partial-product row is positive, which lets the carry-save rows
// be widened and shifted freely. The squares use the folded form, each cross
// product once at twice its weight, so every square has half the rows.
//
// Stages: M1 forms the rows of SR^2 + SI^2 and of TH*P, M2 finishes both (TH*P
// with its add), M3 forms the rows of (TH*P)^2, M4 compresses the difference,
// and M5 takes its sign.
module metric #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 valid,
  input  logic [20:0]          sum_real,
  input  logic [20:0]          sum_imag,
  input  logic [19:0]          power,
  input  logic [7:0]           threshold,
  input  logic [19:0]          power_floor,
  input  logic [TAG_WIDTH-1:0] tag,
  output logic                 held_valid,
  output logic                 held,
  output logic [TAG_WIDTH-1:0] held_tag
);

  localparam int SQUARE_WIDTH = 42;
  localparam int SQUARE_ROWS = 6;
  localparam int SCALED_WIDTH = 28;
  localparam int SCALED_SQUARE_WIDTH = 56;
  localparam int SCALED_SQUARE_ROWS = 6;
  localparam int DIFFERENCE_WIDTH = 60;
  localparam int DIFFERENCE_ROWS = SCALED_SQUARE_ROWS + 3;

  logic [5:1]                valid_pipe;
  logic [TAG_WIDTH-1:0]      tag_pipe [1:5];
  logic [4:1]                floor_pipe;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], valid};
    end
  end

  always_ff @(posedge clock) begin
    tag_pipe[1] <= tag;
    for (int stage = 2; stage <= 5; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
    floor_pipe <= {floor_pipe[3:1], power >= power_floor};
  end

  assign held_valid = valid_pipe[5];
  assign held_tag = tag_pipe[5];

  // M1: rows of SR^2 + SI^2. With u the ones' complement magnitude and s the
  // sign, x^2 = u^2 + s*(2u + 1).
  logic [1:0][20:0] component;
  logic [41:0][SQUARE_WIDTH-1:0] square_partial;
  logic [SQUARE_ROWS-1:0][SQUARE_WIDTH-1:0] square_compressed;
  logic [SQUARE_ROWS-1:0][SQUARE_WIDTH-1:0] square_compressed_q;

  assign component[0] = sum_real;
  assign component[1] = sum_imag;

  for (genvar part = 0; part < 2; part++) begin : gen_square
    logic        sign;
    logic [19:0] magnitude;
    logic [SQUARE_WIDTH-1:0] diagonal;
    assign sign = component[part][20];
    assign magnitude = component[part][19:0] ^ {20{sign}};

    for (genvar index = 0; index < 19; index++) begin : gen_cross
      assign square_partial[21*part+index] = SQUARE_WIDTH'(magnitude[19:index+1] & {(19-index){magnitude[index]}}) << (2*index + 2);
    end

    for (genvar index = 0; index < SQUARE_WIDTH; index++) begin : gen_diagonal
      if (index % 2 == 0 && index < 40) begin : gen_bit
        assign diagonal[index] = magnitude[index/2];
      end else begin : gen_zero
        assign diagonal[index] = 1'b0;
      end
    end

    assign square_partial[21*part+19] = diagonal;
    assign square_partial[21*part+20] = SQUARE_WIDTH'({magnitude & {20{sign}}, sign});
  end

  carry_save_tree #(
    .WIDTH   (SQUARE_WIDTH),
    .INPUTS  (42),
    .OUTPUTS (SQUARE_ROWS)
  ) u_square_first (
    .rows_in  (square_partial),
    .carry_in (1'b0),
    .rows_out (square_compressed)
  );

  // M1: rows of TH*P
  logic [7:0][SCALED_WIDTH-1:0] scaled_partial;
  logic [1:0][SCALED_WIDTH-1:0] scaled_compressed;
  logic [1:0][SCALED_WIDTH-1:0] scaled_compressed_q;

  for (genvar index = 0; index < 8; index++) begin : gen_scaled
    assign scaled_partial[index] = SCALED_WIDTH'(power & {20{threshold[index]}}) << index;
  end

  carry_save_tree #(
    .WIDTH   (SCALED_WIDTH),
    .INPUTS  (8),
    .OUTPUTS (2)
  ) u_scaled (
    .rows_in  (scaled_partial),
    .carry_in (1'b0),
    .rows_out (scaled_compressed)
  );

  always_ff @(posedge clock) begin
    square_compressed_q <= square_compressed;
    scaled_compressed_q <= scaled_compressed;
  end

  // M2: SR^2 + SI^2 to two rows, TH*P added
  logic [1:0][SQUARE_WIDTH-1:0] square_rows;
  logic [1:0][SQUARE_WIDTH-1:0] square_rows_q;
  logic [1:0][SQUARE_WIDTH-1:0] square_rows_delayed;
  logic [SCALED_WIDTH-1:0]      scaled_sum;
  logic [SCALED_WIDTH-1:0]      scaled;

  carry_save_tree #(
    .WIDTH   (SQUARE_WIDTH),
    .INPUTS  (SQUARE_ROWS),
    .OUTPUTS (2)
  ) u_square_second (
    .rows_in  (square_compressed_q),
    .carry_in (1'b0),
    .rows_out (square_rows)
  );

  carry_save_tree #(
    .WIDTH   (SCALED_WIDTH),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_scaled_sum (
    .rows_in  (scaled_compressed_q),
    .carry_in (1'b0),
    .rows_out (scaled_sum)
  );

  always_ff @(posedge clock) begin
    square_rows_q <= square_rows;
    scaled <= scaled_sum;
  end

  // M3: rows of (TH*P)^2
  logic [SCALED_WIDTH-1:0][SCALED_SQUARE_WIDTH-1:0]       scaled_square_partial;
  logic [SCALED_SQUARE_ROWS-1:0][SCALED_SQUARE_WIDTH-1:0] scaled_square_compressed;
  logic [SCALED_SQUARE_ROWS-1:0][SCALED_SQUARE_WIDTH-1:0] scaled_square_compressed_q;
  logic [SCALED_SQUARE_WIDTH-1:0]                         scaled_diagonal;

  for (genvar index = 0; index < SCALED_WIDTH - 1; index++) begin : gen_scaled_cross
    assign scaled_square_partial[index] = SCALED_SQUARE_WIDTH'(scaled[SCALED_WIDTH-1:index+1] & {(SCALED_WIDTH-1-index){scaled[index]}}) << (2*index + 2);
  end

  for (genvar index = 0; index < SCALED_SQUARE_WIDTH; index++) begin : gen_scaled_diagonal
    if (index % 2 == 0) begin : gen_bit
      assign scaled_diagonal[index] = scaled[index/2];
    end else begin : gen_zero
      assign scaled_diagonal[index] = 1'b0;
    end
  end

  assign scaled_square_partial[SCALED_WIDTH-1] = scaled_diagonal;

  carry_save_tree #(
    .WIDTH   (SCALED_SQUARE_WIDTH),
    .INPUTS  (SCALED_WIDTH),
    .OUTPUTS (SCALED_SQUARE_ROWS)
  ) u_scaled_square (
    .rows_in  (scaled_square_partial),
    .carry_in (1'b0),
    .rows_out (scaled_square_compressed)
  );

  always_ff @(posedge clock) begin
    scaled_square_compressed_q <= scaled_square_compressed;
    square_rows_delayed <= square_rows_q;
  end

  // M4: 65536*(SR^2 + SI^2) - (TH*P)^2 to two rows, each subtracted row
  // inverted with its +1 in the constant row
  logic [DIFFERENCE_ROWS-1:0][DIFFERENCE_WIDTH-1:0] difference_partial;
  logic [1:0][DIFFERENCE_WIDTH-1:0]                 difference_rows;
  logic [1:0][DIFFERENCE_WIDTH-1:0]                 difference_rows_q;
  logic [DIFFERENCE_WIDTH-1:0]                      difference;

  assign difference_partial[0] = DIFFERENCE_WIDTH'(square_rows_delayed[0]) << 16;
  assign difference_partial[1] = DIFFERENCE_WIDTH'(square_rows_delayed[1]) << 16;
  for (genvar index = 0; index < SCALED_SQUARE_ROWS; index++) begin : gen_difference
    assign difference_partial[2+index] = ~DIFFERENCE_WIDTH'(scaled_square_compressed_q[index]);
  end
  assign difference_partial[DIFFERENCE_ROWS-1] = DIFFERENCE_WIDTH'(SCALED_SQUARE_ROWS);

  carry_save_tree #(
    .WIDTH   (DIFFERENCE_WIDTH),
    .INPUTS  (DIFFERENCE_ROWS),
    .OUTPUTS (2)
  ) u_difference (
    .rows_in  (difference_partial),
    .carry_in (1'b0),
    .rows_out (difference_rows)
  );

  always_ff @(posedge clock) begin
    difference_rows_q <= difference_rows;
  end

  // M5: sign of the difference
  carry_save_tree #(
    .WIDTH   (DIFFERENCE_WIDTH),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_difference_sum (
    .rows_in  (difference_rows_q),
    .carry_in (1'b0),
    .rows_out (difference)
  );

  always_ff @(posedge clock) begin
    held <= !difference[DIFFERENCE_WIDTH-1] && floor_pipe[4];
  end

endmodule
