// Probes into the RTL for the report_race run
//
// They reach into the design by hierarchical name from the testbench top, so
// scripts/bench.sh builds them into its RTL runs and a netlist has none. The
// runs that need them fail when they are not bound in.
`timescale 1ns/1ps

// Completion does not show at the ports, so we take a report as complete on
// the core_clk edge that writes the report unit's buffer (u_report.report_buffer).
// A report written with the port empty before and after that edge must be at the
// port with the written contents one clk_fast edge later.
module report_show_probe;
  import marsabit_tb_pkg::*;

  logic [63:0] buffer_ahead;
  logic        valid_ahead;

  initial begin
    probes_bound = 1'b1;
  end

  // Values ahead of each core_clk edge
  always @(negedge marsabit_tb.clk_fast) begin
    buffer_ahead = marsabit_tb.dut.u_report.report_buffer;
    valid_ahead = marsabit_tb.bus.rpt_valid;
  end

  always @(posedge marsabit_tb.dut.u_report.core_clk) begin
    realtime edge_time;
    logic [63:0] written;
    edge_time = $realtime;
    #0.02;
    written = marsabit_tb.dut.u_report.report_buffer;
    if (report_probe_on && written !== buffer_ahead && valid_ahead === 1'b0
        && marsabit_tb.bus.rpt_valid === 1'b0) begin
      fork
        check_shown(edge_time, written);
      join_none
    end
  end

  task automatic check_shown(input realtime edge_time, input logic [63:0] written);
    @(posedge marsabit_tb.clk_fast);
    #0.02;
    shown_checked++;
    if (marsabit_tb.bus.rpt_valid !== 1'b1 || marsabit_tb.bus.rpt_data !== written) begin
      fail($sformatf("report 0x%016h complete at %0.3f ns, one clk_fast edge later rpt_valid %b rpt_data 0x%016h",
                     written, edge_time, marsabit_tb.bus.rpt_valid, marsabit_tb.bus.rpt_data));
    end
  endtask
endmodule

bind marsabit_tb report_show_probe u_report_show_probe ();
