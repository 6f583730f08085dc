// Core reset capture and stretch
//
// The pin is captured by a port_clk flop. The core reset is released only
// after the pin has been high for 8 clk_fast cycles and the core side has
// counted four core_clk edges with the reset asserted since the pin rose, so a
// short pulse at half rate or during a rate switch still resets the core and
// the port stage together. The count and the pin sample cross between
// port_clk and core_clk as ordinary paths between related clocks.
module reset_control (
  input  logic port_clk,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_reset_n
);

  logic       pin_sample;
  logic [2:0] high_count;
  logic [2:0] core_edge_count;
  logic       core_seen;

  // Port side capture and stretch
  always_ff @(posedge port_clk) begin
    pin_sample <= core_rst_n;
    if (!pin_sample) begin
      high_count <= '0;
    end else if (high_count != 3'd7) begin
      high_count <= high_count + 3'd1;
    end
    core_reset_n <= pin_sample && (core_reset_n || ((high_count == 3'd7) && core_seen));
  end

  // Core edges seen in reset after the pin rises, which also clears an unknown power-up count
  always_ff @(posedge core_clk) begin
    if (core_reset_n || !pin_sample) begin
      core_edge_count <= '0;
    end else if (!core_edge_count[2]) begin
      core_edge_count <= core_edge_count + 3'd1;
    end
  end

  assign core_seen = core_edge_count[2];

endmodule
