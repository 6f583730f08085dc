// Ingress FIFO from clk_fe to core_clk with write-side frame tracking
//
// Sixteen entries of data, stream, first, last and drop are held in flops and
// passed with 5-bit Gray pointers through two-flop synchronizers. The writer
// marks each active beat with first and last, so a core reset cannot misalign
// the frames. When the writer sees fe_rst_n and the synchronized core reset
// together, it zeroes its pointer and raises a clear request, and the reader
// zeroes its pointer and acknowledges. Neither side moves its pointer until the
// acknowledge has fallen again at the writer.
module ingress_fifo (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_tvalid,
  output logic        fe_tready,
  input  logic [63:0] fe_tdata,
  input  logic [7:0]  fe_tuser,
  input  logic        half_select,
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [5:0]  beat_stream,
  output logic        beat_first,
  output logic        beat_last,
  output logic        beat_drop,
  input  logic        beat_pop
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 73;
  localparam logic [63:0] HALF_RATE_STREAMS = 64'h00FF_00FF_00FF_00FF;

  logic [WIDTH-1:0] entry [DEPTH];

  // Write side, clk_fe
  logic        half_fe;
  logic        core_running_fe;
  logic        clear_start;
  logic        clear_request;
  logic        clear_acknowledge_fe;
  logic        clear_busy;
  logic [4:0]  read_gray_fe;
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  write_binary_next;
  logic [4:0]  write_gray_next;
  logic        push;
  logic        full_next;
  logic [63:0] seen;
  logic [63:0] seen_now;
  logic        half_tracked;
  logic        rate_changed;
  logic [63:0] stream_bit;
  logic [63:0] seen_after;
  logic [63:0] active_streams;
  logic        stream_active;
  logic        mark_first;
  logic        mark_last;

  // Read side, core_clk
  logic        clear_request_core;
  logic        clear_acknowledge;
  logic [4:0]  write_gray_core;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  read_binary_next;
  logic [WIDTH-1:0] head;

  // Synchronizers into clk_fe
  sync_cell u_sync_half (
    .clock    (fe_clk),
    .data_in  (half_select),
    .data_out (half_fe)
  );

  sync_cell u_sync_core_reset (
    .clock    (fe_clk),
    .data_in  (core_reset_n),
    .data_out (core_running_fe)
  );

  sync_cell u_sync_clear_acknowledge (
    .clock    (fe_clk),
    .data_in  (clear_acknowledge),
    .data_out (clear_acknowledge_fe)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clock    (fe_clk),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_fe[bit_index])
    );
  end

  // Frame tracking
  //
  // A change of the rate copy restarts the tracking, so the first active beat of
  // the new rate is marked first and closes a frame that the old rate left open.
  // Streams of that frame left in seen would otherwise pair with the new rate's
  // frames and keep every later frame out of step with the front end's.
  assign push = fe_tvalid && fe_tready;
  assign stream_active = (fe_tuser[7:6] == 2'b00) && !(half_fe && fe_tuser[3]);
  assign stream_bit = 64'd1 << fe_tuser[5:0];
  assign active_streams = half_fe ? HALF_RATE_STREAMS : '1;
  assign rate_changed = (half_fe != half_tracked);
  assign seen_now = rate_changed ? '0 : seen;
  assign mark_first = (seen_now == '0) || seen_now[fe_tuser[5:0]];
  assign seen_after = mark_first ? stream_bit : (seen_now | stream_bit);
  assign mark_last = (seen_after == active_streams);

  always_ff @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      seen <= '0;
    end else if (push && stream_active) begin
      seen <= mark_last ? '0 : seen_after;
    end else begin
      seen <= seen_now;
    end
  end

  always_ff @(posedge fe_clk) begin
    half_tracked <= half_fe;
  end

  // Entry write
  always_ff @(posedge fe_clk) begin
    if (push) begin
      entry[write_binary[3:0]] <= {
        !stream_active,
        stream_active && mark_last,
        stream_active && mark_first,
        fe_tuser[5:0],
        fe_tdata
      };
    end
  end

  // Clear request
  assign clear_start = !fe_rst_n && !core_running_fe;
  assign clear_busy = clear_request || clear_acknowledge_fe;

  always_ff @(posedge fe_clk) begin
    if (clear_start) begin
      clear_request <= 1'b1;
    end else if (clear_acknowledge_fe) begin
      clear_request <= 1'b0;
    end
  end

  // Write pointer and ready
  assign write_binary_next = write_binary + {4'd0, push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = (write_gray_next == {~read_gray_fe[4:3], read_gray_fe[2:0]});

  always_ff @(posedge fe_clk) begin
    if (clear_start || clear_busy) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge fe_clk) begin
    fe_tready <= fe_rst_n && core_running_fe && !clear_busy && !full_next;
  end

  // Synchronizers into core_clk
  sync_cell u_sync_clear_request (
    .clock    (core_clk),
    .data_in  (clear_request),
    .data_out (clear_request_core)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clock    (core_clk),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_core[bit_index])
    );
  end

  // Clear acknowledge
  always_ff @(posedge core_clk) begin
    clear_acknowledge <= clear_request_core;
  end

  // Read pointer. After a short core reset inside a front-end reset, beat_valid can
  // follow the cleared write pointer for a few cycles until the request arrives. We
  // leave it so, because the core pops nothing during its 128-cycle memory sweep.
  assign beat_valid = core_reset_n
                      && !clear_request_core
                      && !clear_acknowledge
                      && (read_gray != write_gray_core);
  assign read_binary_next = read_binary + 5'd1;

  always_ff @(posedge core_clk) begin
    if (clear_request_core) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (beat_valid && beat_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Head entry
  assign head = entry[read_binary[3:0]];
  assign beat_data = head[63:0];
  assign beat_stream = head[69:64];
  assign beat_first = head[70];
  assign beat_last = head[71];
  assign beat_drop = head[72];

endmodule
