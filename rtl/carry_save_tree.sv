// Carry-save reduction of rows by levels of 3:2 compressors, down to OUTPUTS
// rows but never below two
module carry_save_tree #(
  parameter int WIDTH = 16,
  parameter int INPUTS = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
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
        assign first = gen_level[level-1].rows[3*group];
        assign second = gen_level[level-1].rows[3*group+1];
        assign third = gen_level[level-1].rows[3*group+2];
        assign majority = (WIDTH-1)'((first & second) | (first & third) | (second & third));
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = {majority, 1'b0};
      end

      // Rows left over pass to the next level
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : gen_rest
        assign rows[2*GROUPS+rest] = gen_level[level-1].rows[3*GROUPS+rest];
      end
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : gen_output
    if (row < FINAL_ROWS) begin : gen_row
      assign rows_out[row] = gen_level[LEVELS].rows[row];
    end else begin : gen_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
