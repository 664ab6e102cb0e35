// ===========================================================================
// ldpc_mem.sv : engine macros, transmit queues and link registers
// ===========================================================================

module ldpc_mem
  import ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // sequencer
  input  logic [2:0]             slot_cycle,
  input  logic                   read_active,
  input  logic [5:0]             read_slot,
  input  logic                   read_bank,
  input  logic                   send_active,
  input  logic                   send_parity,
  input  logic                   arrive_active,
  input  logic                   arrive_parity,
  input  logic                   row_valid,
  input  logic                   row_parity,

  // channel load
  input  logic                   feed_valid,
  input  logic                   feed_bank,
  input  logic [7:0]             feed_addr,
  input  logic [CHAN_BITS-1:0]   feed_data,

  // variable node
  output logic [CHAN_BITS-1:0]   chan_word,
  output logic [LIST_BITS-1:0]   edge0_word,
  output logic [LIST_BITS-1:0]   edge1_word,
  input  logic [LIST_BITS-1:0]   edge0_list,
  input  logic [LIST_BITS-1:0]   edge1_list,

  // check node
  output logic [8*LIST_BITS-1:0] row_lists,
  input  logic                   cnu_valid,
  input  logic [5:0]             cnu_row,
  input  logic                   cnu_parity,
  input  logic [8*LIST_BITS-1:0] cnu_lists,

  // links
  input  logic                   v2c_in_valid,
  input  logic [LINK_BITS-1:0]   v2c_in_data,
  input  logic                   c2v_in_valid,
  input  logic [LINK_BITS-1:0]   c2v_in_data,
  output logic                   v2c_out_valid,
  output logic [LINK_BITS-1:0]   v2c_out_data,
  output logic                   c2v_out_valid,
  output logic [LINK_BITS-1:0]   c2v_out_data
);

  localparam logic [2:0] LAST_CYCLE = 3'(LIST_LEN - 1);
  localparam logic [2:0] BANK_FIRST = 3'd2;
  localparam logic [2:0] BANK_LAST  = 3'd5;

  // The variable node's lists of column c leave it 8 + c cycles after the
  // read slot starts, edge 1 four cycles after edge 0 when one sorter
  // serves both edges. The v2c lists arrive 4 + c cycles into the next slot.
  localparam int OWN_FIRST   = 8 - LIST_LEN;
  localparam int QUEUE_FIRST = (LIST_LEN >= 8) ? 4 : 8 - LIST_LEN;
  localparam int RAM_BITS    = 64;

  localparam logic [LIST_BITS-1:0] NO_INFO = {LIST_LEN{REL_ABSENT, {SYM_BITS{1'b0}}}};

  // lists from the link that arrive after the end of their slot
  logic arrive_late;

  if (LIST_LEN < 8) begin : g_late
    assign arrive_late = slot_cycle < 3'(8 - LIST_LEN);
  end else begin : g_in_slot
    assign arrive_late = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Channel banks
  // -------------------------------------------------------------------------
  // column c read in cycle 2 + c
  logic                 bank_read;
  logic [1:0]           bank_column;
  logic [5:0]           bank_node;
  logic [CHAN_BITS-1:0] bank_data [2];

  assign bank_read   = read_active && slot_cycle >= BANK_FIRST && slot_cycle <= BANK_LAST;
  assign bank_column = 2'(slot_cycle - BANK_FIRST);
  assign bank_node   = read_slot + a_offset(bank_column);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic feed_hit;
    logic read_hit;

    assign feed_hit = feed_valid && feed_bank == 1'(bank);
    assign read_hit = bank_read && read_bank == 1'(bank);

    ram_256x128 u_ram (
      .clk          (clk),
      .chip_enable  (feed_hit || read_hit),
      .write_enable (feed_hit),
      .address      (feed_hit ? feed_addr : {bank_column, bank_node}),
      .write_data   (feed_data),
      .read_data    (bank_data[bank])
    );
  end

  // The window never loads the decoding bank, and a feed write and a read
  // never meet in one macro.
  always @(posedge clk) begin
    if (rst_n && bank_read && feed_valid)
      feed_not_decoding: assert (feed_bank != read_bank);
  end

  // Read data to the variable node. Column 3 of the last slot of a step
  // arrives after the bank selection has changed when L is 6.
  logic data_bank_q;

  always_ff @(posedge clk) begin
    data_bank_q <= read_bank;
  end

  assign chan_word = bank_data[data_bank_q];

  // -------------------------------------------------------------------------
  // Check-message macros
  // -------------------------------------------------------------------------
  // two reads and two writes per slot
  logic                 c2v_accept;
  logic [5:0]           c2v_receive_row;
  logic [LIST_BITS-1:0] message_data [COLUMNS];
  logic [RAM_BITS-1:0]  message_word [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_message
    localparam logic [1:0] COLUMN = 2'(c);

    localparam logic [2:0] READ_EDGE0  = 3'(c + 1);
    localparam logic [2:0] READ_EDGE1  = 3'(c + 2);
    localparam logic [2:0] WRITE_EDGE0 = 3'((c + 3 < LIST_LEN) ? c + 3 : c - 1);
    localparam logic [2:0] WRITE_EDGE1 = 3'((c + 4) % LIST_LEN);

    logic [5:0]           read_node;
    logic [5:0]           own_node;
    logic [5:0]           remote_node;
    logic                 enable;
    logic                 write;
    logic [6:0]           address;
    logic [LIST_BITS-1:0] write_list;

    assign read_node   = read_slot + a_offset(COLUMN);
    assign own_node    = cnu_row + a_offset(COLUMN);
    assign remote_node = c2v_receive_row + a_offset(COLUMN) - d_offset(COLUMN);

    // Port schedule. The edge-1 write follows the c2v arrival, which wraps
    // into the next slot when L is below 8. At L = 6 the edge-0 write of
    // column 3 moves to cycle 2, where the check node already holds the row.
    always_comb begin
      enable     = 1'b0;
      write      = 1'b0;
      address    = {read_node, 1'b0};
      write_list = cnu_lists[c*LIST_BITS +: LIST_BITS];
      if (slot_cycle == READ_EDGE0) begin
        enable  = read_active;
      end else if (slot_cycle == READ_EDGE1) begin
        enable  = read_active;
        address = {read_node, 1'b1};
      end else if (slot_cycle == WRITE_EDGE0) begin
        enable  = cnu_valid;
        write   = cnu_valid;
        address = {own_node, 1'b0};
      end else if (slot_cycle == WRITE_EDGE1) begin
        enable     = c2v_accept;
        write      = c2v_accept;
        address    = {remote_node, 1'b1};
        write_list = c2v_in_data[LIST_BITS-1:0];
      end
    end

    ram_128x64 u_ram (
      .clk          (clk),
      .chip_enable  (enable),
      .write_enable (write),
      .address      (address),
      .write_data   (RAM_BITS'(write_list)),
      .read_data    (message_word[c])
    );

    assign message_data[c] = message_word[c][LIST_BITS-1:0];
  end

  // edge 0 of column c in cycle 2 + c, edge 1 in cycle 3 + c, which wraps
  // into the next slot for column 3 when L is 6
  logic [1:0] edge1_column;

  assign edge1_column = 2'((slot_cycle >= 3'd3) ? slot_cycle - 3'd3 : slot_cycle + 3'(LIST_LEN - 3));
  assign edge0_word   = message_data[2'(slot_cycle - 3'd2)];
  assign edge1_word   = message_data[edge1_column];

  // -------------------------------------------------------------------------
  // Row lists
  // -------------------------------------------------------------------------
  // Own edge-0 lists of column c arrive OWN_FIRST + c cycles into the slot
  // after the read, and the lists from the previous position 4 + c cycles
  // into it. The check node takes the row OWN_FIRST cycles into the slot
  // after that, just after the last v2c list. Below L = 8 the two kinds
  // overlap, so the own lists wait in a gated register of their own.
  logic                 own_shift;
  logic                 own_clk;
  logic                 v2c_active;
  logic                 v2c_parity;
  logic                 v2c_accept;
  logic [LIST_BITS-1:0] own_list    [COLUMNS];
  logic [LIST_BITS-1:0] remote_list [COLUMNS];

  assign own_shift = arrive_active && 3'(slot_cycle - 3'(OWN_FIRST)) < 3'(COLUMNS);

  clock_gate u_own_gate (
    .clk       (clk),
    .enable    (own_shift),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .gated_clk (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_list[0] <= edge0_list;
    for (int k = 1; k < COLUMNS; k++)
      own_list[k] <= own_list[k-1];
  end

  // v2c lists that wrap into the slot after belong to the row record
  assign v2c_active = arrive_late ? row_valid : arrive_active;
  assign v2c_parity = arrive_late ? row_parity : arrive_parity;
  assign v2c_accept = v2c_in_valid && v2c_active && v2c_in_data[LIST_BITS] == v2c_parity;

  always_ff @(posedge clk) begin
    remote_list[0] <= v2c_accept ? v2c_in_data[LIST_BITS-1:0] : NO_INFO;
    for (int k = 1; k < COLUMNS; k++)
      remote_list[k] <= remote_list[k-1];
  end

  // U'0 is the oldest
  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      row_lists[k*LIST_BITS +: LIST_BITS]           = own_list[COLUMNS-1-k];
      row_lists[(COLUMNS+k)*LIST_BITS +: LIST_BITS] = remote_list[COLUMNS-1-k];
    end
  end

  // parity check at the receiver
  always @(posedge clk) begin
    if (rst_n && v2c_in_valid) begin
      v2c_in_timing: assert ((slot_cycle >= 3'd4 || arrive_late) && v2c_active);
      v2c_in_parity: assert (v2c_in_data[LIST_BITS] == v2c_parity);
    end
  end

  // -------------------------------------------------------------------------
  // Transmit queues
  // -------------------------------------------------------------------------
  // Edge-1 lists of column c arrive in cycle QUEUE_FIRST + c of the slot
  // after the read. The queue shifts only then, which delays column c by
  // d_c active slots whatever the wait between steps.
  logic [LIST_BITS-1:0] queue_head [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_queue
    localparam int DEPTH = int'(d_offset(2'(c)));

    logic                 shift;
    logic                 queue_clk;
    logic [LIST_BITS-1:0] stage [DEPTH];

    assign shift = arrive_active && slot_cycle == 3'(QUEUE_FIRST + c);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (shift),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      stage[0] <= edge1_list;
      for (int k = 1; k < DEPTH; k++)
        stage[k] <= stage[k-1];
    end

    assign queue_head[c] = stage[DEPTH-1];
  end

  // -------------------------------------------------------------------------
  // Variable-to-check output
  // -------------------------------------------------------------------------
  // column c in cycle c of the next slot, before the queue shifts
  logic       send_phase;
  logic [1:0] send_column;

  assign send_phase  = slot_cycle == LAST_CYCLE || slot_cycle < 3'd3;
  assign send_column = (slot_cycle == LAST_CYCLE) ? 2'd0 : slot_cycle[1:0] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      v2c_out_valid <= 1'b0;
    else
      v2c_out_valid <= send_phase && send_active;
  end

  always_ff @(posedge clk) begin
    v2c_out_data <= {send_parity, queue_head[send_column]};
  end

  // -------------------------------------------------------------------------
  // Check-to-variable output
  // -------------------------------------------------------------------------
  // The check node holds a row for one slot. C4 leaves straight from it in
  // cycle 0 of the next slot, and C5 to C7 follow from c2v_hold.
  logic                 c2v_send_valid;
  logic                 c2v_send_parity;
  logic [5:0]           c2v_send_row;
  logic [LIST_BITS-1:0] c2v_hold [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2v_send_valid <= 1'b0;
      c2v_out_valid  <= 1'b0;
    end else begin
      if (slot_cycle == LAST_CYCLE) begin
        c2v_send_valid <= cnu_valid;
        c2v_out_valid  <= cnu_valid;
      end else begin
        c2v_out_valid  <= c2v_send_valid && slot_cycle < 3'd3;
      end
    end
  end

  // c2v_hold[2] reloads every cycle and is read only by the first shift
  always_ff @(posedge clk) begin
    if (slot_cycle == LAST_CYCLE) begin
      c2v_send_row    <= cnu_row;
      c2v_send_parity <= cnu_parity;
      c2v_out_data    <= {cnu_parity, cnu_lists[4*LIST_BITS +: LIST_BITS]};
      c2v_hold[0]     <= cnu_lists[5*LIST_BITS +: LIST_BITS];
      c2v_hold[1]     <= cnu_lists[6*LIST_BITS +: LIST_BITS];
    end else begin
      c2v_out_data    <= {c2v_send_parity, c2v_hold[0]};
      c2v_hold[0]     <= c2v_hold[1];
      c2v_hold[1]     <= c2v_hold[2];
    end
    c2v_hold[2] <= cnu_lists[7*LIST_BITS +: LIST_BITS];
  end

  // -------------------------------------------------------------------------
  // Check-to-variable input
  // -------------------------------------------------------------------------
  // The next position returns the lists of the same row 4 to 7 cycles into
  // the slot in which they leave. The receive record is taken from the send
  // record in cycle 3, so it still holds the row when the last lists wrap
  // into the next slot at L below 8.
  logic c2v_receive_valid;
  logic c2v_receive_parity;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c2v_receive_valid <= 1'b0;
    else if (slot_cycle == 3'd3)
      c2v_receive_valid <= c2v_send_valid;
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == 3'd3) begin
      c2v_receive_row    <= c2v_send_row;
      c2v_receive_parity <= c2v_send_parity;
    end
  end

  assign c2v_accept = c2v_in_valid && c2v_receive_valid && c2v_in_data[LIST_BITS] == c2v_receive_parity;

  // parity check at the receiver
  always @(posedge clk) begin
    if (rst_n && c2v_in_valid) begin
      c2v_in_timing: assert ((slot_cycle >= 3'd4 || arrive_late) && c2v_receive_valid);
      c2v_in_parity: assert (c2v_in_data[LIST_BITS] == c2v_receive_parity);
    end
  end

endmodule
