// Flop synchronizer
module sync_cell #(
  parameter int STAGES = 2,
  parameter bit FALLING = 0
) (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  if (FALLING) begin : g_falling
    always_ff @(negedge clock) begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end else begin : g_rising
    always_ff @(posedge clock) begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
