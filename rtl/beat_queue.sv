// Small queue in front of the burst controller, passed straight through while
// it is empty, so that it adds no cycle unless the controller waits
module beat_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    push;
  logic                    pop;

  assign empty = count == '0;
  assign out_valid = empty ? in_valid : 1'b1;
  assign out_data = empty ? in_data : storage[read_pointer];
  assign push = in_valid && !(empty && out_take);
  assign pop = !empty && out_take;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      storage[write_pointer] <= in_data;
    end
  end

  // Overflow would drop a beat
  always_ff @(posedge clock) begin
    if (reset_n && push && !pop) begin
      assert (count != (POINTER_BITS+1)'(DEPTH));
    end
  end

endmodule
