// Shifted sample window of one stream of a correlator pass
//
// The window holds samples m to m + 19 of its stream in pass cycle m and moves
// by one sample a cycle. Every fourth cycle the next capture word enters the
// top four places. At the end of the pass the window is reloaded with the
// first four words of the next pass's stream, read while this pass ran, and
// with its fifth word, which arrives through the shift word after the last
// word of this pass has gone in.
module sample_window (
  input  logic              clock,
  input  logic              reload,
  input  logic              tail_load,

  input  logic [3:0][63:0]  read_data,
  input  logic [1:0]        read_chain,
  input  logic              shift_arrive,
  input  logic              preload_arrive,
  input  logic [1:0]        preload_word,

  output logic [15:0][15:0] window
);

  logic [63:0] read_word;

  assign read_word = read_data[read_chain];

  // Capture words from the memories
  logic [63:0]      shift_word;
  logic [3:0][63:0] preload;

  always_ff @(posedge clock) begin
    if (shift_arrive) begin
      shift_word <= read_word;
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_preload
    always_ff @(posedge clock) begin
      if (preload_arrive && preload_word == word) begin
        preload[word] <= read_word;
      end
    end
  end

  // Window shift; when idle it settles to copies of its top sample
  logic [19:0][15:0] samples;

  always_ff @(posedge clock) begin
    if (reload) begin
      samples[15:0] <= preload;
      samples[19:16] <= shift_word;
    end else if (tail_load) begin
      samples[15:0] <= samples[16:1];
      samples[19:16] <= shift_word;
    end else begin
      samples[18:0] <= samples[19:1];
    end
  end

  assign window = samples[15:0];

endmodule
