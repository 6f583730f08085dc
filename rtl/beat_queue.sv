// Small queue in front of the burst controller, passed straight through while
// it is empty, so that it adds no cycle unless the controller waits.
//
// The output path is short because the controller adds and decides in the
// cycle the beat leaves. The pointers are one-hot, the read is an AND-OR
// select, and every slice of the output has its own copies of the empty flag
// and the read pointer. The entry at the write pointer is free, so it is
// written on every input beat, whether the beat is queued or not.
module beat_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SLICE = 24
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [DEPTH-1:0]      write_select;
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  empty_next;
  logic                  push;
  logic                  pop;

  assign out_valid = empty ? in_valid : 1'b1;
  assign push = in_valid && !(empty && out_take);
  assign pop = !empty && out_take;
  assign empty_next = (count == COUNT_BITS'(1)) ? pop && !push : empty && !push;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_select <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      empty <= empty_next;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    always_ff @(posedge clock) begin
      if (in_valid && write_select[entry]) begin
        storage[entry] <= in_data;
      end
    end
  end

  // Output slices, each with its own select flops. The copies are kept, as
  // synthesis would otherwise merge them back into one flop of high fanout.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    localparam int LOW = slice * SLICE;
    localparam int BITS = (WIDTH - LOW < SLICE) ? WIDTH - LOW : SLICE;

    logic             slice_empty;
    logic [DEPTH-1:0] slice_read;
    logic [BITS-1:0]  head;

    (* keep *)
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        slice_empty <= 1'b1;
        slice_read <= DEPTH'(1);
      end else begin
        slice_empty <= empty_next;
        if (pop) begin
          slice_read <= {slice_read[DEPTH-2:0], slice_read[DEPTH-1]};
        end
      end
    end

    always_comb begin
      head = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        head = head | (storage[entry][LOW +: BITS] & {BITS{slice_read[entry]}});
      end
    end

    assign out_data[LOW +: BITS] = slice_empty ? in_data[LOW +: BITS] : head;
  end

  // Overflow would drop a beat
  always_ff @(posedge clock) begin
    if (reset_n && push && !pop) begin
      assert (count != COUNT_BITS'(DEPTH));
    end
  end

endmodule
