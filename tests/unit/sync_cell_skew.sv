// Flop synchronizer whose first stage may resolve late, for the crossing benches
//
// In the pointer synchronizers, an input that changed less than WINDOW ps before
// the sampling edge is taken at random either now or one edge later, as a
// metastable first flop would take it. Bits of one pointer that change on the
// same source edge can therefore arrive one edge apart. The single-bit
// synchronizers stay exact, so that the bench's reference can follow them.
module sync_cell #(
  parameter int STAGES = 2,
  parameter bit FALLING = 0
) (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  localparam realtime WINDOW = 250.0;

  logic [STAGES-1:0] stage;
  realtime changed_at = 0.0;
  bit skewed = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 12 <= path.len(); index++) begin
      if (path.substr(index, index + 11) == "pointer_sync") begin
        skewed = 1'b1;
      end
    end
  end

  // Both edges, since a plain @(data_in) never wakes in this simulator
  always @(posedge data_in or negedge data_in) begin
    changed_at = $realtime;
  end

  function automatic logic sample(input logic current);
    if (skewed && data_in !== current && ($realtime - changed_at) < WINDOW && $urandom_range(1) == 0) begin
      return current;
    end
    return data_in;
  endfunction

  if (FALLING) begin : g_falling
    always @(negedge clock) begin
      stage <= {stage[STAGES-2:0], sample(stage[0])};
    end
  end else begin : g_rising
    always @(posedge clock) begin
      stage <= {stage[STAGES-2:0], sample(stage[0])};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
