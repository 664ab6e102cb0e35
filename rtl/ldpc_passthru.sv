// ===========================================================================
// ldpc_passthru.sv : three-stage transmit bus across the tile
// ===========================================================================

module ldpc_passthru (
  input  logic         clk,
  input  logic [511:0] tx_in,
  output logic [511:0] tx_out
);

  logic [511:0] stage1_q;
  logic [511:0] stage2_q;
  logic [511:0] stage3_q;

  // No reset, the bus keeps running while the decoder is in reset
  always_ff @(posedge clk) begin
    stage1_q <= tx_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign tx_out = stage3_q;

endmodule
