// CORDIC fed from a vector file, one start per line after the given gap
module cordic_bench;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic        reset_n;
  logic        half;
  logic        start;
  logic [31:0] estimate_real;
  logic [31:0] estimate_imag;
  logic [23:0] offset_word;
  logic [15:0] magnitude;
  logic        offset_pulse;

  cordic u_cordic (
    .clock         (clk),
    .reset_n       (reset_n),
    .fast_enable_n (half),
    .start         (start),
    .estimate_real (estimate_real),
    .estimate_imag (estimate_imag),
    .offset_word   (offset_word),
    .magnitude     (magnitude),
    .offset_pulse  (offset_pulse)
  );

  int          cycle;
  int          out_file;
  int          start_cycle [$];

  initial begin
    int          vector_file;
    int          gap;
    int          mode;
    logic [31:0] real_part;
    logic [31:0] imag_part;
    if (!$value$plusargs("half=%d", mode)) begin
      mode = 0;
    end
    half = mode[0];
    reset_n = 1'b0;
    start = 1'b0;
    cycle = 0;
    vector_file = $fopen("vectors.txt", "r");
    out_file = $fopen("results.txt", "w");
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    while ($fscanf(vector_file, "%h %h %d\n", real_part, imag_part, gap) == 3) begin
      estimate_real = real_part;
      estimate_imag = imag_part;
      start = 1'b1;
      start_cycle.push_back(cycle);
      @(negedge clk);
      start = 1'b0;
      repeat (gap) @(negedge clk);
    end
    repeat (20) @(negedge clk);
    $fclose(vector_file);
    $fclose(out_file);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (offset_pulse) begin
      $fdisplay(out_file, "%h %0d %0d", offset_word, magnitude, cycle - start_cycle.pop_front());
    end
  end

endmodule
