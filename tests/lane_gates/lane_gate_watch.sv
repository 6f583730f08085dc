// Lane clock gates closed outside a correlation
//
// The specification (section "Cross-correlation and fine timing") opens the lane clock
// gates only during a correlation. This watch is bound into every integrated clock gate
// cell and into the top level, so that it finds the lanes' gates by their instance names
// in the RTL and in a flattened netlist alike, with no hierarchical path of its own. It
// judges one window in each run: from 64 clk_fast edges after core_rst_n rises (the core
// reset has then passed its synchronizer and stretch) to the first beat offered on
// fe_tvalid, and prints its length when it closes. No correlation can run there, so a
// rising edge on a lane's gated clock is an error. It is added to the main bench by an extra bench of the sign-off
// configuration and runs on the RTL only.
`timescale 1ns/1ps

package lane_gate_pkg;
  // High inside the judged window
  bit quiet = 1'b0;
  // Lane gates seen, and gated-clock edges inside the window
  int lanes = 0;
  int quiet_edges = 0;
endpackage

module lane_gate_window (
  input logic clk_fast,
  input logic core_rst_n,
  input logic fe_tvalid
);
  int released = 0;
  int length = 0;
  bit offered = 1'b0;

  always @(posedge clk_fast) begin
    if (core_rst_n !== 1'b1) begin
      released = 0;
    end else if (released < 64) begin
      released++;
    end
    if (released >= 64 && fe_tvalid === 1'b1 && !offered) begin
      offered = 1'b1;
      $display("LANE GATES %0d lane gates, window of %0d clk_fast cycles, %0d gated edges in it",
               lane_gate_pkg::lanes, length, lane_gate_pkg::quiet_edges);
      if (lane_gate_pkg::lanes == 0) begin
        $error("no lane clock gate was found");
      end
    end
    lane_gate_pkg::quiet = released >= 64 && !offered;
    if (lane_gate_pkg::quiet) begin
      length++;
    end
  end
endmodule

module lane_gate_watch (
  input logic GCLK
);
  bit lane = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        lane = 1'b1;
      end
    end
    if (lane) begin
      lane_gate_pkg::lanes++;
    end
  end

  always @(posedge GCLK) begin
    if (lane) begin
      if (lane_gate_pkg::quiet) begin
        lane_gate_pkg::quiet_edges++;
        $error("lane clock edge outside a correlation at %m, %0t", $realtime);
      end
    end
  end
endmodule

bind ICGx1_ASAP7_75t_SL lane_gate_watch u_lane_gate_watch (.GCLK (GCLK));
bind marsabit_sync lane_gate_window u_lane_gate_window (
  .clk_fast   (clk_fast),
  .core_rst_n (core_rst_n),
  .fe_tvalid  (fe_tvalid)
);
