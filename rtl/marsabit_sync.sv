// Marsabit-SYNC top level
module marsabit_sync
  import marsabit_pkg::*;
#(
  parameter int LANES = 12
) (
  input  logic        clk_fast,
  input  logic        clk_slow,
  input  logic        clk_fe,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic        fe_tvalid,
  output logic        fe_tready,
  input  logic [63:0] fe_tdata,
  input  logic [7:0]  fe_tuser,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        ofs_valid,
  output logic [23:0] ofs_word,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        apb_presetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic core_clk;
  logic fast_enable_n;
  logic port_clk;
  logic fe_clk;
  logic apb_clk;
  logic core_reset_n;
  logic half_select;

  // Configuration
  config_t cfg;
  logic    cfg_loaded;

  // Ingress beats
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [5:0]  beat_stream;
  logic        beat_first;
  logic        beat_last;
  logic        beat_drop;
  logic        beat_pop;

  // Autocorrelator results
  logic        sweep_done;
  logic        drop_pulse;
  logic        beat_pulse;
  logic        acc_valid;
  logic [5:0]  acc_stream;
  logic [20:0] acc_sr;
  logic [20:0] acc_si;
  logic [19:0] acc_p;
  logic [31:0] acc_pair;
  logic        acc_first;
  logic        acc_last;

  // Detector results
  logic         capture_valid;
  logic [5:0]   capture_stream;
  logic [31:0]  capture_pair;
  logic [4:0]   capture_index;
  logic [23:0]  offset_word;
  logic         offset_pulse;
  logic [15:0]  magnitude;
  logic         correlation_start;
  logic [15:0]  burst_mask;
  logic         burst_half;
  logic         burst_error;
  logic [7:0]   burst_number;
  logic         proto_pulse;
  logic         burst_pulse;
  burst_state_t state;

  // Capture read port
  logic [3:0]        read_enable;
  logic [3:0][7:0]   read_address;
  logic [3:0][63:0]  read_data;

  // Correlation results and report
  logic        xcorr_done;
  logic [3:0]  fine_timing;
  logic [15:0] peak_energy;
  logic        correlation_done;
  logic        rdrop_pulse;

  clock_control u_clocks (
    .clk_fast      (clk_fast),
    .clk_slow      (clk_slow),
    .scan_clk      (scan_clk),
    .clk_fe        (clk_fe),
    .pclk          (pclk),
    .scan_mode     (scan_mode),
    .half_select   (half_select),
    .core_clk      (core_clk),
    .fast_enable_n (fast_enable_n),
    .port_clk      (port_clk),
    .fe_clk        (fe_clk),
    .apb_clk       (apb_clk)
  );

  reset_control u_resets (
    .port_clk     (port_clk),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset_n (core_reset_n)
  );

  ingress_fifo u_ingress (
    .fe_clk       (fe_clk),
    .fe_rst_n     (fe_rst_n),
    .fe_tvalid    (fe_tvalid),
    .fe_tready    (fe_tready),
    .fe_tdata     (fe_tdata),
    .fe_tuser     (fe_tuser),
    .half_select  (half_select),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_stream  (beat_stream),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_drop    (beat_drop),
    .beat_pop     (beat_pop)
  );

  autocorrelator u_autocorr (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .cfg_loaded   (cfg_loaded),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_stream  (beat_stream),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_drop    (beat_drop),
    .beat_pop     (beat_pop),
    .sweep_done   (sweep_done),
    .drop_pulse   (drop_pulse),
    .beat_pulse   (beat_pulse),
    .acc_valid    (acc_valid),
    .acc_stream   (acc_stream),
    .acc_sr       (acc_sr),
    .acc_si       (acc_si),
    .acc_p        (acc_p),
    .acc_pair     (acc_pair),
    .acc_first    (acc_first),
    .acc_last     (acc_last)
  );

  detector u_detect (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .cfg               (cfg),
    .fast_enable_n     (fast_enable_n),
    .acc_valid         (acc_valid),
    .acc_stream        (acc_stream),
    .acc_sr            (acc_sr),
    .acc_si            (acc_si),
    .acc_p             (acc_p),
    .acc_pair          (acc_pair),
    .acc_first         (acc_first),
    .acc_last          (acc_last),
    .correlation_done  (correlation_done),
    .capture_valid     (capture_valid),
    .capture_stream    (capture_stream),
    .capture_pair      (capture_pair),
    .capture_index     (capture_index),
    .offset_word       (offset_word),
    .offset_pulse      (offset_pulse),
    .magnitude         (magnitude),
    .correlation_start (correlation_start),
    .burst_mask        (burst_mask),
    .burst_half        (burst_half),
    .burst_error       (burst_error),
    .burst_number      (burst_number),
    .proto_pulse       (proto_pulse),
    .burst_pulse       (burst_pulse),
    .state             (state)
  );

  ltf_capture u_capture (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .capture_valid  (capture_valid),
    .capture_stream (capture_stream),
    .capture_pair   (capture_pair),
    .capture_index  (capture_index),
    .offset_word    (offset_word),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  cross_correlator #(
    .LANES (LANES)
  ) u_xcorr (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .correlation_start (correlation_start),
    .burst_mask        (burst_mask),
    .burst_half        (burst_half),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .xcorr_done        (xcorr_done),
    .fine_timing       (fine_timing),
    .peak_energy       (peak_energy)
  );

  report_unit u_report (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .port_clk         (port_clk),
    .offset_pulse     (offset_pulse),
    .offset_word      (offset_word),
    .magnitude        (magnitude),
    .burst_mask       (burst_mask),
    .burst_half       (burst_half),
    .burst_error      (burst_error),
    .burst_number     (burst_number),
    .xcorr_done       (xcorr_done),
    .fine_timing      (fine_timing),
    .peak_energy      (peak_energy),
    .correlation_done (correlation_done),
    .rdrop_pulse      (rdrop_pulse),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .ofs_valid        (ofs_valid),
    .ofs_word         (ofs_word)
  );

  register_file u_regs (
    .apb_clk      (apb_clk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .half_select  (half_select),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .cfg          (cfg),
    .cfg_loaded   (cfg_loaded),
    .drop_pulse   (drop_pulse),
    .beat_pulse   (beat_pulse),
    .burst_pulse  (burst_pulse),
    .proto_pulse  (proto_pulse),
    .rdrop_pulse  (rdrop_pulse),
    .offset_pulse (offset_pulse),
    .offset_word  (offset_word),
    .state        (state),
    .sweep_done   (sweep_done)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
