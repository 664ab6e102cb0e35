// ===========================================================================
// reset_sync.sv : decoder reset synchronizer with test bypass
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;

  // These two flops sample the raw reset as data and have no reset of their
  // own, so assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    first_q  <= rst_n_in;
    second_q <= first_q;
  end

  assign rst_n_out = test_mode ? rst_n_in : second_q;

endmodule
