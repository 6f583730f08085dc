// Held flags of the open frame, run counts and the set of qualifying
// subchannels. Every frame close updates the run counts and gives one
// occupied set, in close order, a cycle later.
module occupancy
  import marsabit_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        half,
  input  logic [3:0]  hold_frames,
  input  logic [2:0]  min_chains,
  input  logic [15:0] puncture,

  input  logic        valid,
  input  logic        held,
  input  logic [5:0]  stream,
  input  logic        close_before,
  input  logic        close_after,

  output logic        occupied_valid,
  output logic [15:0] occupied
);

  logic [STREAMS-1:0] frame_held;
  logic [STREAMS-1:0] beat_held;
  logic [STREAMS-1:0] closing_held;
  logic [STREAMS-1:0] frame_held_next;
  logic               close;
  logic [3:0]         run [STREAMS];
  logic [3:0]         run_next [STREAMS];
  logic [3:0]         hold_needed;
  logic [2:0]         chains_needed;
  logic [15:0]        occupied_next;

  assign beat_held = (valid && held) ? STREAMS'(1) << stream : '0;
  assign close = valid && (close_before || close_after);

  // A close before the beat leaves the beat's flag to the next frame
  always_comb begin
    closing_held = frame_held | beat_held;
    frame_held_next = frame_held | beat_held;
    if (valid && close_before) begin
      closing_held = frame_held;
      frame_held_next = beat_held;
    end
    if (valid && close_after) begin
      frame_held_next = '0;
    end
  end

  always_comb begin
    for (int index = 0; index < STREAMS; index++) begin
      run_next[index] = run[index];
      if (close) begin
        if (closing_held[index] && !(half && index % SUBCHANNELS >= 8)) begin
          run_next[index] = (run[index] == 4'd15) ? 4'd15 : run[index] + 4'd1;
        end else begin
          run_next[index] = '0;
        end
      end
    end
  end

  // Qualification from the new run counts
  assign hold_needed = (hold_frames == '0) ? 4'd1 : hold_frames;
  assign chains_needed = (min_chains == '0) ? 3'd1 : min_chains;

  always_comb begin
    for (int subchannel = 0; subchannel < SUBCHANNELS; subchannel++) begin
      logic [2:0] chains;
      chains = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        chains = chains + 3'(run_next[SUBCHANNELS*chain+subchannel] >= hold_needed);
      end
      occupied_next[subchannel] = chains >= chains_needed && !puncture[subchannel] && !(half && subchannel >= 8);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frame_held <= '0;
      occupied_valid <= 1'b0;
      for (int index = 0; index < STREAMS; index++) begin
        run[index] <= '0;
      end
    end else begin
      frame_held <= frame_held_next;
      occupied_valid <= close;
      for (int index = 0; index < STREAMS; index++) begin
        run[index] <= run_next[index];
      end
    end
  end

  always_ff @(posedge clock) begin
    occupied <= occupied_next;
  end

endmodule
