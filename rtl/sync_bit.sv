// ===========================================================================
// sync_bit.sv : two-flop synchronizer for one level signal
// ===========================================================================

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= data_in;
      second_q <= first_q;
    end
  end

  assign data_out = second_q;

endmodule
