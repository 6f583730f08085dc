// Single-port 256x64 RAM with its input flops
module sram_1p_256x64 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_enable_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;

  // Input flops next to the macro, kept so that synthesis does not share them
  // between wrappers that get the same address or data
  (* keep *)
  always_ff @(posedge clock) begin
    enable_q <= enable;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  // Macro clock, passed on the edges on which the macro is enabled
  logic macro_clock;

  sram_clock_gate u_gate (
    .clock       (clock),
    .enable      (enable_q),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
