// ===========================================================================
// ldpc_intake.sv : channel beats to sorted channel words
// ===========================================================================

module ldpc_intake
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,

  // channel input
  input  logic                      llr_valid,
  output logic                      llr_ready,
  input  logic                      llr_first,
  input  logic [47:0]               llr_data,

  // frame control and status
  input  logic [7:0]                frame_length,
  input  logic                      frame_length_valid,
  output logic [7:0]                frame_length_in_use,
  output logic                      hunting,
  output logic                      beat_discarded,
  output logic                      busy,

  // window
  output logic                      position_ready,
  output logic                      position_first,
  output logic                      position_terminating,
  input  logic                      position_taken,
  input  logic [1:0]                load_engine,
  input  logic                      load_bank,

  // channel load, from the stations beside the engines
  output logic [3:0]                feed_valid,
  output logic [3:0]                feed_bank,
  output logic [3:0][7:0]           feed_addr,
  output logic [3:0][CHAN_BITS-1:0] feed_data
);

  localparam int VALUES     = 16;
  localparam int PAIRS      = VALUES * (VALUES - 1) / 2;
  localparam int LLR_BITS   = 6;
  localparam int ENTRY_SIZE = SYM_BITS + COST_BITS;

  localparam logic [MAG_BITS-1:0]   MAG_LIMIT        = 5'd31;
  localparam logic [4*LLR_BITS-1:0] TERMINATING_LLRS = {4{6'sd31}};

  // -------------------------------------------------------------------------
  // Beat buffer
  // -------------------------------------------------------------------------
  // Two beats, the head always in entry 0 so that the symbol datapath
  // starts from a register without a pointer mux.
  logic [1:0][47:0] beat_data_q;
  logic [1:0]       beat_first_q;
  logic [1:0][7:0]  beat_length_q;
  logic [1:0]       beat_count_q;
  logic [1:0]       beat_count_next;
  logic             push;
  logic             pop;
  logic             terminating_next;
  logic             head_valid;
  logic             head_first;
  logic [47:0]      head_data;

  assign push       = llr_valid & llr_ready;
  assign head_valid = beat_count_q != 2'd0;
  assign head_first = beat_first_q[0];
  assign head_data  = beat_data_q[0];

  assign beat_count_next = beat_count_q + {1'b0, push} - {1'b0, pop};

  // Ready is high at most every other cycle, never before the first frame
  // length has arrived and never while a terminating position is built.
  // port_rst_n runs one edge ahead of rst_n, so llr_ready is already low in
  // the cycle that ends with the rest of the intake entering reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      llr_ready <= 1'b0;
    else
      llr_ready <= frame_length_valid & ~llr_ready & ~terminating_next & (beat_count_next != 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_count_q <= '0;
    else
      beat_count_q <= beat_count_next;
  end

  // An entry that is not valid afterwards may load anything, so the enables
  // do not wait for llr_valid.
  always_ff @(posedge clk) begin
    if (pop || beat_count_q == 2'd0) begin
      beat_data_q[0]   <= beat_count_q == 2'd2 ? beat_data_q[1] : llr_data;
      beat_first_q[0]  <= beat_count_q == 2'd2 ? beat_first_q[1] : llr_first;
      beat_length_q[0] <= beat_count_q == 2'd2 ? beat_length_q[1] : frame_length;
    end
    if (!pop && beat_count_q == 2'd1) begin
      beat_data_q[1]   <= llr_data;
      beat_first_q[1]  <= llr_first;
      beat_length_q[1] <= frame_length;
    end
  end

  // -------------------------------------------------------------------------
  // Frame tracking and symbol issue
  // -------------------------------------------------------------------------
  logic       half_q;
  logic [7:0] symbol_index_q;
  logic [7:0] position_count_q;
  logic       terminating_q;
  logic       waiting_q;
  logic       frame_complete_q;
  logic       head_usable;
  logic       frame_start;
  logic       discard;
  logic       restart;
  logic       data_issue;
  logic       terminating_issue;
  logic       issue;
  logic       issue_last;
  logic       output_last;

  assign head_usable       = head_valid & ~waiting_q & ~terminating_q;
  assign frame_start       = head_usable & hunting & head_first;
  assign discard           = head_usable & hunting & ~head_first;
  assign restart           = head_usable & ~hunting & head_first & ~half_q;
  assign data_issue        = frame_start | (head_usable & ~hunting & ~restart);
  assign terminating_issue = terminating_q & ~waiting_q;
  assign issue             = data_issue | terminating_issue;
  assign issue_last        = issue & (symbol_index_q == 8'(SYMBOLS - 1));

  // Same as a discard or the second symbol of a beat, because half_q is low
  // while hunting. The short form keeps the beat buffer enables fast.
  assign pop = head_usable & (hunting ? ~head_first : half_q);

  assert property (@(posedge clk) !rst_n || !hunting || !half_q);

  // terminating position after a frame's last position or a restart
  always_comb begin
    terminating_next = terminating_q;
    if (restart && position_count_q != 8'd0)
      terminating_next = 1'b1;
    if (position_taken)
      terminating_next = ~position_terminating & frame_complete_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunting              <= 1'b1;
      half_q               <= 1'b0;
      symbol_index_q       <= '0;
      position_count_q     <= '0;
      frame_length_in_use  <= '0;
      terminating_q        <= 1'b0;
      waiting_q            <= 1'b0;
      frame_complete_q     <= 1'b0;
      position_ready       <= 1'b0;
      position_first       <= 1'b0;
      position_terminating <= 1'b0;
      beat_discarded       <= 1'b0;
    end else begin
      beat_discarded <= discard;

      // the length in effect when the frame's first beat was taken
      if (frame_start) begin
        hunting             <= 1'b0;
        frame_length_in_use <= beat_length_q[0];
        position_count_q    <= '0;
      end

      terminating_q <= terminating_next;

      // a frame restarted in mid-position drops the partial position
      if (restart) begin
        symbol_index_q <= '0;
        if (position_count_q == 8'd0)
          hunting <= 1'b1;
      end

      if (data_issue)
        half_q <= ~half_q;

      if (issue)
        symbol_index_q <= symbol_index_q + 8'd1;

      if (issue_last) begin
        waiting_q            <= 1'b1;
        position_first       <= data_issue & (position_count_q == 8'd0);
        position_terminating <= terminating_issue;
        if (data_issue) begin
          position_count_q <= position_count_q + 8'd1;
          frame_complete_q <= position_count_q + 8'd1 == frame_length_in_use;
        end
      end

      if (output_last)
        position_ready <= 1'b1;

      if (position_taken) begin
        position_ready <= 1'b0;
        waiting_q      <= 1'b0;
        if (position_terminating) begin
          hunting          <= 1'b1;
          position_count_q <= '0;
        end
        frame_complete_q <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage A: magnitudes and hard bits
  // -------------------------------------------------------------------------
  logic [4*LLR_BITS-1:0]    symbol_llrs;
  logic [3:0][MAG_BITS-1:0] magnitude;
  logic [3:0]               hard;
  logic                     a_valid_q;
  logic                     a_last_q;
  logic [7:0]               a_index_q;
  logic [3:0][MAG_BITS-1:0] a_magnitude_q;
  logic [3:0]               a_hard_q;

  always_comb begin
    if (terminating_q)
      symbol_llrs = TERMINATING_LLRS;
    else if (half_q)
      symbol_llrs = head_data[47:24];
    else
      symbol_llrs = head_data[23:0];
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_magnitude
    logic [LLR_BITS-1:0] llr;
    logic [LLR_BITS-1:0] absolute;

    assign llr                  = symbol_llrs[LLR_BITS*bit_index +: LLR_BITS];
    assign absolute             = llr[LLR_BITS-1] ? -llr : llr;
    assign hard[bit_index]      = llr[LLR_BITS-1];
    assign magnitude[bit_index] = absolute[LLR_BITS-1] ? MAG_LIMIT : absolute[MAG_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_last_q  <= 1'b0;
    end else begin
      a_valid_q <= issue;
      a_last_q  <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    a_index_q     <= symbol_index_q;
    a_magnitude_q <= magnitude;
    a_hard_q      <= hard;
  end

  // -------------------------------------------------------------------------
  // Stage B: pairwise order of the 16 values
  // -------------------------------------------------------------------------
  // Values are compared as y = x ^ hard, whose cost is the sum of the
  // magnitudes of the bits set in y. The bits that two values share cancel,
  // so each pair compares two disjoint subset sums, and the 120 pairs need
  // only 25 distinct comparators.
  logic [VALUES-1:0][6:0]   subset_cost;
  logic [PAIRS-1:0]         precedes;
  logic                     b_valid_q;
  logic                     b_last_q;
  logic [7:0]               b_index_q;
  logic [3:0][MAG_BITS-1:0] b_magnitude_q;
  logic [3:0]               b_hard_q;
  logic [PAIRS-1:0]         b_precedes_q;

  function automatic logic [6:0] subset_sum(input logic [3:0]               subset,
                                            input logic [3:0][MAG_BITS-1:0] magnitudes);
    subset_sum = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (subset[bit_index])
        subset_sum = subset_sum + 7'(magnitudes[bit_index]);
  endfunction

  // position of the pair (low, high), low < high, in the pair vectors
  function automatic int pair_index(input int low, input int high);
    return low * (2 * VALUES - low - 1) / 2 + high - low - 1;
  endfunction

  for (genvar value = 0; value < VALUES; value++) begin : g_subset
    assign subset_cost[value] = subset_sum(4'(value), a_magnitude_q);
  end

  // precedes[pair]: value low ranks ahead of value high, ties going to the
  // smaller symbol x
  for (genvar low = 0; low < VALUES; low++) begin : g_low
    for (genvar high = low + 1; high < VALUES; high++) begin : g_high
      localparam int         PAIR      = pair_index(low, high);
      localparam logic [3:0] LOW_ONLY  = 4'(low & ~high);
      localparam logic [3:0] HIGH_ONLY = 4'(high & ~low);

      assign precedes[PAIR] = (subset_cost[LOW_ONLY] < subset_cost[HIGH_ONLY])
                            | ((subset_cost[LOW_ONLY] == subset_cost[HIGH_ONLY])
                               & ((4'(low) ^ a_hard_q) < (4'(high) ^ a_hard_q)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_last_q  <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      b_last_q  <= a_last_q;
    end
  end

  always_ff @(posedge clk) begin
    b_index_q     <= a_index_q;
    b_magnitude_q <= a_magnitude_q;
    b_hard_q      <= a_hard_q;
    b_precedes_q  <= precedes;
  end

  // -------------------------------------------------------------------------
  // Stage C: rank of every value
  // -------------------------------------------------------------------------
  logic [VALUES-1:0][VALUES-1:0] ahead;
  logic [VALUES-1:0][3:0]        rank;
  logic                          c_valid_q;
  logic                          c_last_q;
  logic [7:0]                    c_index_q;
  logic [3:0][MAG_BITS-1:0]      c_magnitude_q;
  logic [3:0]                    c_hard_q;
  logic [VALUES-1:0][3:0]        c_rank_q;
  logic [1:0][MAG_BITS:0]        c_pair_cost_q;

  // at most 15 bits are set, because a value never ranks ahead of itself
  function automatic logic [3:0] count_ones(input logic [VALUES-1:0] bits);
    logic [7:0][1:0] twos;
    logic [3:0][2:0] fours;
    logic [1:0][3:0] eights;
    for (int index = 0; index < 8; index++)
      twos[index] = 2'(bits[2*index]) + 2'(bits[2*index+1]);
    for (int index = 0; index < 4; index++)
      fours[index] = 3'(twos[2*index]) + 3'(twos[2*index+1]);
    for (int index = 0; index < 2; index++)
      eights[index] = 4'(fours[2*index]) + 4'(fours[2*index+1]);
    return eights[0] + eights[1];
  endfunction

  // ahead[value][other]: other ranks ahead of value
  for (genvar value = 0; value < VALUES; value++) begin : g_ahead
    for (genvar other = 0; other < VALUES; other++) begin : g_other
      if (other < value) begin : g_lower
        assign ahead[value][other] = b_precedes_q[pair_index(other, value)];
      end else if (other > value) begin : g_higher
        assign ahead[value][other] = ~b_precedes_q[pair_index(value, other)];
      end else begin : g_self
        assign ahead[value][other] = 1'b0;
      end
    end
  end

  for (genvar value = 0; value < VALUES; value++) begin : g_rank
    assign rank[value] = count_ones(ahead[value]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_last_q  <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
      c_last_q  <= b_last_q;
    end
  end

  always_ff @(posedge clk) begin
    c_index_q     <= b_index_q;
    c_magnitude_q <= b_magnitude_q;
    c_hard_q      <= b_hard_q;
    c_rank_q      <= rank;
    c_pair_cost_q <= {6'(b_magnitude_q[3]) + 6'(b_magnitude_q[2]),
                      6'(b_magnitude_q[1]) + 6'(b_magnitude_q[0])};
  end

  // -------------------------------------------------------------------------
  // Stage D: channel word fields
  // -------------------------------------------------------------------------
  // Entry 0 always has cost 0 and no cost exceeds 124, so only the other
  // seven bits of the other costs are carried. The remaining word bits are
  // tied to zero at the feed ports.
  localparam int COST_USED = 7;

  logic [LIST_LEN-1:0][SYM_BITS-1:0]  symbol;
  logic [LIST_LEN-1:1][COST_USED-1:0] cost;
  logic                               d_valid_q;
  logic                               d_last_q;
  logic [7:0]                         d_index_q;
  logic [LIST_LEN-1:0][SYM_BITS-1:0]  d_symbol_q;
  logic [LIST_LEN-1:1][COST_USED-1:0] d_cost_q;
  logic [3:0][MAG_BITS-1:0]           d_magnitude_q;

  // value of the given rank, as y = x ^ hard
  function automatic logic [3:0] ranked_value(input logic [VALUES-1:0][3:0] ranks,
                                              input logic [3:0]             position);
    ranked_value = '0;
    for (int value = 0; value < VALUES; value++)
      if (ranks[value] == position)
        ranked_value = ranked_value | 4'(value);
  endfunction

  // cost of two bits of a value, from their magnitudes and their sum
  function automatic logic [MAG_BITS:0] half_cost(input logic [1:0]               bits,
                                                  input logic [1:0][MAG_BITS-1:0] magnitudes,
                                                  input logic [MAG_BITS:0]        pair_cost);
    case (bits)
      2'b00:   return '0;
      2'b01:   return (MAG_BITS+1)'(magnitudes[0]);
      2'b10:   return (MAG_BITS+1)'(magnitudes[1]);
      default: return pair_cost;
    endcase
  endfunction

  for (genvar entry = 0; entry < LIST_LEN; entry++) begin : g_entry
    logic [3:0] flipped;

    assign flipped       = ranked_value(c_rank_q, 4'(entry));
    assign symbol[entry] = flipped ^ c_hard_q;

    if (entry > 0) begin : g_cost
      assign cost[entry] = COST_USED'(half_cost(flipped[1:0], c_magnitude_q[1:0], c_pair_cost_q[0]))
                         + COST_USED'(half_cost(flipped[3:2], c_magnitude_q[3:2], c_pair_cost_q[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_last_q  <= 1'b0;
    end else begin
      d_valid_q <= c_valid_q;
      d_last_q  <= c_last_q;
    end
  end

  always_ff @(posedge clk) begin
    d_index_q     <= c_index_q;
    d_symbol_q    <= symbol;
    d_cost_q      <= cost;
    d_magnitude_q <= c_magnitude_q;
  end

  assign output_last = d_last_q;

  // -------------------------------------------------------------------------
  // Feed stations
  // -------------------------------------------------------------------------
  // Stations of the engines not being loaded are held at zero, so only one
  // feed bus toggles and synthesis keeps the four stations apart.
  for (genvar engine = 0; engine < 4; engine++) begin : g_feed
    logic                               selected;
    logic [LIST_LEN-1:0][SYM_BITS-1:0]  station_symbol_q;
    logic [LIST_LEN-1:1][COST_USED-1:0] station_cost_q;
    logic [3:0][MAG_BITS-1:0]           station_magnitude_q;

    assign selected = load_engine == 2'(engine);

    always_ff @(posedge clk) begin
      if (!rst_n)
        feed_valid[engine] <= 1'b0;
      else
        feed_valid[engine] <= d_valid_q & selected;
    end

    always_ff @(posedge clk) begin
      feed_bank[engine]   <= load_bank & selected;
      feed_addr[engine]   <= d_index_q & {8{selected}};
      station_symbol_q    <= d_symbol_q & {(LIST_LEN*SYM_BITS){selected}};
      station_cost_q      <= d_cost_q & {((LIST_LEN-1)*COST_USED){selected}};
      station_magnitude_q <= d_magnitude_q & {(4*MAG_BITS){selected}};
    end

    for (genvar entry = 0; entry < LIST_LEN; entry++) begin : g_entry
      assign feed_data[engine][ENTRY_SIZE*entry +: SYM_BITS] = station_symbol_q[entry];
      if (entry > 0) begin : g_cost
        assign feed_data[engine][ENTRY_SIZE*entry + SYM_BITS +: COST_BITS] = COST_BITS'(station_cost_q[entry]);
      end else begin : g_first
        assign feed_data[engine][SYM_BITS +: COST_BITS] = '0;
      end
    end

    assign feed_data[engine][CHAN_BITS-1:ENTRY_SIZE*LIST_LEN] = (CHAN_BITS-ENTRY_SIZE*LIST_LEN)'(station_magnitude_q);
  end

  assign busy = head_valid | ~hunting | a_valid_q | b_valid_q | c_valid_q | d_valid_q;

endmodule
