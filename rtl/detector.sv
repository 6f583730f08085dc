// Burst detector and offset estimator. Each beat from the autocorrelator goes
// two ways: into the metric, whose held flags make the run counts and the
// occupied set of every frame close, and through a bypass queue into the burst
// controller, which keeps the estimate, the capture commands and the burst
// states. The estimate feeds the CORDIC, which gives the offset word.
//
// The queue stays empty unless a close meets another that still waits for its
// occupied set, which only frames of a few beats bring. The estimate of the
// last beat is then added in the cycle the beat arrives, as the offset latency
// needs.
module detector
  import marsabit_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  config_t      cfg,
  input  logic         fast_enable_n,

  input  logic         acc_valid,
  input  logic [5:0]   acc_stream,
  input  logic [20:0]  acc_sr,
  input  logic [20:0]  acc_si,
  input  logic [19:0]  acc_p,
  input  logic [31:0]  acc_pair,
  input  logic         acc_first,
  input  logic         acc_last,

  input  logic         correlation_done,

  output logic         capture_valid,
  output logic [5:0]   capture_stream,
  output logic [31:0]  capture_pair,
  output logic [4:0]   capture_index,

  output logic [23:0]  offset_word,
  output logic         offset_pulse,
  output logic [15:0]  magnitude,

  output logic         correlation_start,
  output logic [15:0]  burst_mask,
  output logic         burst_half,
  output logic         burst_error,
  output logic [7:0]   burst_number,

  output logic         proto_pulse,
  output logic         burst_pulse,
  output burst_state_t state
);

  // Frame tracking
  logic frame_open;
  logic close_before;
  logic close_after;

  assign close_before = acc_valid && acc_first && frame_open;
  assign close_after = acc_valid && acc_last;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      frame_open <= 1'b0;
    end else if (acc_valid) begin
      frame_open <= !acc_last;
    end
  end

  // Metric and occupancy
  typedef struct packed {
    logic [5:0] stream;
    logic       close_before;
    logic       close_after;
  } close_tag_t;

  close_tag_t  metric_tag;
  close_tag_t  held_tag;
  logic        held_valid;
  logic        held;
  logic        occupied_valid;
  logic [15:0] occupied;

  assign metric_tag.stream = acc_stream;
  assign metric_tag.close_before = close_before;
  assign metric_tag.close_after = close_after;

  metric #(
    .TAG_WIDTH ($bits(close_tag_t))
  ) u_metric (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .valid       (acc_valid),
    .sum_real    (acc_sr),
    .sum_imag    (acc_si),
    .power       (acc_p),
    .threshold   (cfg.threshold),
    .power_floor (cfg.power_floor),
    .tag         (metric_tag),
    .held_valid  (held_valid),
    .held        (held),
    .held_tag    (held_tag)
  );

  occupancy u_occupancy (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .half           (cfg.half),
    .hold_frames    (cfg.hold_frames),
    .min_chains     (cfg.min_chains),
    .puncture       (cfg.puncture),
    .valid          (held_valid),
    .held           (held),
    .stream         (held_tag.stream),
    .close_before   (held_tag.close_before),
    .close_after    (held_tag.close_after),
    .occupied_valid (occupied_valid),
    .occupied       (occupied)
  );

  // Queue in front of the burst controller
  typedef struct packed {
    logic [5:0]  stream;
    logic [20:0] sr;
    logic [20:0] si;
    logic [19:0] p;
    logic [31:0] pair;
    logic        close_before;
    logic        close_after;
  } queued_beat_t;

  queued_beat_t arriving;
  queued_beat_t waiting;
  logic         waiting_valid;
  logic         waiting_take;

  assign arriving.stream = acc_stream;
  assign arriving.sr = acc_sr;
  assign arriving.si = acc_si;
  assign arriving.p = acc_p;
  assign arriving.pair = acc_pair;
  assign arriving.close_before = close_before;
  assign arriving.close_after = close_after;

  // A close waits at most six cycles, so at most six beats queue up
  beat_queue #(
    .WIDTH ($bits(queued_beat_t)),
    .DEPTH (8)
  ) u_queue (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (acc_valid),
    .in_data   (arriving),
    .out_valid (waiting_valid),
    .out_data  (waiting),
    .out_take  (waiting_take)
  );

  // Burst controller
  logic        estimate_start;
  logic [31:0] estimate_real;
  logic [31:0] estimate_imag;

  burst_control u_control (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .cfg               (cfg),
    .beat_valid        (waiting_valid),
    .beat_stream       (waiting.stream),
    .beat_sr           (waiting.sr),
    .beat_si           (waiting.si),
    .beat_p            (waiting.p),
    .beat_pair         (waiting.pair),
    .beat_close_before (waiting.close_before),
    .beat_close_after  (waiting.close_after),
    .beat_take         (waiting_take),
    .occupied_valid    (occupied_valid),
    .occupied          (occupied),
    .correlation_done  (correlation_done),
    .capture_valid     (capture_valid),
    .capture_stream    (capture_stream),
    .capture_pair      (capture_pair),
    .capture_index     (capture_index),
    .correlation_start (correlation_start),
    .estimate_start    (estimate_start),
    .estimate_real     (estimate_real),
    .estimate_imag     (estimate_imag),
    .burst_mask        (burst_mask),
    .burst_half        (burst_half),
    .burst_error       (burst_error),
    .burst_number      (burst_number),
    .proto_pulse       (proto_pulse),
    .burst_pulse       (burst_pulse),
    .state             (state)
  );

  // Offset
  cordic u_cordic (
    .clock         (core_clk),
    .reset_n       (core_reset_n),
    .fast_enable_n (fast_enable_n),
    .start         (estimate_start),
    .estimate_real (estimate_real),
    .estimate_imag (estimate_imag),
    .offset_word   (offset_word),
    .magnitude     (magnitude),
    .offset_pulse  (offset_pulse)
  );

endmodule
