// Probes into the RTL for the report race and the rate switch states
//
// Both are bound into their RTL module by its name and read its internal
// signals, so they join the bench only as an extra bench. A flattened design
// has no such module, and there they stay unbound. Binding sets probes_bound,
// and the protocol and rate_switch runs then add their checks.
`timescale 1ns/1ps

// Release 2.0 selects the bypass with the CORDIC's half input
`ifndef CORDIC_SELECT
`define CORDIC_SELECT bypass_select
`endif

// Completion does not show at the ports, so we take a report as complete on
// the core_clk edge that writes the report unit's buffer (report_buffer). A
// report written with the port empty before and after that edge must be at the
// port with the written contents one clk_fast edge later.
module report_show_probe (
  input logic        core_clk,
  input logic [63:0] report_buffer
);
  import marsabit_tb_pkg::*;

  logic [63:0] buffer_ahead;
  logic        valid_ahead;

  initial begin
    probes_bound = 1'b1;
  end

  // Values ahead of each core_clk edge
  always @(negedge marsabit_tb.clk_fast) begin
    buffer_ahead = report_buffer;
    valid_ahead = marsabit_tb.bus.rpt_valid;
  end

  always @(posedge core_clk) begin
    realtime edge_time;
    logic [63:0] written;
    edge_time = $realtime;
    #0.02;
    written = report_buffer;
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

// The CORDIC's bypass select must be 0 after every core_clk edge that comes
// from clk_fast and 1 after every edge from clk_slow. An edge is told by the
// gaps to its neighbours, one clk_fast period or two; a rate switch pauses the
// clock for longer, so the first edge of a rate is told by the gap after it.
// Edges in core reset are left out, since the CORDIC then holds nothing.
module select_probe (
  input logic clock,
  input logic reset_n,
  input logic bypass_select,
  input logic start,
  input logic offset_pulse,
  input logic last_valid
);
  import marsabit_tb_pkg::*;

  localparam realtime SETTLE = 0.05;
  localparam realtime TOLERANCE = 0.005;

  realtime edge_time [3];
  logic    select [3];
  bit      in_reset [3];
  int      edges = 0;
  bit      busy = 1'b0;
  logic    start_ahead = 1'b0;
  logic    leaving = 1'b0;
  int      depth = 0;

  function automatic bit near(input realtime gap, input realtime target);
    return gap > target - TOLERANCE && gap < target + TOLERANCE;
  endfunction

  always @(posedge clock) begin
    realtime period;
    realtime gap_before;
    realtime gap_after;
    bit from_fast;
    bit from_slow;

    #(SETTLE);
    period = marsabit_tb.fast_period_ns;
    for (int i = 0; i < 2; i++) begin
      edge_time[i] = edge_time[i + 1];
      select[i] = select[i + 1];
      in_reset[i] = in_reset[i + 1];
    end
    edge_time[2] = $realtime - SETTLE;
    select[2] = bypass_select;
    in_reset[2] = reset_n !== 1'b1;
    edges++;

    // Pause, and where an offset in the CORDIC was across it
    if (edges >= 2 && edge_time[2] - edge_time[1] > 2.0 * period + TOLERANCE) begin
      pause_start.push_back(edge_time[1]);
      pause_end.push_back(edge_time[2]);
      pause_busy.push_back(busy);
      pause_leaving.push_back(leaving);
      pause_depth.push_back(depth);
    end
    if (in_reset[2]) begin
      busy = 1'b0;
    end else begin
      depth++;
      if (start_ahead === 1'b1) begin
        busy = 1'b1;
        depth = 1;
      end
      if (offset_pulse === 1'b1) begin
        busy = 1'b0;
      end
    end
    start_ahead = start;
    leaving = last_valid;

    // The middle edge, now that both its gaps are known
    if (edges >= 3 && select_probe_on && !in_reset[1]) begin
      gap_before = edge_time[1] - edge_time[0];
      gap_after = edge_time[2] - edge_time[1];
      from_fast = near(gap_before, period) || near(gap_after, period);
      from_slow = near(gap_before, 2.0 * period) || near(gap_after, 2.0 * period);
      if (from_fast && !from_slow) begin
        fast_edges_checked++;
        if (select[1] !== 1'b0) begin
          fail($sformatf("CORDIC select %b after the clk_fast edge of core_clk at %0.3f ns",
                         select[1], edge_time[1]));
        end
      end else if (from_slow && !from_fast) begin
        slow_edges_checked++;
        if (select[1] !== 1'b1) begin
          fail($sformatf("CORDIC select %b after the clk_slow edge of core_clk at %0.3f ns",
                         select[1], edge_time[1]));
        end
      end else begin
        fail($sformatf("core_clk edge at %0.3f ns with gaps of %0.3f and %0.3f ns",
                       edge_time[1], gap_before, gap_after));
      end
    end
  end
endmodule

bind report_unit report_show_probe u_report_show_probe (
  .core_clk      (core_clk),
  .report_buffer (report_buffer)
);

bind cordic select_probe u_select_probe (
  .clock         (clock),
  .reset_n       (reset_n),
  .bypass_select (`CORDIC_SELECT),
  .start         (start),
  .offset_pulse  (offset_pulse),
  .last_valid    (gen_stage[11].valid_in)
);
