// ===========================================================================
// failed_frames_proof.sv : FAILED_FRAMES counter properties
// ===========================================================================

module failed_frames_proof (
  input logic        clk,
  input logic        hclk,
  input logic        hresetn,
  input logic        ahb_sel,
  input logic [11:0] ahb_addr,
  input logic [1:0]  ahb_trans,
  input logic        ahb_write,
  input logic [2:0]  ahb_size,
  input logic [31:0] ahb_wdata,
  input logic        ahb_ready,
  input logic        rst_n_next,
  input logic        frame_done_next,
  input logic [15:0] frame_failed_checks_next,
  input logic        position_done_next,
  input logic        beat_discarded_next,
  input logic        status_busy,
  input logic        status_hunting,
  input logic [7:0]  frame_length_in_use
);

  // -------------------------------------------------------------------------
  // Decoder-side inputs
  // -------------------------------------------------------------------------

  // In the tile these come from flops on clk, so they change only at a
  // rising edge of clk and the gate's latch sees them settled.
  logic        rst_n;
  logic        frame_done;
  logic [15:0] frame_failed_checks;
  logic        position_done;
  logic        beat_discarded;

  always_ff @(posedge clk) begin
    rst_n               <= rst_n_next;
    frame_done          <= frame_done_next;
    frame_failed_checks <= frame_failed_checks_next;
    position_done       <= position_done_next;
    beat_discarded      <= beat_discarded_next;
  end

  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic [7:0]  frame_length;
  logic        frame_length_valid;

  // test_mode is held low, as in mode func
  ldpc_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_sel             (ahb_sel),
    .ahb_addr            (ahb_addr),
    .ahb_trans           (ahb_trans),
    .ahb_write           (ahb_write),
    .ahb_size            (ahb_size),
    .ahb_wdata           (ahb_wdata),
    .ahb_ready           (ahb_ready),
    .ahb_readyout        (ahb_readyout),
    .ahb_resp            (ahb_resp),
    .ahb_rdata           (ahb_rdata),
    .test_mode           (1'b0),
    .clk                 (clk),
    .rst_n               (rst_n),
    .status_busy         (status_busy),
    .status_hunting      (status_hunting),
    .frame_length_in_use (frame_length_in_use),
    .frame_done          (frame_done),
    .frame_failed_checks (frame_failed_checks),
    .position_done       (position_done),
    .beat_discarded      (beat_discarded),
    .frame_length        (frame_length),
    .frame_length_valid  (frame_length_valid)
  );

  // -------------------------------------------------------------------------
  // Last clk edge
  // -------------------------------------------------------------------------

  logic        edge_seen_q = 1'b0;
  logic [31:0] count_before_q;
  logic        reset_at_edge_q;
  logic        done_at_edge_q;
  logic        failed_at_edge_q;

  always_ff @(posedge clk) begin
    edge_seen_q      <= 1'b1;
    count_before_q   <= u_regs.failed_frames_q;
    reset_at_edge_q  <= ~rst_n;
    done_at_edge_q   <= frame_done;
    failed_at_edge_q <= frame_failed_checks != 16'd0;
  end

  logic [31:0] count;
  logic        counted;

  assign count   = u_regs.failed_frames_q;
  assign counted = edge_seen_q & ~reset_at_edge_q & done_at_edge_q & failed_at_edge_q;

  // -------------------------------------------------------------------------
  // Properties
  // -------------------------------------------------------------------------

  // Checked at every solver step, so the count must also hold between edges
  always_comb begin
    if (edge_seen_q) begin
      if (reset_at_edge_q)
        assert (count == 32'd0);
      else if (done_at_edge_q)
        assert (count == count_before_q + {31'd0, failed_at_edge_q});
      else
        assert (count == count_before_q);
    end

    if (counted & (count_before_q == 32'hFFFF_FFFF))
      assert (count == 32'd0);
  end

  // Carries into the top bits and the wrap can be reached
  always_comb begin
    cover (counted & (count_before_q == 32'hFFFF_FFFF));
    cover (counted & (count_before_q == 32'h7FFF_FFFF));
    cover (counted & (count_before_q == 32'h0000_003F));
    cover (edge_seen_q & ~reset_at_edge_q & done_at_edge_q & ~failed_at_edge_q & (count_before_q == 32'hFFFF_FFFF));
  end

endmodule
