// Register map, reset values and case format for the testbench
`timescale 1ns/1ps

package marsabit_tb_pkg;

  // Register addresses
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_QUANT     = 12'h008;
  localparam logic [11:0] ADDR_THRESH    = 12'h00C;
  localparam logic [11:0] ADDR_PFLOOR    = 12'h010;
  localparam logic [11:0] ADDR_OCCUPY    = 12'h014;
  localparam logic [11:0] ADDR_PUNCTURE  = 12'h018;
  localparam logic [11:0] ADDR_WINDOW    = 12'h01C;
  localparam logic [11:0] ADDR_QUIET     = 12'h020;
  localparam logic [11:0] ADDR_REARM     = 12'h024;
  localparam logic [11:0] ADDR_STATUS    = 12'h040;
  localparam logic [11:0] ADDR_DROPS     = 12'h044;
  localparam logic [11:0] ADDR_BURSTS    = 12'h048;
  localparam logic [11:0] ADDR_RPT_DROPS = 12'h04C;
  localparam logic [11:0] ADDR_OFFSET    = 12'h050;
  localparam logic [11:0] ADDR_BEATS     = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h4D53_0001;

  // Configuration registers: address, reset value, writable bits
  localparam int CONFIG_COUNT = 9;
  localparam logic [11:0] CONFIG_ADDR [CONFIG_COUNT] = '{
    ADDR_CTRL, ADDR_QUANT, ADDR_THRESH, ADDR_PFLOOR, ADDR_OCCUPY,
    ADDR_PUNCTURE, ADDR_WINDOW, ADDR_QUIET, ADDR_REARM
  };
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0000_0001, 32'h0000_0008, 32'h0000_0080, 32'h0000_0100, 32'h0002_0402,
    32'h0000_0000, 32'h0000_4308, 32'h0000_1000, 32'hFFFF_0014
  };
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0000_0003, 32'h0000_000F, 32'h0000_00FF, 32'h000F_FFFF, 32'h000F_0F07,
    32'h0000_FFFF, 32'h0000_FF1F, 32'h03FF_FFFF, 32'hFFFF_00FF
  };

  // STATUS fields
  localparam int STATUS_PROTO = 0;
  localparam int STATUS_RDROP = 1;
  localparam int STATUS_READY = 8;
  localparam int STATUS_HALF  = 9;
  localparam logic [31:0] STATUS_MASK = 32'h0000_7303;

  localparam logic [2:0] STATE_ARMED     = 3'd0;
  localparam logic [2:0] STATE_GROW      = 3'd1;
  localparam logic [2:0] STATE_GUARD     = 3'd2;
  localparam logic [2:0] STATE_ESTIMATE  = 3'd3;
  localparam logic [2:0] STATE_DELAY     = 3'd4;
  localparam logic [2:0] STATE_CAPTURE   = 3'd5;
  localparam logic [2:0] STATE_CORRELATE = 3'd6;
  localparam logic [2:0] STATE_QUIET     = 3'd7;

  // Case files
  localparam int STIM_WORDS   = 131072;
  localparam int EXPECT_WORDS = 1024;
  localparam int MAX_BEATS    = 131072;

  localparam logic [7:0] OP_END   = 8'h00;
  localparam logic [7:0] OP_BEAT  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_WAIT  = 8'h03;

  localparam logic [7:0] KIND_END      = 8'h00;
  localparam logic [7:0] KIND_OFFSET   = 8'h01;
  localparam logic [7:0] KIND_REPORT   = 8'h02;
  localparam logic [7:0] KIND_COUNTERS = 8'h03;

  // Timing contract
  localparam real FE_PERIOD_NS          = 1.5625;
  localparam real PAIRS_PER_US_TARGET   = 639.0;
  localparam real OFFSET_CYCLES_TARGET  = 27.0;
  localparam real REPORT_NS_TARGET      = 4000.0;

  // Offset path worst case by rate, in core cycles
  localparam real OFFSET_BUDGET_FULL = 26.0;
  localparam real OFFSET_BUDGET_HALF = 25.0;

  // Ready patterns at the report port
  typedef enum logic [1:0] {
    READY_HIGH   = 2'd0,
    READY_LOW    = 2'd1,
    READY_RANDOM = 2'd2,
    READY_SINGLE = 2'd3
  } ready_mode_t;

  // A stream is active when its subchannel is in use at the rate
  function automatic bit stream_active(input logic [7:0] stream, input bit half);
    return stream < 8'd64 && !(half && stream[3]);
  endfunction

  function automatic logic [63:0] active_set(input bit half);
    return half ? 64'h00FF_00FF_00FF_00FF : '1;
  endfunction

  // Names for messages
  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string rate_name(input bit half);
    if (half) begin
      return "half";
    end
    return "full";
  endfunction

  // RTL probes, bound in by an extra bench on the RTL only
  bit probes_bound = 1'b0;
  bit report_probe_on = 1'b0;
  bit select_probe_on = 1'b0;
  int shown_checked = 0;
  int fast_edges_checked = 0;
  int slow_edges_checked = 0;

  // Pauses of the CORDIC's clock: last edge before, first edge after, whether
  // an offset was in the CORDIC across the pause, whether it was then at the
  // input of the last stage, and the edges since it entered
  realtime pause_start [$];
  realtime pause_end [$];
  bit pause_busy [$];
  bit pause_leaving [$];
  int pause_depth [$];

  // Run error count, the first errors printed
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %s (at %0.1f ns)", text, $realtime);
    end
  endfunction

  function automatic void group(input string name, input int errors_before);
    if (errors == errors_before) begin
      $display("CHECK %s ok", name);
    end else begin
      $display("CHECK %s FAILED (%0d)", name, errors - errors_before);
    end
  endfunction

endpackage
