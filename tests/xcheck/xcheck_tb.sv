// Four-state reset check of the RTL top: control outputs known after reset from an all-X start
module xcheck_tb;

  localparam int RESET_NS = 200;
  localparam int IDLE_NS = 3000;

  logic clk_fast = 1'b0;
  logic clk_slow = 1'b0;
  logic clk_fe = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic        fe_tready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        ofs_valid;
  logic [23:0] ofs_word;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  int checks = 0;
  int unknowns = 0;
  bit watching = 1'b0;

  // Clocks, slow rising edges with fast ones
  always begin
    #444 clk_fast = 1'b1;
    clk_slow = !clk_slow;
    #445 clk_fast = 1'b0;
  end
  always begin
    #781 clk_fe = !clk_fe;
    #781 clk_fe = !clk_fe;
    #781 clk_fe = !clk_fe;
    #782 clk_fe = !clk_fe;
  end
  always #5000 pclk = !pclk;

  marsabit_sync dut (
    .clk_fast    (clk_fast),
    .clk_slow    (clk_slow),
    .clk_fe      (clk_fe),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .fe_rst_n    (fe_rst_n),
    .fe_tvalid   (1'b0),
    .fe_tready   (fe_tready),
    .fe_tdata    (64'h0),
    .fe_tuser    (8'h0),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (1'b0),
    .rpt_data    (rpt_data),
    .ofs_valid   (ofs_valid),
    .ofs_word    (ofs_word),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_presetn (apb_presetn),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  task automatic expect_known(input logic [63:0] value, input string name);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("XCHECK %s unknown at %0t ps", name, $time);
      end
    end
  endtask

  // Outputs sampled before each edge of their own clock
  always @(posedge clk_fe) begin
    if (watching) expect_known(fe_tready, "fe_tready");
  end
  always @(posedge clk_fast) begin
    if (watching) begin
      expect_known(rpt_valid, "rpt_valid");
      expect_known(ofs_valid, "ofs_valid");
    end
  end
  always @(posedge pclk) begin
    if (watching) begin
      expect_known(apb_pready, "apb_pready");
      expect_known(apb_pslverr, "apb_pslverr");
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int waits;
    @(posedge pclk);
    #1000;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    data = apb_prdata;
    expect_known(apb_prdata, $sformatf("apb_prdata at 0x%03h", address));
    if (apb_pready !== 1'b1) begin
      unknowns++;
      $display("XCHECK no pready for the read of 0x%03h", address);
    end
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] identity;
    logic [31:0] status;

    #(RESET_NS * 1000);
    @(negedge clk_fast) core_rst_n = 1'b1;
    @(negedge clk_fe) fe_rst_n = 1'b1;
    @(negedge pclk) apb_presetn = 1'b1;
    #(100 * 1000);
    watching = 1'b1;
    #(IDLE_NS * 1000);

    apb_read(12'h000, identity);
    apb_read(12'h040, status);
    $display("XCHECK ID 0x%08h, STATUS 0x%08h, %0d samples, %0d unknown, %0.1f ns", identity, status, checks,
             unknowns, $time / 1000.0);
    if (checks == 0 || unknowns != 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
