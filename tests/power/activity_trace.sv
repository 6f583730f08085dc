// Starts a trace of the DUT for the power estimate, bound into the locked bench
`timescale 1ns/1ps

module activity_trace;
  string path;

  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, marsabit_tb.dut);
    end
  end
endmodule

bind marsabit_tb activity_trace u_activity_trace ();

// $dumpvars takes no scope in this simulator, so the bench's own signals are left out here
`verilator_config
tracing_off -scope "*"
tracing_on -scope "marsabit_tb.dut"
