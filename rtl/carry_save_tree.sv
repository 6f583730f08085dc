// Carry-save reduction of rows by levels of 3:2 compressors, down to OUTPUTS
// rows but never below two. With OUTPUTS = 1 the last two rows are added with
// carry_in by a Han-Carlson parallel-prefix adder, and the sum is the one row.
// Otherwise carry_in takes the free low bit of the first carry row, so it needs
// at least one compressor level.
//
// The group signals that every second prefix step combines, and the last
// step, are kept. The flow's ABC script starts with dc2, which otherwise folds
// the prefix tree back into a ripple chain, about 830 ps for 32 bits at SS
// instead of 390 ps. Passed-on bits are not kept, as a kept alias costs a
// buffer.
module carry_save_tree #(
  parameter int WIDTH = 16,
  parameter int INPUTS = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  input  logic                          carry_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // Rows left after a number of levels
  function automatic int rows_after(int levels);
    int rows;
    rows = INPUTS;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS && rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);
  localparam bit ADD = OUTPUTS == 1;

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : gen_input
      assign rows = rows_in;
    end else begin : gen_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // Full adders on three rows
      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;
        logic             low;
        assign first = gen_level[level-1].rows[3*group];
        assign second = gen_level[level-1].rows[3*group+1];
        assign third = gen_level[level-1].rows[3*group+2];
        assign majority = (WIDTH-1)'((first & second) | (first & third) | (second & third));
        assign low = (level == 1 && group == 0) ? carry_in : 1'b0;
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = {majority, low};
      end

      // Rows left over pass to the next level
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : gen_rest
        assign rows[2*GROUPS+rest] = gen_level[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  if (ADD) begin : gen_add
    localparam int STEPS = (WIDTH > 2) ? $clog2(WIDTH) : 1;
    localparam bit CARRY_HERE = LEVELS == 0;

    logic [WIDTH-1:0] augend;
    logic [WIDTH-1:0] addend;
    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] carry;

    assign augend = gen_level[LEVELS].rows[0];
    if (FINAL_ROWS > 1) begin : gen_addend
      assign addend = gen_level[LEVELS].rows[1];
    end else begin : gen_single
      assign addend = '0;
    end
    assign half_sum = augend ^ addend;

    // Prefix steps: odd bits first combine with their neighbour, then with
    // odd bits 2, 4, 8 ... below, and a last step fills in the even bits
    for (genvar step = 0; step <= STEPS + 1; step++) begin : gen_step
      localparam bit KEPT = step > 0 && (step % 2 == 0 || step == STEPS + 1);
      localparam int SPAN = (step <= 1 || step == STEPS + 1) ? 1 : 1 << (step - 1);
      localparam bit ODD_STEP = step <= STEPS;

      logic [WIDTH-1:0] group_generate;
      logic [WIDTH-1:0] group_propagate;

      if (step == 0) begin : gen_bits
        assign group_generate[0] = (augend[0] & addend[0]) | (half_sum[0] & CARRY_HERE & carry_in);
        assign group_propagate[0] = half_sum[0];
        if (WIDTH > 1) begin : gen_upper
          assign group_generate[WIDTH-1:1] = augend[WIDTH-1:1] & addend[WIDTH-1:1];
          assign group_propagate[WIDTH-1:1] = half_sum[WIDTH-1:1];
        end
      end else begin : gen_combine
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
          localparam bit ACTIVE = bit_index >= SPAN && ((bit_index % 2 == 1) == ODD_STEP);

          logic upper_generate;
          logic upper_propagate;
          logic lower_generate;
          logic lower_propagate;

          assign upper_generate = gen_step[step-1].group_generate[bit_index];
          assign upper_propagate = gen_step[step-1].group_propagate[bit_index];

          if (ACTIVE) begin : gen_lower
            assign lower_generate = gen_step[step-1].group_generate[bit_index-SPAN];
            assign lower_propagate = gen_step[step-1].group_propagate[bit_index-SPAN];
          end else begin : gen_none
            assign lower_generate = 1'b0;
            assign lower_propagate = 1'b1;
          end

          if (ACTIVE && KEPT) begin : gen_kept
            /* verilator lint_off UNUSEDSIGNAL */
            (* keep *) logic merged_generate;
            (* keep *) logic merged_propagate;
            /* verilator lint_on UNUSEDSIGNAL */
            assign merged_generate = upper_generate | (upper_propagate & lower_generate);
            assign merged_propagate = upper_propagate & lower_propagate;
            assign group_generate[bit_index] = merged_generate;
            assign group_propagate[bit_index] = merged_propagate;
          end else begin : gen_free
            assign group_generate[bit_index] = upper_generate | (upper_propagate & lower_generate);
            assign group_propagate[bit_index] = upper_propagate & lower_propagate;
          end
        end
      end
    end

    if (WIDTH > 1) begin : gen_carry
      assign carry = {gen_step[STEPS+1].group_generate[WIDTH-2:0], CARRY_HERE & carry_in};
    end else begin : gen_carry_single
      assign carry = CARRY_HERE & carry_in;
    end

    assign rows_out[0] = half_sum ^ carry;
  end else begin : gen_rows
    for (genvar row = 0; row < OUTPUTS; row++) begin : gen_output
      if (row < FINAL_ROWS) begin : gen_row
        assign rows_out[row] = gen_level[LEVELS].rows[row];
      end else begin : gen_zero
        assign rows_out[row] = '0;
      end
    end
  end

endmodule
