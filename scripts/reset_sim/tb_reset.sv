// ===========================================================================
// tb_reset.sv : four-state reset check of the tile outputs
// ===========================================================================

`timescale 1ns/1ps

module tb_reset;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------
  localparam real CLK_HALF      = 0.4444;
  localparam real HCLK_HALF     = 1.0;
  localparam real DRIVE_DELAY   = 0.1;
  localparam int  RESET_CYCLES  = 8;
  localparam int  FABRIC_CYCLES = 2;
  localparam int  RUN_CYCLES    = 600;
  localparam int  ERROR_MAX     = 20;

  // The two synchronizer stages and the distribution register delay the
  // reset by three edges. The port flops take the synchronizer's output as
  // well, so they are cleared on the third.
  localparam int  ENTRY_EDGES   = 3;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE    = 3'd0;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // ---------------------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;

  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic         llr_first = 1'b0;
  logic [47:0]  llr_data = '0;

  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic         dec_first;
  logic [31:0]  dec_data;

  logic [511:0] tx_in = '0;
  logic [511:0] tx_out;

  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = TRANS_IDLE;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = SIZE_WORD;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // The tile is the only slave on the bus
  assign ahb_ready = ahb_readyout;

  ldpc_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_first    (llr_first),
    .llr_data     (llr_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_first    (dec_first),
    .dec_data     (dec_data),
    .tx_in        (tx_in),
    .tx_out       (tx_out),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // Failure count
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_MAX)
      $display("RESET-SIM FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Decoder outputs
  // ---------------------------------------------------------------------------
  int  clk_edges = 0;
  bit  clk_checking = 1'b0;
  int  clk_checks = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges == ENTRY_EDGES)
      clk_checking = 1'b1;
  end

  // Sampled mid-cycle, away from the edge at which the flops change
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checks++;
      if ($isunknown(llr_ready))
        fail($sformatf("llr_ready is %b", llr_ready));
      if ($isunknown(dec_valid))
        fail($sformatf("dec_valid is %b", dec_valid));
      if ($isunknown(dec_first))
        fail($sformatf("dec_first is %b", dec_first));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric outputs
  // ---------------------------------------------------------------------------
  int  hclk_edges = 0;
  int  hclk_checks = 0;
  int  readyout_checks = 0;

  always @(posedge hclk)
    hclk_edges++;

  always @(negedge hclk) begin
    if (hclk_edges >= 1) begin
      hclk_checks++;
      if ($isunknown(ahb_readyout))
        fail($sformatf("ahb_readyout is %b", ahb_readyout));
      if ($isunknown(ahb_resp))
        fail($sformatf("ahb_resp is %b", ahb_resp));
    end
  end

  // ahb_readyout must be high from the moment hresetn is low, before any edge
  always @(hresetn or ahb_readyout or hclk) begin
    #0.01;
    if (!hresetn) begin
      readyout_checks++;
      if (ahb_readyout !== 1'b1)
        fail($sformatf("ahb_readyout is %b while hresetn is low", ahb_readyout));
    end
  end

  // ---------------------------------------------------------------------------
  // Channel beats
  // ---------------------------------------------------------------------------
  bit stream_on = 1'b0;
  int beats_sent = 0;

  always @(posedge clk) begin
    if (stream_on) begin
      if (llr_valid && llr_ready)
        beats_sent++;
      if (!llr_valid || llr_ready) begin
        llr_valid <= ($urandom % 4) != 0;
        llr_first <= (beats_sent == 0);
        llr_data  <= {$urandom, $urandom};
      end
      dec_ready <= $urandom % 2;
      tx_in     <= {16{$urandom}};
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite transfers
  // ---------------------------------------------------------------------------
  int transfers = 0;
  int error_responses = 0;

  task automatic ahb_transfer(input logic [11:0] address, input logic write,
                              input logic [2:0] size, input logic [31:0] data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_sel   = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr  = address;
    ahb_write = write;
    ahb_size  = size;

    do @(posedge hclk); while (ahb_ready !== 1'b1);
    #(DRIVE_DELAY);
    ahb_sel   = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_wdata = data;

    do begin
      @(posedge hclk);
      if (ahb_resp === 1'b1 && ahb_ready === 1'b1)
        error_responses++;
    end while (ahb_ready !== 1'b1);
    transfers++;
  endtask

  task automatic ahb_sequence();
    ahb_transfer(12'h000, 1'b0, SIZE_WORD, '0);
    ahb_transfer(12'h004, 1'b1, SIZE_WORD, 32'd2);
    ahb_transfer(12'h004, 1'b0, SIZE_WORD, '0);
    ahb_transfer(12'h008, 1'b0, SIZE_WORD, '0);
    ahb_transfer(12'h004, 1'b0, SIZE_BYTE, '0);
    ahb_transfer(12'h100, 1'b0, SIZE_WORD, '0);
    ahb_transfer(12'h000, 1'b1, SIZE_WORD, 32'hFFFF_FFFF);
    ahb_transfer(12'h01C, 1'b0, SIZE_WORD, '0);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  initial begin
    #0.01;
    readyout_checks++;
    if (ahb_readyout !== 1'b1)
      fail($sformatf("ahb_readyout is %b before the first hclk edge", ahb_readyout));

    fork
      begin
        repeat (FABRIC_CYCLES) @(posedge hclk);
        #0.4;
        hresetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
    join

    stream_on = 1'b1;
    fork
      repeat (RUN_CYCLES) @(posedge clk);
      forever ahb_sequence();
    join_any
    disable fork;

    @(negedge clk);
    $display("decoder checks %0d, fabric checks %0d, readyout checks in reset %0d",
             clk_checks, hclk_checks, readyout_checks);
    $display("beats taken %0d, AHB-Lite transfers %0d, ERROR responses %0d",
             beats_sent, transfers, error_responses);
    if (readyout_checks == 0 || transfers == 0 || error_responses == 0 || beats_sent == 0)
      fail("the run did not reach every case it checks");
    if (errors == 0)
      $display("RESET-SIM PASS");
    else
      $display("RESET-SIM FAIL: %0d unknown or wrong output samples", errors);
    $finish;
  end

endmodule
