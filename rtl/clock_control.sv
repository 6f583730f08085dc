// Clock roots: core clock mux, port clock stage and the scan test muxes
module clock_control (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic scan_clk,
  input  logic clk_fe,
  input  logic pclk,
  input  logic scan_mode,
  input  logic half_select,
  output logic core_clk,
  output logic fast_enable_n,
  output logic port_clk,
  output logic fe_clk,
  output logic apb_clk
);

  core_clock_mux u_core_mux (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .half_select   (half_select),
    .core_clk      (core_clk),
    .fast_enable_n (fast_enable_n)
  );

  port_clock_stage u_port_mux (
    .clk_fast  (clk_fast),
    .clk_slow  (clk_slow),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .port_clk  (port_clk)
  );

  clock_test_mux u_fe_mux (
    .clock     (clk_fe),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clock_out (fe_clk)
  );

  clock_test_mux u_apb_mux (
    .clock     (pclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clock_out (apb_clk)
  );

endmodule
