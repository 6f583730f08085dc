// Two-port 128x64 register file with its input flops
module sram_2p_128x64 (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        read_enable_q;
  logic [6:0]  read_address_q;
  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] write_mask_q;

  // Input flops next to the macro, kept so that synthesis does not share them
  // between wrappers that get the same address or data
  (* keep *)
  always_ff @(posedge clock) begin
    read_enable_q <= read_enable;
    read_address_q <= read_address;
    write_enable_q <= write_enable;
    write_address_q <= write_address;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  // Macro clocks, passed on the edges on which the macro reads or writes
  logic read_clock;
  logic write_clock;

  sram_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable_q),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  sram_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable_q),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  (write_mask_q)
  );

endmodule
