// Design ports as seen by the testbench classes
`timescale 1ns/1ps

interface marsabit_bench_if (
  input logic clk_fast,
  input logic clk_slow,
  input logic clk_fe,
  input logic pclk
);

  // Inputs as the bench classes set them
  logic        core_rst_n;
  logic        fe_rst_n;
  logic        apb_presetn;
  logic        fe_tvalid;
  logic [63:0] fe_tdata;
  logic [7:0]  fe_tuser;
  logic        rpt_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  // Outputs
  logic        fe_tready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        ofs_valid;
  logic [23:0] ofs_word;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Inputs as applied to the design. Verilator does not wake the design's
  // combinational logic on a write through a virtual interface, so the
  // classes raise inputs_changed and this process makes the writes.
  logic        dut_core_rst_n;
  logic        dut_fe_rst_n;
  logic        dut_apb_presetn;
  logic        dut_fe_tvalid;
  logic [63:0] dut_fe_tdata;
  logic [7:0]  dut_fe_tuser;
  logic        dut_rpt_ready;
  logic        dut_apb_psel;
  logic        dut_apb_penable;
  logic        dut_apb_pwrite;
  logic [11:0] dut_apb_paddr;
  logic [31:0] dut_apb_pwdata;
  event        inputs_changed;

  always @(inputs_changed) begin
    dut_core_rst_n = core_rst_n;
    dut_fe_rst_n = fe_rst_n;
    dut_apb_presetn = apb_presetn;
    dut_fe_tvalid = fe_tvalid;
    dut_fe_tdata = fe_tdata;
    dut_fe_tuser = fe_tuser;
    dut_rpt_ready = rpt_ready;
    dut_apb_psel = apb_psel;
    dut_apb_penable = apb_penable;
    dut_apb_pwrite = apb_pwrite;
    dut_apb_paddr = apb_paddr;
    dut_apb_pwdata = apb_pwdata;
  end

endinterface
