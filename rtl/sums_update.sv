// Running-sum update of the autocorrelator, with forwarding around the sums
// memory. The first stage (t4) picks the old sums of the stream, the newest
// update still in flight for it or else the memory word. The second stage (t5)
// is the loop, one add per field, fed back directly when the same stream
// follows in the next cycle.
//
// Memory timing, in cycles from the beat pop t0: the read is presented at t2
// and its data arrive at t4, the change arrives at t5, and the update is
// presented as a write at t6. The wrapper flops both ports, so the macro takes
// the write at the edge that ends t7, and a read presented at t2 sees every
// write presented up to t1. An earlier beat of the same stream d cycles ahead
// is therefore missing from the memory word for d = 1 to 4. We forward for
// d = 1 to 5, which also covers a macro that returns the old word in the cycle
// after the write, and a forward of an update the memory already holds gives
// the same value.
module sums_update (
  input  logic        clock,
  input  logic        reset_n,

  // Stage t4
  input  logic        valid,
  input  logic [5:0]  stream,
  input  logic [61:0] stored,

  // Stage t5
  input  logic [61:0] delta,

  // Stage t6
  output logic        updated_valid,
  output logic [5:0]  updated_stream,
  output logic [61:0] updated
);

  localparam int WRITTEN = 3;

  logic        loop_valid;
  logic [5:0]  loop_stream;
  logic        loop_select;
  logic [61:0] loop_base;
  logic [61:0] operand;
  logic [61:0] result;

  logic [WRITTEN-1:0]       written_valid;
  logic [WRITTEN-1:0][5:0]  written_stream;
  logic [WRITTEN-1:0][61:0] written_sums;

  logic [WRITTEN:0]       match;
  logic [WRITTEN:0][61:0] candidate;
  logic [61:0]            base;

  // Updates in flight, newest first: t6, then those written at t7 to t9. The
  // one a cycle ahead is still in the adder and is fed back in the loop.
  assign match[0] = updated_valid && updated_stream == stream;
  assign candidate[0] = updated;
  for (genvar age = 0; age < WRITTEN; age++) begin : gen_candidate
    assign match[age+1] = written_valid[age] && written_stream[age] == stream;
    assign candidate[age+1] = written_sums[age];
  end

  always_comb begin
    base = stored;
    for (int age = WRITTEN; age >= 0; age--) begin
      if (match[age]) begin
        base = candidate[age];
      end
    end
  end

  // Stage t4: select the old sums
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= valid;
    end
  end

  always_ff @(posedge clock) begin
    loop_stream <= stream;
    loop_select <= loop_valid && loop_stream == stream;
    loop_base <= base;
  end

  // Stage t5: the loop
  logic [1:0][20:0] real_rows;
  logic [1:0][20:0] imag_rows;
  logic [1:0][19:0] power_rows;

  assign operand = loop_select ? updated : loop_base;
  assign real_rows = {delta[20:0], operand[20:0]};
  assign imag_rows = {delta[41:21], operand[41:21]};
  assign power_rows = {delta[61:42], operand[61:42]};

  carry_save_tree #(
    .WIDTH   (21),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_real (
    .rows_in  (real_rows),
    .carry_in (1'b0),
    .rows_out (result[20:0])
  );

  carry_save_tree #(
    .WIDTH   (21),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_imag (
    .rows_in  (imag_rows),
    .carry_in (1'b0),
    .rows_out (result[41:21])
  );

  carry_save_tree #(
    .WIDTH   (20),
    .INPUTS  (2),
    .OUTPUTS (1)
  ) u_power (
    .rows_in  (power_rows),
    .carry_in (1'b0),
    .rows_out (result[61:42])
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      updated_valid <= 1'b0;
      written_valid <= '0;
    end else begin
      updated_valid <= loop_valid;
      written_valid <= {written_valid[WRITTEN-2:0], updated_valid};
    end
  end

  always_ff @(posedge clock) begin
    updated_stream <= loop_stream;
    updated <= result;
    written_stream <= {written_stream[WRITTEN-2:0], updated_stream};
    written_sums <= {written_sums[WRITTEN-2:0], updated};
  end

endmodule
