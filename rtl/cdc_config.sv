// ===========================================================================
// cdc_config.sv : frame length handshake from hclk to clk
// ===========================================================================

module cdc_config (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic [7:0] control_in,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       decoder_rst_n,
  output logic [7:0] frame_length,
  output logic       frame_length_valid
);

  localparam logic [7:0] LENGTH_RESET = 8'd8;

  logic       request_q;
  logic       acknowledge_seen;
  logic       load;
  logic [7:0] word_q;

  logic       request_seen;
  logic       acknowledge_q;
  logic [7:0] frame_length_q;
  logic       frame_length_valid_q;

  // -------------------------------------------------------------------------
  // hclk side
  // -------------------------------------------------------------------------

  sync_bit u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_seen)
  );

  // Next word once the last one is acknowledged
  assign load = hresetn & (acknowledge_seen == request_q);

  always_ff @(posedge hclk) begin
    if (!hresetn)
      request_q <= 1'b0;
    else if (load)
      request_q <= ~request_q;
  end

  // No reset on purpose. The word must hold still through a reset on this
  // side, since clk can still be sampling it.
  always_ff @(posedge hclk) begin
    if (load)
      word_q <= (control_in == 8'd0) ? 8'd1 : control_in;
  end

  // -------------------------------------------------------------------------
  // clk side
  // -------------------------------------------------------------------------

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge_q <= 1'b0;
    else
      acknowledge_q <= request_seen;
  end

  // word_q last changed together with request_q, at least two clk edges back.
  // The valid flag stays low after a decoder reset until the first word
  // arrives, so the intake never starts a frame with the reset value in place
  // of CONTROL. A fabric reset restarts only the toggle pair above: the intake
  // reads the flag on every beat, and the decoder keeps the last length until
  // the next word crosses.
  always_ff @(posedge clk) begin
    if (!decoder_rst_n) begin
      frame_length_q       <= LENGTH_RESET;
      frame_length_valid_q <= 1'b0;
    end else if (rst_n && request_seen != acknowledge_q) begin
      frame_length_q       <= word_q;
      frame_length_valid_q <= 1'b1;
    end
  end

  assign frame_length       = frame_length_q;
  assign frame_length_valid = frame_length_valid_q;

endmodule
