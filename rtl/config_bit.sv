// Configuration bit with a fixed instance name
module config_bit #(
  parameter bit RESET = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic load,
  input  logic data_in,
  output logic data_out
);

  logic held;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held <= RESET;
    end else if (load) begin
      held <= data_in;
    end
  end

  assign data_out = held;

endmodule
