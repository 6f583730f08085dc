// Report assembly, report buffer and the clk_fast port stage
//
// A report is assembled one cycle after the correlation ends and written into
// one core-side buffer, from which the port stage moves it to the port. The core
// cannot see rpt_ready, so a report that finds both the buffer and the port taken
// is staged for one core_clk cycle and then enters the buffer if the port stage
// has freed a place by that edge, or is dropped. Reports and offset words cross
// to the port stage by two-phase handshakes, the core flipping a request bit and
// the port stage its acknowledge bit once it has copied the value, which are
// single-cycle paths because both sides come from one PLL.
module report_unit (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        port_clk,
  input  logic        offset_pulse,
  input  logic [23:0] offset_word,
  input  logic [15:0] magnitude,
  input  logic [15:0] burst_mask,
  input  logic        burst_half,
  input  logic        burst_error,
  input  logic [7:0]  burst_number,
  input  logic        xcorr_done,
  input  logic [3:0]  fine_timing,
  input  logic [15:0] peak_energy,
  output logic        correlation_done,
  output logic        rdrop_pulse,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        ofs_valid,
  output logic [23:0] ofs_word
);

  logic [63:0] report;
  logic [63:0] report_buffer;
  logic        report_request;
  logic        report_acknowledge;
  logic        buffer_waiting;
  logic        report_blocked;
  logic        report_staged;
  logic        report_write;
  logic        offset_request;
  logic        offset_acknowledge;

  // Report fields
  assign report = {
    burst_number,
    magnitude,
    peak_energy,
    2'b00,
    burst_error,
    burst_half,
    burst_mask,
    fine_timing
  };

  // The buffer counts as free on the edge on which the port stage moves its
  // report to an empty port.
  assign buffer_waiting = (report_request != report_acknowledge);
  assign report_blocked = buffer_waiting && rpt_valid;
  assign report_write = (correlation_done || report_staged) && !report_blocked;

  // Core side, sampled the cycle after xcorr_done so held results are settled
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      correlation_done <= 1'b0;
      report_staged <= 1'b0;
      rdrop_pulse <= 1'b0;
      report_request <= 1'b0;
      offset_request <= 1'b0;
    end else begin
      correlation_done <= xcorr_done;
      report_staged <= correlation_done && report_blocked;
      rdrop_pulse <= report_staged && report_blocked;
      if (report_write) begin
        report_request <= !report_request;
      end
      if (offset_pulse) begin
        offset_request <= !offset_request;
      end
    end
  end

  // A staged report has no copy of its own. Its fields are written only at a
  // declaration, at the end of an estimate and at the peak search's hit, and
  // the burst stays in CORRELATE from the hit up to the completion edge, so on
  // the staged write the fields still hold the completed report.
  always_ff @(posedge core_clk) begin
    if (report_write) begin
      report_buffer <= report;
    end
  end

  // Staged report unchanged since completion, no completion while staged
  logic [63:0] report_completed;

  always_ff @(posedge core_clk) begin
    report_completed <= report;
    if (core_reset_n && report_staged) begin
      assert (report == report_completed);
      assert (!correlation_done);
    end
  end

  // Port stage, clk_fast
  always_ff @(posedge port_clk) begin
    if (!core_reset_n) begin
      rpt_valid <= 1'b0;
      report_acknowledge <= 1'b0;
    end else if (rpt_valid) begin
      if (rpt_ready) begin
        rpt_valid <= 1'b0;
      end
    end else if (buffer_waiting) begin
      rpt_valid <= 1'b1;
      report_acknowledge <= report_request;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!rpt_valid && buffer_waiting) begin
      rpt_data <= report_buffer;
    end
  end

  always_ff @(posedge port_clk) begin
    if (!core_reset_n) begin
      ofs_valid <= 1'b0;
      ofs_word <= '0;
      offset_acknowledge <= 1'b0;
    end else begin
      ofs_valid <= (offset_request != offset_acknowledge);
      if (offset_request != offset_acknowledge) begin
        ofs_word <= offset_word;
        offset_acknowledge <= offset_request;
      end
    end
  end

endmodule
