// ===========================================================================
// icg_model.sv : behavioural model of ICGx1_ASAP7_75t_R
// ===========================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Enable latch, transparent while CLK is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
