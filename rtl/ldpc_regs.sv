// ===========================================================================
// ldpc_regs.sv : AHB-Lite register slave and status counters
// ===========================================================================

module ldpc_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  input  logic        test_mode,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_busy,
  input  logic        status_hunting,
  input  logic [7:0]  frame_length_in_use,
  input  logic        frame_done,
  input  logic [15:0] frame_failed_checks,
  input  logic        position_done,
  input  logic        beat_discarded,
  output logic [7:0]  frame_length,
  output logic        frame_length_valid
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE      = 32'h4C44_5043;
  localparam logic [7:0]  CONTROL_RESET = 8'd8;
  localparam logic [2:0]  SIZE_WORD     = 3'b010;

  localparam logic [2:0]  INDEX_ID             = 3'd0;
  localparam logic [2:0]  INDEX_CONTROL        = 3'd1;
  localparam logic [2:0]  INDEX_STATUS         = 3'd2;
  localparam logic [2:0]  INDEX_FRAME_COUNT    = 3'd3;
  localparam logic [2:0]  INDEX_POSITION_COUNT = 3'd4;
  localparam logic [2:0]  INDEX_SYNDROME_LAST  = 3'd5;
  localparam logic [2:0]  INDEX_SYNDROME_TOTAL = 3'd6;

  // -------------------------------------------------------------------------
  // Link resets
  // -------------------------------------------------------------------------

  // Both halves of each handshake are held in reset while either domain is
  // in reset, so a reset of one side alone restarts both halves from the
  // same state instead of leaving a stale toggle in flight.
  logic fabric_running;
  logic decoder_running;
  logic link_rst_n;
  logic link_hresetn;

  sync_bit u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (hresetn),
    .data_out (fabric_running)
  );

  sync_bit u_decoder_reset_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (rst_n),
    .data_out (decoder_running)
  );

  assign link_rst_n   = rst_n & fabric_running;
  assign link_hresetn = hresetn & decoder_running;

  // -------------------------------------------------------------------------
  // AHB-Lite transfers
  // -------------------------------------------------------------------------

  logic       address_phase;
  logic       bad_access;
  logic       write_pending_q;
  logic [2:0] index_q;
  logic       high_index_q;
  logic       error_first_q;
  logic       error_second_q;

  assign address_phase = ahb_sel & ahb_ready & ahb_trans[1];
  assign bad_access    = (ahb_size != SIZE_WORD) | (ahb_addr[1:0] != 2'd0) | (ahb_addr[11:6] != 6'd0) |
                         (ahb_addr[5] & (ahb_addr[4:2] != 3'd0));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending_q <= 1'b0;
      index_q         <= INDEX_ID;
      high_index_q    <= 1'b0;
      error_first_q   <= 1'b0;
      error_second_q  <= 1'b0;
    end else begin
      if (ahb_ready) begin
        write_pending_q <= address_phase & ~bad_access & ahb_write;
        index_q         <= ahb_addr[4:2];
        high_index_q    <= ahb_addr[5];
      end
      error_first_q  <= address_phase & bad_access;
      error_second_q <= error_first_q | (error_second_q & ~ahb_ready);
    end
  end

  // Forced high while in reset without waiting for an edge
  assign ahb_readyout = ~error_first_q | ~hresetn;
  assign ahb_resp     = error_first_q | error_second_q;

  // -------------------------------------------------------------------------
  // CONTROL
  // -------------------------------------------------------------------------

  logic [7:0] control_q;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      control_q <= CONTROL_RESET;
    else if (write_pending_q & ahb_ready & (index_q == INDEX_CONTROL))
      control_q <= ahb_wdata[7:0];
  end

  cdc_config u_cdc_config (
    .hclk               (hclk),
    .hresetn            (link_hresetn),
    .control_in         (control_q),
    .clk                (clk),
    .rst_n              (link_rst_n),
    .decoder_rst_n      (rst_n),
    .frame_length       (frame_length),
    .frame_length_valid (frame_length_valid)
  );

  // -------------------------------------------------------------------------
  // Status counters
  // -------------------------------------------------------------------------

  logic        frame_clk;
  logic        position_clk;
  logic        discard_clk;
  logic [31:0] frame_count_q;
  logic [15:0] syndrome_last_q;
  logic [31:0] syndrome_total_q;
  logic [31:0] position_count_q;
  logic [31:0] discard_count_q;
  logic [31:0] failed_frames_q;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_done),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (position_done),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (position_clk)
  );

  clock_gate u_discard_gate (
    .clk       (clk),
    .enable    (beat_discarded),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (discard_clk)
  );

  // Each counter is clocked only through its gate, so every edge outside
  // reset is one event and the increments carry no enable.
  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      frame_count_q    <= '0;
      syndrome_last_q  <= '0;
      syndrome_total_q <= '0;
      failed_frames_q  <= '0;
    end else begin
      frame_count_q    <= frame_count_q + 32'd1;
      syndrome_last_q  <= frame_failed_checks;
      syndrome_total_q <= syndrome_total_q + {16'd0, frame_failed_checks};
      failed_frames_q  <= failed_frames_q + {31'd0, frame_failed_checks != 16'd0};
    end
  end

  always_ff @(posedge position_clk) begin
    if (!rst_n)
      position_count_q <= '0;
    else
      position_count_q <= position_count_q + 32'd1;
  end

  always_ff @(posedge discard_clk) begin
    if (!rst_n)
      discard_count_q <= '0;
    else
      discard_count_q <= discard_count_q + 32'd1;
  end

  // -------------------------------------------------------------------------
  // Status copies on hclk
  // -------------------------------------------------------------------------

  logic [185:0] snapshot;
  logic [185:0] copy;
  logic         busy_copy;
  logic         hunting_copy;
  logic [7:0]   frame_length_in_use_copy;
  logic [31:0]  frame_count_copy;
  logic [31:0]  position_count_copy;
  logic [15:0]  syndrome_last_copy;
  logic [31:0]  syndrome_total_copy;
  logic [31:0]  discard_count_copy;
  logic [31:0]  failed_frames_copy;

  assign snapshot = {failed_frames_q,
                     discard_count_q,
                     syndrome_total_q,
                     syndrome_last_q,
                     position_count_q,
                     frame_count_q,
                     frame_length_in_use,
                     status_hunting,
                     status_busy};

  cdc_status u_cdc_status (
    .clk          (clk),
    .rst_n        (link_rst_n),
    .test_mode    (test_mode),
    .snapshot_in  (snapshot),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .link_hresetn (link_hresetn),
    .snapshot_out (copy)
  );

  assign {failed_frames_copy,
          discard_count_copy,
          syndrome_total_copy,
          syndrome_last_copy,
          position_count_copy,
          frame_count_copy,
          frame_length_in_use_copy,
          hunting_copy,
          busy_copy} = copy;

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  // FAILED_FRAMES sits above the first eight words. Bit 3 of the index is
  // kept in a register of its own, so the first eight decode as before.
  always_comb begin
    if (high_index_q)
      ahb_rdata = failed_frames_copy;
    else
      case (index_q)
        INDEX_ID:             ahb_rdata = ID_VALUE;
        INDEX_CONTROL:        ahb_rdata = {24'd0, control_q};
        INDEX_STATUS:         ahb_rdata = {16'd0, frame_length_in_use_copy, 6'd0, hunting_copy, busy_copy};
        INDEX_FRAME_COUNT:    ahb_rdata = frame_count_copy;
        INDEX_POSITION_COUNT: ahb_rdata = position_count_copy;
        INDEX_SYNDROME_LAST:  ahb_rdata = {16'd0, syndrome_last_copy};
        INDEX_SYNDROME_TOTAL: ahb_rdata = syndrome_total_copy;
        default:              ahb_rdata = discard_count_copy;
      endcase
  end

endmodule
