// ===========================================================================
// ldpc_hd.sv : decision buffers, syndrome and decoded output
// ===========================================================================

module ldpc_hd
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      test_mode,

  // window
  input  logic [2:0]                slot_cycle,
  input  logic [5:0]                active_slot,
  input  logic                      active_parity,
  input  logic                      row_valid,
  input  logic [5:0]                row_index,
  input  logic                      row_parity,
  input  logic [3:0]                step_newest,
  input  logic [7:0]                step_first,
  input  logic [7:0]                step_data,
  input  logic [7:0]                step_terminating,
  output logic [1:0]                buffer_free,
  output logic                      busy,

  // engine decisions
  input  logic [3:0]                hd_valid,
  input  logic [3:0][7:0]           hd_index,
  input  logic [3:0][SYM_BITS-1:0]  hd_symbol,

  // coupling
  output logic [SYM_BITS-1:0]       previous_decision,

  // decoded output
  output logic                      dec_valid,
  input  logic                      dec_ready,
  output logic                      dec_first,
  output logic [31:0]               dec_data,

  // status
  output logic                      frame_done,
  output logic [15:0]               frame_failed_checks,
  output logic                      position_done
);

  localparam logic [2:0] LAST_CYCLE = 3'(LIST_LEN - 1);
  localparam logic [5:0] LAST_SLOT  = 6'(SLOTS - 1);
  localparam int         BEATS      = SYMBOLS / 8;
  localparam int         WORD_BITS  = 8 * SYM_BITS;

  // The engines' decisions come 8 - L cycles later in the slot than the
  // v2c lists, so the row record and the coupling decision wait as long.
  localparam int         LAG        = 8 - LIST_LEN;

  // -------------------------------------------------------------------------
  // Decision stations
  // -------------------------------------------------------------------------
  logic [3:0]            station_valid_q;
  logic [4*8-1:0]        station_index_q;
  logic [4*SYM_BITS-1:0] station_symbol_q;

  for (genvar engine = 0; engine < 4; engine++) begin : g_station
    always_ff @(posedge clk) begin
      if (!rst_n)
        station_valid_q[engine] <= 1'b0;
      else
        station_valid_q[engine] <= hd_valid[engine];
    end

    always_ff @(posedge clk) begin
      station_index_q[8*engine +: 8]                <= hd_index[engine];
      station_symbol_q[SYM_BITS*engine +: SYM_BITS] <= hd_symbol[engine];
    end
  end

  // -------------------------------------------------------------------------
  // Row record of the decisions
  // -------------------------------------------------------------------------
  logic       decided_valid;
  logic [5:0] decided_index;
  logic       decided_parity;

  if (LAG > 0) begin : g_lag
    logic [LAG-1:0]      valid_q;
    logic [LAG-1:0][5:0] index_q;
    logic [LAG-1:0]      parity_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q[0] <= row_valid;
        for (int k = 1; k < LAG; k++)
          valid_q[k] <= valid_q[k-1];
      end
    end

    always_ff @(posedge clk) begin
      index_q[0]  <= row_index;
      parity_q[0] <= row_parity;
      for (int k = 1; k < LAG; k++) begin
        index_q[k]  <= index_q[k-1];
        parity_q[k] <= parity_q[k-1];
      end
    end

    assign decided_valid  = valid_q[LAG-1];
    assign decided_index  = index_q[LAG-1];
    assign decided_parity = parity_q[LAG-1];
  end else begin : g_no_lag
    assign decided_valid  = row_valid;
    assign decided_index  = row_index;
    assign decided_parity = row_parity;
  end

  // -------------------------------------------------------------------------
  // Oldest engine's decision
  // -------------------------------------------------------------------------
  logic [1:0]          oldest_engine;
  logic [2:0]          oldest_entry;
  logic [7:0]          oldest_index;
  logic                decision_valid_q;
  logic [1:0]          decision_column_q;
  logic [5:0]          decision_node_q;
  logic [SYM_BITS-1:0] decision_symbol_q;
  logic                decision_parity_q;
  logic                decision_data_q;
  logic                decision_first_q;
  logic                decision_terminating_q;
  logic                decision_first_row_q;
  logic                decision_last_row_q;

  assign oldest_engine = step_newest[2*decided_parity +: 2] + 2'd1;
  assign oldest_entry  = {decided_parity, oldest_engine};
  assign oldest_index  = station_index_q[8*oldest_engine +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      decision_valid_q <= 1'b0;
    else
      decision_valid_q <= decided_valid & station_valid_q[oldest_engine];
  end

  always_ff @(posedge clk) begin
    decision_column_q      <= oldest_index[7:6];
    decision_node_q        <= oldest_index[5:0];
    decision_symbol_q      <= station_symbol_q[SYM_BITS*oldest_engine +: SYM_BITS];
    decision_parity_q      <= decided_parity;
    decision_data_q        <= step_data[oldest_entry];
    decision_first_q       <= step_first[oldest_entry];
    decision_terminating_q <= step_terminating[oldest_entry];
    decision_first_row_q   <= decided_index == 6'd0;
    decision_last_row_q    <= decided_index == LAST_SLOT;
  end

  // the buffers are shift registers, so decisions must come in row order
  assert property (@(posedge clk)
    !rst_n || !decision_valid_q || decision_node_q == 6'(decided_index + a_offset(decision_column_q)));

  // -------------------------------------------------------------------------
  // Decision buffers
  // -------------------------------------------------------------------------
  // Each column group of a buffer shifts in one decision per row, so after
  // row 63 entry i holds node (63 - i + a_c) mod 64. The read words below are
  // wired to those fixed positions. A buffer shifts again only from slot 1 of
  // the step after next, and the last coupling read of it comes in the slot
  // before, so no read sees a shifted column.
  logic [1:0][BEATS-1:0][WORD_BITS-1:0] buffer_word;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic                          shift_enable;
      logic                          shift_clock;
      logic [LIFT-1:0][SYM_BITS-1:0] entry_q;

      assign shift_enable = decision_valid_q
                          & (decision_parity_q == 1'(buffer))
                          & (decision_column_q == 2'(column));

      clock_gate u_shift_gate (
        .clk       (clk),
        .enable    (shift_enable),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .gated_clk (shift_clock)
      );

      always_ff @(posedge shift_clock) begin
        entry_q <= {entry_q[LIFT-2:0], decision_symbol_q};
      end

      for (genvar node = 0; node < LIFT; node++) begin : g_node
        localparam int POSITION = (LIFT - 1 - node + int'(a_offset(2'(column)))) % LIFT;
        assign buffer_word[buffer][(LIFT / 8) * column + node / 8][SYM_BITS * (node % 8) +: SYM_BITS]
          = entry_q[POSITION];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------
  // Every read is selected one cycle ahead into a one-hot register and its
  // word is registered. Node (c, r + a_c - d_c) of the previous position is
  // read two cycles before the v2c list of row r, column c crosses the
  // coupling registers, in cycles L-1 and 0 to 2. Output beats are read in
  // cycle 3, and at L = 8 also in cycle 6, and loaded one cycle later, so a
  // load never changes the beat of a read already selected.
  localparam logic [2:0] PRE_LAST_CYCLE = 3'(LIST_LEN - 2);

  logic [1:0]            pending_q;
  logic [1:0]            first_q;
  logic [2:0]            next_cycle;
  logic                  coupling_next;
  logic                  output_next;
  logic [1:0]            read_column_next;
  logic [5:0]            read_row_next;
  logic                  read_parity_next;
  logic [5:0]            read_node_next;
  logic [BEATS-1:0]      coupling_word;
  logic [1:0][BEATS-1:0] read_select_q;
  logic [2:0]            coupling_symbol_q;
  logic [2:0]            word_symbol_q;
  logic [WORD_BITS-1:0]  read_data;
  logic [WORD_BITS-1:0]  read_word_q;
  logic                  output_read_q;
  logic                  output_ready_q;
  logic [BEATS-1:0]      output_word_q;
  logic                  output_parity_q;

  assign next_cycle    = slot_cycle == LAST_CYCLE ? 3'd0 : slot_cycle + 3'd1;
  assign coupling_next = next_cycle == LAST_CYCLE || next_cycle < 3'd3;
  assign output_next   = (next_cycle == 3'd3 || (LIST_LEN == 8 && next_cycle == PRE_LAST_CYCLE))
                       & pending_q[output_parity_q];

  // reads in cycles L-1 and 0 are set up while row r is still the active slot
  always_comb begin
    if (slot_cycle == PRE_LAST_CYCLE || slot_cycle == LAST_CYCLE) begin
      read_row_next    = active_slot;
      read_parity_next = active_parity;
    end else begin
      read_row_next    = row_index;
      read_parity_next = row_parity;
    end
    if (next_cycle == LAST_CYCLE)
      read_column_next = 2'd0;
    else
      read_column_next = next_cycle[1:0] + 2'd1;
  end

  assign read_node_next = read_row_next + a_offset(read_column_next) - d_offset(read_column_next);
  assign coupling_word  = BEATS'(1) << {read_column_next, read_node_next[5:3]};

  always_ff @(posedge clk) begin
    if (coupling_next) begin
      read_select_q[0] <= read_parity_next ? coupling_word : '0;
      read_select_q[1] <= read_parity_next ? '0 : coupling_word;
    end else if (output_next) begin
      read_select_q[0] <= output_parity_q ? '0 : output_word_q;
      read_select_q[1] <= output_parity_q ? output_word_q : '0;
    end else begin
      read_select_q <= '0;
    end
    coupling_symbol_q <= read_node_next[2:0];
    word_symbol_q     <= coupling_symbol_q;
  end

  for (genvar bit_index = 0; bit_index < WORD_BITS; bit_index++) begin : g_read
    logic [1:0][BEATS-1:0] candidates;
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      for (genvar word = 0; word < BEATS; word++) begin : g_word
        assign candidates[buffer][word] = buffer_word[buffer][word][bit_index];
      end
    end
    assign read_data[bit_index] = |(candidates & read_select_q);
  end

  always_ff @(posedge clk) begin
    read_word_q       <= read_data;
    previous_decision <= read_word_q[SYM_BITS * word_symbol_q +: SYM_BITS];
  end

  // -------------------------------------------------------------------------
  // Syndrome
  // -------------------------------------------------------------------------
  logic [LAG:0][SYM_BITS-1:0] previous_delayed_q;
  logic [SYM_BITS-1:0] previous_term;
  logic [SYM_BITS-1:0] own_term;
  logic [SYM_BITS-1:0] syndrome_q;
  logic                row_done_q;
  logic                row_parity_q;
  logic                row_data_q;
  logic                row_first_q;
  logic                row_terminating_q;
  logic                row_first_row_q;
  logic                row_last_q;
  logic                row_failed;
  logic [15:0]         frame_checks_q;
  logic [15:0]         frame_checks_next;
  logic                output_switch;
  logic                output_load;
  logic                dec_last_q;

  always_ff @(posedge clk) begin
    previous_delayed_q[0] <= previous_decision;
    for (int k = 1; k <= LAG; k++)
      previous_delayed_q[k] <= previous_delayed_q[k-1];
  end

  assign own_term      = gf_mul(h0_coef(decision_column_q), decision_symbol_q);
  assign previous_term = decision_first_q ? '0 : gf_mul(h1_coef(decision_column_q), previous_delayed_q[LAG]);

  always_ff @(posedge clk) begin
    if (decision_valid_q) begin
      if (decision_column_q == 2'd0)
        syndrome_q <= own_term ^ previous_term;
      else
        syndrome_q <= syndrome_q ^ own_term ^ previous_term;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_done_q <= 1'b0;
    else
      row_done_q <= decision_valid_q & (decision_column_q == 2'(COLUMNS - 1));
  end

  always_ff @(posedge clk) begin
    row_parity_q      <= decision_parity_q;
    row_data_q        <= decision_data_q;
    row_first_q       <= decision_first_q;
    row_terminating_q <= decision_terminating_q;
    row_first_row_q   <= decision_first_row_q;
    row_last_q        <= decision_last_row_q;
  end

  assign row_failed        = syndrome_q != '0;
  assign frame_checks_next = (row_first_q & row_first_row_q ? 16'd0 : frame_checks_q) + 16'(row_failed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_checks_q      <= '0;
      frame_done          <= 1'b0;
      frame_failed_checks <= '0;
      pending_q           <= '0;
      first_q             <= '0;
    end else begin
      frame_done <= 1'b0;
      if (row_done_q && row_data_q)
        frame_checks_q <= frame_checks_next;
      if (row_done_q && row_last_q && row_data_q) begin
        pending_q[row_parity_q] <= 1'b1;
        first_q[row_parity_q]   <= row_first_q;
      end
      if (row_done_q && row_last_q && row_terminating_q) begin
        frame_done          <= 1'b1;
        frame_failed_checks <= frame_checks_q;
      end
      if (output_load && output_word_q[BEATS-1])
        pending_q[output_parity_q] <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Decoded output
  // -------------------------------------------------------------------------
  assign output_switch = ~pending_q[output_parity_q] & pending_q[~output_parity_q];
  assign output_load   = output_ready_q & (~dec_valid | dec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_read_q  <= 1'b0;
      output_ready_q <= 1'b0;
    end else begin
      output_read_q  <= output_next & ~coupling_next;
      output_ready_q <= output_read_q;
    end
  end

  // port_rst_n runs one edge ahead of rst_n, so dec_valid is already low in
  // the cycle that ends with the rest of the output entering reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
    end else if (output_load) begin
      dec_valid <= 1'b1;
      dec_first <= first_q[output_parity_q] & output_word_q[0];
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_last_q      <= 1'b0;
      output_word_q   <= BEATS'(1);
      output_parity_q <= 1'b0;
      position_done   <= 1'b0;
    end else begin
      position_done <= dec_valid & dec_ready & dec_last_q;
      if (output_load) begin
        dec_last_q    <= output_word_q[BEATS-1];
        output_word_q <= {output_word_q[BEATS-2:0], output_word_q[BEATS-1]};
        if (output_word_q[BEATS-1])
          output_parity_q <= ~output_parity_q;
      end else if (output_switch) begin
        output_parity_q <= ~output_parity_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load)
      dec_data <= read_word_q;
  end

  assign buffer_free = ~pending_q;
  assign busy        = |pending_q | dec_valid;

endmodule
