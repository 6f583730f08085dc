// SRAM clock gates pass only the edges on which their memory acts
//
// The specification (section "Power", Clock gating) gives each of the 14 SRAM clock pins
// a clock gate whose enable is the wrapper's registered read, write or chip enable, with
// scan_en as its test enable, so that outside shift the gated clock passes exactly the
// edges on which the macro acts. No output shows an extra edge: the macro ignores an edge
// whose own enable is low. This watch is bound into every ICGx5 cell, which only the SRAM
// gates use, and into the top level. It judges every rising edge of a gated clock from 64
// clk_fast edges after core_rst_n rises (the core reset has then passed its synchronizer
// and stretch) while core_rst_n stays high and scan_en is low: the enable held by the
// gate's latch while its clock was low must have been high. It counts the gates, and the
// judged and passed edges, and prints them when the first beat is offered on fe_tvalid and
// at the end of the run. It is added to the main bench by an extra bench of the sign-off
// configuration and runs on the RTL only.
`timescale 1ns/1ps

package sram_gate_pkg;
  // High while gated-clock edges are judged
  bit judged = 1'b0;
  // SRAM gates seen, edges judged, and edges judged with the latched enable low
  int gates = 0;
  int edges = 0;
  int unenabled = 0;
endpackage

module sram_gate_window (
  input logic clk_fast,
  input logic core_rst_n,
  input logic scan_en,
  input logic fe_tvalid
);
  int released = 0;
  bit offered = 1'b0;

  always @(posedge clk_fast) begin
    if (core_rst_n !== 1'b1) begin
      released = 0;
    end else if (released < 64) begin
      released++;
    end
    sram_gate_pkg::judged = released >= 64 && core_rst_n === 1'b1 && scan_en === 1'b0;
    if (released >= 64 && fe_tvalid === 1'b1 && !offered) begin
      offered = 1'b1;
      $display("SRAM GATES %0d gates at the first beat, %0d gated edges judged so far",
               sram_gate_pkg::gates, sram_gate_pkg::edges);
      if (sram_gate_pkg::gates != 14) begin
        $error("%0d SRAM clock gates found, 14 expected", sram_gate_pkg::gates);
      end
    end
  end

  final begin
    $display("SRAM GATES %0d gates, %0d gated edges judged, %0d of them without the enable",
             sram_gate_pkg::gates, sram_gate_pkg::edges, sram_gate_pkg::unenabled);
  end
endmodule

module sram_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);
  // The gate's own latch without its test enable: transparent while the clock is low
  logic enable_low = 1'b0;

  initial begin
    sram_gate_pkg::gates++;
  end

  always @(CLK or ENA) begin
    if (CLK === 1'b0) begin
      enable_low = ENA;
    end
  end

  always @(posedge GCLK) begin
    if (sram_gate_pkg::judged) begin
      sram_gate_pkg::edges++;
      if (enable_low !== 1'b1) begin
        sram_gate_pkg::unenabled++;
        $error("SRAM clock edge without its enable at %m, %0t", $realtime);
      end
    end
  end
endmodule

bind ICGx5_ASAP7_75t_SL sram_gate_watch u_sram_gate_watch (
  .CLK  (CLK),
  .ENA  (ENA),
  .GCLK (GCLK)
);
bind marsabit_sync sram_gate_window u_sram_gate_window (
  .clk_fast   (clk_fast),
  .core_rst_n (core_rst_n),
  .scan_en    (scan_en),
  .fe_tvalid  (fe_tvalid)
);
