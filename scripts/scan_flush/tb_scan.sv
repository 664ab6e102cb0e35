// ===========================================================================
// tb_scan.sv : scan flush of a placed netlist
// ===========================================================================

`timescale 1ns/1ps

module tb_scan;

  localparam int  EXTRA       = 20;
  localparam int  LENGTH_MAX  = 16384;
  localparam int  ERROR_MAX   = 20;
  localparam real SHIFT_HALF  = 2.5;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  // Ports, clocks and the instance come from the traced netlist. Every clock
  // runs at the shift period in phase, and inputs other than the scan ports
  // are held.
  `include "harness.svh"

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

    #(SHIFT_HALF / 2);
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

      // The verdict is settled by then, and a broken tile takes minutes a run
      if (errors >= ERROR_MAX)
        break;

      for (int k = 0; k < CHAINS; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][cycle] = state[0];
        scan_in[k] = pattern[k][cycle];
      end

      #(2 * SHIFT_HALF);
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
