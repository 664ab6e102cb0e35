// ===========================================================================
// ldpc_tile.sv : decoder tile top with four engines and the spine
// ===========================================================================

module ldpc_tile
  import ldpc_pkg::*;
(
  // decoder clock
  input  logic         clk,
  input  logic         rst_n,

  // channel input
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic         llr_first,
  input  logic [47:0]  llr_data,

  // decoded output
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         dec_first,
  output logic [31:0]  dec_data,

  // pass-through bus
  input  logic [511:0] tx_in,
  output logic [511:0] tx_out,

  // fabric clock and AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                      synchronized_rst_n;
  logic                      spine_rst_n;
  logic                      engine_rst_n;

  logic [3:0]                feed_valid;
  logic [3:0]                feed_bank;
  logic [3:0][7:0]           feed_addr;
  logic [3:0][CHAN_BITS-1:0] feed_data;
  logic [3:0]                v2c_out_valid;
  logic [3:0][LINK_BITS-1:0] v2c_out_data;
  logic [3:0]                v2c_in_valid;
  logic [3:0][LINK_BITS-1:0] v2c_in_data;
  logic [3:0]                c2v_out_valid;
  logic [3:0][LINK_BITS-1:0] c2v_out_data;
  logic [3:0]                c2v_in_valid;
  logic [3:0][LINK_BITS-1:0] c2v_in_data;
  logic [3:0]                ctl_step;
  logic [3:0][1:0]           ctl_role;
  logic [3:0]                ctl_bank;
  logic [3:0]                hd_valid;
  logic [3:0][7:0]           hd_index;
  logic [3:0][SYM_BITS-1:0]  hd_symbol;

  logic                      position_ready;
  logic                      position_first;
  logic                      position_terminating;
  logic                      position_taken;
  logic [1:0]                load_engine;
  logic                      load_bank;
  logic [1:0]                buffer_free;
  logic [2:0]                slot_cycle;
  logic [5:0]                active_slot;
  logic                      active_parity;
  logic                      row_valid;
  logic [5:0]                row_index;
  logic                      row_parity;
  logic [3:0]                step_newest;
  logic [7:0]                step_first;
  logic [7:0]                step_data;
  logic [7:0]                step_terminating;
  logic [SYM_BITS-1:0]       previous_decision;

  logic [7:0]                frame_length;
  logic                      frame_length_valid;
  logic [7:0]                frame_length_in_use;
  logic                      hunting;
  logic                      beat_discarded;
  logic                      intake_busy;
  logic                      window_busy;
  logic                      output_busy;
  logic                      frame_done;
  logic [15:0]               frame_failed_checks;
  logic                      position_done;

  // -------------------------------------------------------------------------
  // Decoder reset
  // -------------------------------------------------------------------------
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (synchronized_rst_n)
  );

  // These two registers carry the reset itself, so they have none of their own.
  // Each engine registers its reset once more at its input, which keeps its
  // slot counter one cycle behind the window's, as ctl_step is.
  always_ff @(posedge clk) begin
    spine_rst_n  <= synchronized_rst_n;
    engine_rst_n <= synchronized_rst_n;
  end

  // -------------------------------------------------------------------------
  // Engines
  // -------------------------------------------------------------------------
  ldpc_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .feed_valid    (feed_valid[0]),
    .feed_bank     (feed_bank[0]),
    .feed_addr     (feed_addr[0]),
    .feed_data     (feed_data[0]),
    .v2c_out_valid (v2c_out_valid[0]),
    .v2c_out_data  (v2c_out_data[0]),
    .c2v_in_valid  (c2v_in_valid[0]),
    .c2v_in_data   (c2v_in_data[0]),
    .v2c_in_valid  (v2c_in_valid[0]),
    .v2c_in_data   (v2c_in_data[0]),
    .c2v_out_valid (c2v_out_valid[0]),
    .c2v_out_data  (c2v_out_data[0]),
    .ctl_step      (ctl_step[0]),
    .ctl_role      (ctl_role[0]),
    .ctl_bank      (ctl_bank[0]),
    .hd_valid      (hd_valid[0]),
    .hd_index      (hd_index[0]),
    .hd_symbol     (hd_symbol[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  ldpc_engine u_engine1 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .feed_valid    (feed_valid[1]),
    .feed_bank     (feed_bank[1]),
    .feed_addr     (feed_addr[1]),
    .feed_data     (feed_data[1]),
    .v2c_out_valid (v2c_out_valid[1]),
    .v2c_out_data  (v2c_out_data[1]),
    .c2v_in_valid  (c2v_in_valid[1]),
    .c2v_in_data   (c2v_in_data[1]),
    .v2c_in_valid  (v2c_in_valid[1]),
    .v2c_in_data   (v2c_in_data[1]),
    .c2v_out_valid (c2v_out_valid[1]),
    .c2v_out_data  (c2v_out_data[1]),
    .ctl_step      (ctl_step[1]),
    .ctl_role      (ctl_role[1]),
    .ctl_bank      (ctl_bank[1]),
    .hd_valid      (hd_valid[1]),
    .hd_index      (hd_index[1]),
    .hd_symbol     (hd_symbol[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  ldpc_engine u_engine2 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .feed_valid    (feed_valid[2]),
    .feed_bank     (feed_bank[2]),
    .feed_addr     (feed_addr[2]),
    .feed_data     (feed_data[2]),
    .v2c_out_valid (v2c_out_valid[2]),
    .v2c_out_data  (v2c_out_data[2]),
    .c2v_in_valid  (c2v_in_valid[2]),
    .c2v_in_data   (c2v_in_data[2]),
    .v2c_in_valid  (v2c_in_valid[2]),
    .v2c_in_data   (v2c_in_data[2]),
    .c2v_out_valid (c2v_out_valid[2]),
    .c2v_out_data  (c2v_out_data[2]),
    .ctl_step      (ctl_step[2]),
    .ctl_role      (ctl_role[2]),
    .ctl_bank      (ctl_bank[2]),
    .hd_valid      (hd_valid[2]),
    .hd_index      (hd_index[2]),
    .hd_symbol     (hd_symbol[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  ldpc_engine u_engine3 (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .feed_valid    (feed_valid[3]),
    .feed_bank     (feed_bank[3]),
    .feed_addr     (feed_addr[3]),
    .feed_data     (feed_data[3]),
    .v2c_out_valid (v2c_out_valid[3]),
    .v2c_out_data  (v2c_out_data[3]),
    .c2v_in_valid  (c2v_in_valid[3]),
    .c2v_in_data   (c2v_in_data[3]),
    .v2c_in_valid  (v2c_in_valid[3]),
    .v2c_in_data   (v2c_in_data[3]),
    .c2v_out_valid (c2v_out_valid[3]),
    .c2v_out_data  (c2v_out_data[3]),
    .ctl_step      (ctl_step[3]),
    .ctl_role      (ctl_role[3]),
    .ctl_bank      (ctl_bank[3]),
    .hd_valid      (hd_valid[3]),
    .hd_index      (hd_index[3]),
    .hd_symbol     (hd_symbol[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // spine chains are stitched by the flow
  assign scan_out[19:16] = '0;

  // -------------------------------------------------------------------------
  // Spine
  // -------------------------------------------------------------------------
  ldpc_intake u_intake (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .port_rst_n           (synchronized_rst_n),
    .llr_valid            (llr_valid),
    .llr_ready            (llr_ready),
    .llr_first            (llr_first),
    .llr_data             (llr_data),
    .frame_length         (frame_length),
    .frame_length_valid   (frame_length_valid),
    .frame_length_in_use  (frame_length_in_use),
    .hunting              (hunting),
    .beat_discarded       (beat_discarded),
    .busy                 (intake_busy),
    .position_ready       (position_ready),
    .position_first       (position_first),
    .position_terminating (position_terminating),
    .position_taken       (position_taken),
    .load_engine          (load_engine),
    .load_bank            (load_bank),
    .feed_valid           (feed_valid),
    .feed_bank            (feed_bank),
    .feed_addr            (feed_addr),
    .feed_data            (feed_data)
  );

  ldpc_window u_window (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .position_ready       (position_ready),
    .position_first       (position_first),
    .position_terminating (position_terminating),
    .position_taken       (position_taken),
    .load_engine          (load_engine),
    .load_bank            (load_bank),
    .buffer_free          (buffer_free),
    .slot_cycle           (slot_cycle),
    .active_slot          (active_slot),
    .active_parity        (active_parity),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .row_parity           (row_parity),
    .step_newest          (step_newest),
    .step_first           (step_first),
    .step_data            (step_data),
    .step_terminating     (step_terminating),
    .busy                 (window_busy),
    .ctl_step             (ctl_step),
    .ctl_role             (ctl_role),
    .ctl_bank             (ctl_bank)
  );

  ldpc_coupling u_coupling (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .step_newest          (step_newest),
    .step_first           (step_first),
    .step_terminating     (step_terminating),
    .previous_decision    (previous_decision),
    .v2c_out_valid        (v2c_out_valid),
    .v2c_out_data         (v2c_out_data),
    .v2c_in_valid         (v2c_in_valid),
    .v2c_in_data          (v2c_in_data),
    .c2v_out_valid        (c2v_out_valid),
    .c2v_out_data         (c2v_out_data),
    .c2v_in_valid         (c2v_in_valid),
    .c2v_in_data          (c2v_in_data)
  );

  ldpc_hd u_hd (
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .port_rst_n           (synchronized_rst_n),
    .test_mode            (test_mode),
    .slot_cycle           (slot_cycle),
    .active_slot          (active_slot),
    .active_parity        (active_parity),
    .row_valid            (row_valid),
    .row_index            (row_index),
    .row_parity           (row_parity),
    .step_newest          (step_newest),
    .step_first           (step_first),
    .step_data            (step_data),
    .step_terminating     (step_terminating),
    .buffer_free          (buffer_free),
    .busy                 (output_busy),
    .hd_valid             (hd_valid),
    .hd_index             (hd_index),
    .hd_symbol            (hd_symbol),
    .previous_decision    (previous_decision),
    .dec_valid            (dec_valid),
    .dec_ready            (dec_ready),
    .dec_first            (dec_first),
    .dec_data             (dec_data),
    .frame_done           (frame_done),
    .frame_failed_checks  (frame_failed_checks),
    .position_done        (position_done)
  );

  ldpc_regs u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_sel              (ahb_sel),
    .ahb_addr             (ahb_addr),
    .ahb_trans            (ahb_trans),
    .ahb_write            (ahb_write),
    .ahb_size             (ahb_size),
    .ahb_wdata            (ahb_wdata),
    .ahb_ready            (ahb_ready),
    .ahb_readyout         (ahb_readyout),
    .ahb_resp             (ahb_resp),
    .ahb_rdata            (ahb_rdata),
    .test_mode            (test_mode),
    .clk                  (clk),
    .rst_n                (spine_rst_n),
    .status_busy          (intake_busy | window_busy | output_busy),
    .status_hunting       (hunting),
    .frame_length_in_use  (frame_length_in_use),
    .frame_done           (frame_done),
    .frame_failed_checks  (frame_failed_checks),
    .position_done        (position_done),
    .beat_discarded       (beat_discarded),
    .frame_length         (frame_length),
    .frame_length_valid   (frame_length_valid)
  );

  ldpc_passthru u_passthru (
    .clk                  (clk),
    .tx_in                (tx_in),
    .tx_out               (tx_out)
  );

endmodule
