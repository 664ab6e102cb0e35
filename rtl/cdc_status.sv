// ===========================================================================
// cdc_status.sv : status snapshot handshake from clk to hclk
// ===========================================================================

module cdc_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [185:0] snapshot_in,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         link_hresetn,
  output logic [185:0] snapshot_out
);

  logic         request_q;
  logic         acknowledge_seen;
  logic         load;
  logic         snapshot_clk;
  logic [185:0] snapshot_q;

  logic         request_seen;
  logic         acknowledge_q;
  logic         take;
  logic         copy_clk;
  logic [185:0] copy_q;

  // -------------------------------------------------------------------------
  // clk side
  // -------------------------------------------------------------------------

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_seen)
  );

  // Next snapshot once the last one is acknowledged
  assign load = rst_n & (acknowledge_seen == request_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else if (load)
      request_q <= ~request_q;
  end

  // The gate takes no reset because the word has none. It must hold still
  // through a reset on this side, since hclk can still be sampling it.
  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (load),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= snapshot_in;
  end

  // -------------------------------------------------------------------------
  // hclk side
  // -------------------------------------------------------------------------

  sync_bit u_request_sync (
    .clk      (hclk),
    .rst_n    (link_hresetn),
    .data_in  (request_q),
    .data_out (request_seen)
  );

  assign take = link_hresetn & (request_seen != acknowledge_q);

  always_ff @(posedge hclk) begin
    if (!link_hresetn)
      acknowledge_q <= 1'b0;
    else
      acknowledge_q <= request_seen;
  end

  clock_gate u_copy_gate (
    .clk       (hclk),
    .enable    (take),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .gated_clk (copy_clk)
  );

  // snapshot_q last changed together with request_q, at least two hclk edges back
  always_ff @(posedge copy_clk) begin
    if (!hresetn)
      copy_q <= '0;
    else
      copy_q <= snapshot_q;
  end

  assign snapshot_out = copy_q;

endmodule
