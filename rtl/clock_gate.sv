// ===========================================================================
// clock_gate.sv : wrapper around the kit integrated clock gate
// ===========================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_mode,
  output logic gated_clk
);

  // Open while rst_n is low, so a synchronous reset reaches every flop behind the gate
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
