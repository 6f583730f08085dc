// L-LTF capture: derotation, pair staging and the four capture memories
//
// Each CAPTURE beat gets the phase of its two samples from theta times the
// sample number, is derotated by two rotators and either parks its pair in the
// stream's staging flops (even frame) or writes the staged pair and itself to
// the chain's memory (odd frame). The correlator reads the memories through
// their own ports once the capture has drained, seven cycles after the last
// capture beat.
module ltf_capture (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic             capture_valid,
  input  logic [5:0]       capture_stream,
  input  logic [31:0]      capture_pair,
  input  logic [4:0]       capture_index,
  input  logic [23:0]      offset_word,

  input  logic [3:0]       read_enable,
  input  logic [3:0][7:0]  read_address,
  output logic [3:0][63:0] read_data
);

  import marsabit_pkg::*;

  localparam logic [23:0] HALF_STEP = 24'h008000;

  // Theta is negated as its complement plus one, the ones being added in the sums
  logic [23:0] complement;

  always_ff @(posedge core_clk) begin
    complement <= ~offset_word;
  end

  // Phase of the even sample: complement rows and the frame number, compressed to two
  function automatic logic [1:0][23:0] compress(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [5:0][23:0] phase_row;
  logic [1:0][23:0] phase_low;
  logic [1:0][23:0] phase_high;
  logic [1:0][23:0] phase_middle;
  logic [1:0][23:0] phase_last;

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      phase_row[bit_index] = capture_index[bit_index] ? complement << bit_index : 24'd0;
    end
    phase_row[5] = 24'(capture_index);
    phase_low = compress(phase_row[0], phase_row[1], phase_row[2]);
    phase_high = compress(phase_row[3], phase_row[4], phase_row[5]);
    phase_middle = compress(phase_low[0], phase_low[1], phase_high[0]);
    phase_last = compress(phase_middle[0], phase_middle[1], phase_high[1]);
  end

  logic             phase_valid;
  logic [1:0][23:0] phase_parts;
  logic [5:0]       phase_stream;
  logic [4:0]       phase_frame;
  logic [31:0]      phase_pair;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= capture_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    phase_parts <= phase_last;
    phase_stream <= capture_stream;
    phase_frame <= capture_index;
    phase_pair <= capture_pair;
  end

  // Rounded rotation indices of both samples
  logic [7:0] even_next;
  logic [7:0] odd_next;

  logic        index_valid;
  logic [7:0]  even_index;
  logic [7:0]  odd_index;
  logic [5:0]  index_stream;
  logic [4:0]  index_frame;
  logic [31:0] index_pair;

  always_comb begin
    even_next = 8'(((phase_parts[0] << 1) + (phase_parts[1] << 1) + HALF_STEP) >> 16);
    odd_next = 8'(((phase_parts[0] << 1) + (phase_parts[1] << 1) + complement + HALF_STEP + 24'd1) >> 16);
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= phase_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    even_index <= even_next;
    odd_index <= odd_next;
    index_stream <= phase_stream;
    index_frame <= phase_frame;
    index_pair <= phase_pair;
  end

  // Rotators, three stages
  logic [31:0] rotated_pair;

  rotator u_even_rotator (
    .clock   (core_clk),
    .index   (even_index),
    .sample  (index_pair[15:0]),
    .rotated (rotated_pair[15:0])
  );

  rotator u_odd_rotator (
    .clock   (core_clk),
    .index   (odd_index),
    .sample  (index_pair[31:16]),
    .rotated (rotated_pair[31:16])
  );

  logic [2:0]      rotate_valid;
  logic [2:0][5:0] rotate_stream;
  logic [2:0][4:0] rotate_frame;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rotate_valid <= '0;
    end else begin
      rotate_valid <= {rotate_valid[1:0], index_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    rotate_stream <= {rotate_stream[1:0], index_stream};
    rotate_frame <= {rotate_frame[1:0], index_frame};
  end

  logic       pair_valid;
  logic [5:0] pair_stream;
  logic [4:0] pair_frame;

  assign pair_valid = rotate_valid[2];
  assign pair_stream = rotate_stream[2];
  assign pair_frame = rotate_frame[2];

  // Even pair staging and the memory write
  logic [STREAMS-1:0][31:0] staged;

  logic        write_valid;
  logic [1:0]  write_chain;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge core_clk) begin
    if (pair_valid && !pair_frame[0]) begin
      staged[pair_stream] <= rotated_pair;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pair_valid && pair_frame[0];
    end
  end

  always_ff @(posedge core_clk) begin
    write_chain <= pair_stream[5:4];
    write_address <= {pair_stream[3:0], pair_frame[4:1]};
    write_data <= {rotated_pair, staged[pair_stream]};
  end

  // Capture memories, one per chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic bank_write;

    assign bank_write = write_valid && write_chain == chain;

    sram_1p_256x64 u_memory (
      .clock        (core_clk),
      .test_enable  (scan_en),
      .enable       (bank_write || read_enable[chain]),
      .write_enable (bank_write),
      .address      (bank_write ? write_address : read_address[chain]),
      .write_data   (write_data),
      .read_data    (read_data[chain])
    );
  end

  // A correlator read never meets a capture beat in flight
  logic capture_busy;

  assign capture_busy = capture_valid || phase_valid || index_valid || (|rotate_valid) || write_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset_n && capture_busy) begin
      read_after_capture: assert (read_enable == '0);
    end
  end

endmodule
