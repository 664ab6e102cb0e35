// ===========================================================================
// tb_scan.sv : scan flush of the placed engine netlist
// ===========================================================================

`timescale 1ns/1ps

module tb_scan;

  import ldpc_pkg::*;

  localparam int  CHAINS      = 4;
  localparam int  EXTRA       = 20;
  localparam int  LENGTH_MAX  = 16384;
  localparam int  ERROR_MAX   = 20;
  localparam real SHIFT_HALF  = 2.5;

  // ---------------------------------------------------------------------------
  // Engine ports
  // ---------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 feed_valid = 1'b0;
  logic                 feed_bank = 1'b0;
  logic [7:0]           feed_addr = '0;
  logic [CHAN_BITS-1:0] feed_data = '0;
  logic                 v2c_out_valid;
  logic [LINK_BITS-1:0] v2c_out_data;
  logic                 c2v_in_valid = 1'b0;
  logic [LINK_BITS-1:0] c2v_in_data = '0;
  logic                 v2c_in_valid = 1'b0;
  logic [LINK_BITS-1:0] v2c_in_data = '0;
  logic                 c2v_out_valid;
  logic [LINK_BITS-1:0] c2v_out_data;
  logic                 ctl_step = 1'b0;
  logic [1:0]           ctl_role = '0;
  logic                 ctl_bank = 1'b0;
  logic                 hd_valid;
  logic [7:0]           hd_index;
  logic [SYM_BITS-1:0]  hd_symbol;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;

  ldpc_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .feed_valid    (feed_valid),
    .feed_bank     (feed_bank),
    .feed_addr     (feed_addr),
    .feed_data     (feed_data),
    .v2c_out_valid (v2c_out_valid),
    .v2c_out_data  (v2c_out_data),
    .c2v_in_valid  (c2v_in_valid),
    .c2v_in_data   (c2v_in_data),
    .v2c_in_valid  (v2c_in_valid),
    .v2c_in_data   (v2c_in_data),
    .c2v_out_valid (c2v_out_valid),
    .c2v_out_data  (c2v_out_data),
    .ctl_step      (ctl_step),
    .ctl_role      (ctl_role),
    .ctl_bank      (ctl_bank),
    .hd_valid      (hd_valid),
    .hd_index      (hd_index),
    .hd_symbol     (hd_symbol),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_HALF) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Chains as traced from the netlist
  // ---------------------------------------------------------------------------
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int cycles = 0;
  int seed = 1;

  initial begin
    int length;
    int invert;

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", k), invert)) begin
        $display("SCAN-FLUSH FAIL: no traced length or polarity for chain %0d", k);
        $finish;
      end
      chain_length[k] = length;
      chain_invert[k] = invert[0];
      if (chain_length[k] < 1 || chain_length[k] + EXTRA > LENGTH_MAX) begin
        $display("SCAN-FLUSH FAIL: chain %0d has %0d flops", k, chain_length[k]);
        $finish;
      end
      if (chain_length[k] + EXTRA > cycles)
        cycles = chain_length[k] + EXTRA;
    end
    void'($value$plusargs("seed=%d", seed));
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Every flop starts unknown, so scan_out must stay unknown until exactly
  // the chain length has passed and then repeat the pattern in every cycle.
  bit pattern [CHAINS][LENGTH_MAX];
  int errors = 0;
  int matched [CHAINS];

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_MAX)
      $display("SCAN-FLUSH FAIL at cycle %s", message);
  endtask

  initial begin
    logic        expected;
    int unsigned state;
    string       polarity;

    #0.1;
    state = seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle < chain_length[k]) begin
          if (!$isunknown(scan_out[k]))
            fail($sformatf("%0d: scan_out[%0d] is %b before the pattern can arrive",
                           cycle, k, scan_out[k]));
        end else begin
          expected = pattern[k][cycle - chain_length[k]] ^ chain_invert[k];
          if (scan_out[k] !== expected)
            fail($sformatf("%0d: scan_out[%0d] is %b, expected %b",
                           cycle, k, scan_out[k], expected));
          else
            matched[k]++;
        end
      end

      for (int k = 0; k < CHAINS; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][cycle] = state[0];
        scan_in[k] = pattern[k][cycle];
      end

      @(posedge clk);
      #(SHIFT_HALF / 2);
    end

    for (int k = 0; k < CHAINS; k++) begin
      polarity = chain_invert[k] ? "inverted" : "true";
      $display("chain %0d: %0d flops, scan_out %s, %0d of %0d cycles matched",
               k, chain_length[k], polarity, matched[k], cycles - chain_length[k]);
    end
    if (errors == 0)
      $display("SCAN-FLUSH PASS");
    else
      $display("SCAN-FLUSH FAIL: %0d wrong scan_out samples", errors);
    $finish;
  end

endmodule
