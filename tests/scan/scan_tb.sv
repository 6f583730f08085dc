// Scan shift on the netlist: a marker per chain comes out after the chain's length
`timescale 1ps / 10fs

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 32;
  localparam int TAIL = 4;
  localparam int HALF_PERIOD = 5000;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        fe_tready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        ofs_valid;
  logic [23:0] ofs_word;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  marsabit_sync dut (
    .clk_fast    (1'b0),
    .clk_slow    (1'b0),
    .clk_fe      (1'b0),
    .pclk        (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b0),
    .fe_rst_n    (1'b0),
    .fe_tvalid   (1'b0),
    .fe_tready   (fe_tready),
    .fe_tdata    (64'h0),
    .fe_tuser    (8'h0),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b0),
    .rpt_data    (rpt_data),
    .ofs_valid   (ofs_valid),
    .ofs_word    (ofs_word),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_presetn (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];

  function automatic bit marker(input int chain, input int position);
    logic [MARKER_BITS-1:0] word;
    word = 32'hC3A5_0F96 ^ (32'(chain) * 32'h0101_0101);
    return (position >= 0 && position < MARKER_BITS) ? word[position] : 1'b0;
  endfunction

  initial begin
    int longest;
    int errors;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN no length or inversion given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = flops;
      invert[chain] = value[0];
      mismatches[chain] = 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Bit t goes in before edge t and is expected out before edge t + length
    for (int edge_index = 0; edge_index < longest + MARKER_BITS + TAIL; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = marker(chain, edge_index);
      end
      #(HALF_PERIOD - 100);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edge_index - length[chain];
        if (position >= 0 && position < MARKER_BITS + TAIL && scan_out[chain] !== (marker(chain, position) ^ invert[chain])) begin
          mismatches[chain]++;
        end
      end
      #100 scan_clk = 1'b1;
      #(HALF_PERIOD) scan_clk = 1'b0;
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, inverting %0d, %0d of %0d bits wrong", chain, length[chain],
               invert[chain], mismatches[chain], MARKER_BITS + TAIL);
      errors += mismatches[chain];
    end
    $display("SCAN %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
