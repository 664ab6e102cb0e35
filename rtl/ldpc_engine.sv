// ===========================================================================
// ldpc_engine.sv : engine partition, one coupled position
// ===========================================================================

module ldpc_engine
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 feed_valid,
  input  logic                 feed_bank,
  input  logic [7:0]           feed_addr,
  input  logic [CHAN_BITS-1:0] feed_data,

  output logic                 v2c_out_valid,
  output logic [LINK_BITS-1:0] v2c_out_data,
  input  logic                 c2v_in_valid,
  input  logic [LINK_BITS-1:0] c2v_in_data,

  input  logic                 v2c_in_valid,
  input  logic [LINK_BITS-1:0] v2c_in_data,
  output logic                 c2v_out_valid,
  output logic [LINK_BITS-1:0] c2v_out_data,

  input  logic                 ctl_step,
  input  logic [1:0]           ctl_role,
  input  logic                 ctl_bank,

  output logic                 hd_valid,
  output logic [7:0]           hd_index,
  output logic [SYM_BITS-1:0]  hd_symbol,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // -------------------------------------------------------------------------
  // Reset register
  // -------------------------------------------------------------------------
  // The port reset feeds one flop, like every other input. It reaches the
  // clock-gate enables through it, because those gates see an early clock.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------
  logic                 feed_valid_q;
  logic                 feed_bank_q;
  logic [7:0]           feed_addr_q;
  logic [CHAN_BITS-1:0] feed_data_q;
  logic                 v2c_in_valid_q;
  logic [LINK_BITS-1:0] v2c_in_data_q;
  logic                 c2v_in_valid_q;
  logic [LINK_BITS-1:0] c2v_in_data_q;
  logic                 ctl_step_q;
  logic [1:0]           ctl_role_q;
  logic                 ctl_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      feed_valid_q   <= 1'b0;
      v2c_in_valid_q <= 1'b0;
      c2v_in_valid_q <= 1'b0;
      ctl_step_q     <= 1'b0;
      ctl_role_q     <= '0;
      ctl_bank_q     <= 1'b0;
    end else begin
      feed_valid_q   <= feed_valid;
      v2c_in_valid_q <= v2c_in_valid;
      c2v_in_valid_q <= c2v_in_valid;
      ctl_step_q     <= ctl_step;
      ctl_role_q     <= ctl_role;
      ctl_bank_q     <= ctl_bank;
    end
  end

  always_ff @(posedge clk) begin
    feed_bank_q   <= feed_bank;
    feed_addr_q   <= feed_addr;
    feed_data_q   <= feed_data;
    v2c_in_data_q <= v2c_in_data;
    c2v_in_data_q <= c2v_in_data;
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------
  logic [2:0] slot_cycle;
  logic       read_active;
  logic [5:0] read_slot;
  logic       first_step;
  logic       edge1_pass;
  logic       send_active;
  logic       send_parity;
  logic       arrive_active;
  logic       arrive_parity;
  logic       row_valid;
  logic [5:0] row_index;
  logic       row_parity;

  ldpc_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .step          (ctl_step_q),
    .role          (ctl_role_q),
    .slot_cycle    (slot_cycle),
    .read_active   (read_active),
    .read_slot     (read_slot),
    .first_step    (first_step),
    .edge1_pass    (edge1_pass),
    .send_active   (send_active),
    .send_parity   (send_parity),
    .arrive_active (arrive_active),
    .arrive_parity (arrive_parity),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_parity    (row_parity),
    .hd_valid      (hd_valid),
    .hd_index      (hd_index)
  );

  // -------------------------------------------------------------------------
  // Variable node
  // -------------------------------------------------------------------------
  logic [CHAN_BITS-1:0] chan_word;
  logic [LIST_BITS-1:0] edge0_word;
  logic [LIST_BITS-1:0] edge1_word;
  logic [LIST_BITS-1:0] edge0_list;
  logic [LIST_BITS-1:0] edge1_list;

  ldpc_vnu u_vnu (
    .clk        (clk),
    .chan_word  (chan_word),
    .edge0_word (edge0_word),
    .edge1_word (edge1_word),
    .first_step (first_step),
    .edge1_pass (edge1_pass),
    .edge0_list (edge0_list),
    .edge1_list (edge1_list),
    .decision   (hd_symbol)
  );

  // -------------------------------------------------------------------------
  // Check node
  // -------------------------------------------------------------------------
  // The row is complete 8 cycles after the slot in which its v2c lists
  // leave starts, so the check node's slots lag the engine's by 8 - L.
  localparam logic [2:0] CNU_CYCLE = 3'(8 % LIST_LEN);

  logic [8*LIST_BITS-1:0] row_lists;
  logic                   cnu_valid;
  logic [5:0]             cnu_row;
  logic                   cnu_parity;
  logic [8*LIST_BITS-1:0] cnu_lists;

  ldpc_cnu u_cnu (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .test_mode  (test_mode),
    .slot_start (slot_cycle == CNU_CYCLE),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_parity (row_parity),
    .row_lists  (row_lists),
    .out_valid  (cnu_valid),
    .out_row    (cnu_row),
    .out_parity (cnu_parity),
    .out_lists  (cnu_lists)
  );

  // -------------------------------------------------------------------------
  // Memories and links
  // -------------------------------------------------------------------------
  ldpc_mem u_mem (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .test_mode     (test_mode),
    .slot_cycle    (slot_cycle),
    .read_active   (read_active),
    .read_slot     (read_slot),
    .read_bank     (ctl_bank_q),
    .send_active   (send_active),
    .send_parity   (send_parity),
    .arrive_active (arrive_active),
    .arrive_parity (arrive_parity),
    .row_valid     (row_valid),
    .row_parity    (row_parity),
    .feed_valid    (feed_valid_q),
    .feed_bank     (feed_bank_q),
    .feed_addr     (feed_addr_q),
    .feed_data     (feed_data_q),
    .chan_word     (chan_word),
    .edge0_word    (edge0_word),
    .edge1_word    (edge1_word),
    .edge0_list    (edge0_list),
    .edge1_list    (edge1_list),
    .row_lists     (row_lists),
    .cnu_valid     (cnu_valid),
    .cnu_row       (cnu_row),
    .cnu_parity    (cnu_parity),
    .cnu_lists     (cnu_lists),
    .v2c_in_valid  (v2c_in_valid_q),
    .v2c_in_data   (v2c_in_data_q),
    .c2v_in_valid  (c2v_in_valid_q),
    .c2v_in_data   (c2v_in_data_q),
    .v2c_out_valid (v2c_out_valid),
    .v2c_out_data  (v2c_out_data),
    .c2v_out_valid (c2v_out_valid),
    .c2v_out_data  (c2v_out_data)
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------
  // The chains are stitched after placement
  assign scan_out = '0;

endmodule
