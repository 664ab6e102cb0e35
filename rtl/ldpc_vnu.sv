// ===========================================================================
// ldpc_vnu.sv : variable node, sorted edge lists and hard decision
// ===========================================================================

module ldpc_vnu
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic [CHAN_BITS-1:0] chan_word,
  input  logic [LIST_BITS-1:0] edge0_word,
  input  logic [LIST_BITS-1:0] edge1_word,
  input  logic                 first_step,
  input  logic                 edge1_pass,
  output logic [LIST_BITS-1:0] edge0_list,
  output logic [LIST_BITS-1:0] edge1_list,
  output logic [SYM_BITS-1:0]  decision
);

  localparam int VALUES     = 1 << SYM_BITS;
  localparam int PAIRS      = VALUES * (VALUES - 1) / 2;
  localparam int CHAN_ENTRY = SYM_BITS + COST_BITS;
  localparam int MAG_BASE   = CHAN_ENTRY * LIST_LEN;
  localparam int CHAN_WIDTH = MAG_BITS + 2;
  localparam int TOTAL_BITS = 6;
  localparam int RANK_BITS  = SYM_BITS;
  localparam int DELAY      = 4;

  // A slot of 8 cycles leaves room for all eight sorts of its four nodes
  // in one sorter. A shorter slot needs one sorter for each edge.
  localparam int SORTERS    = (LIST_LEN >= 8) ? 1 : 2;

  // The hard symbol costs 0, which bounds the smallest total by 60. A total
  // of 60 or more is then absent or loses the decision, and totals saturate
  // at 63 without changing a result. 63 also marks a symbol outside the set.
  localparam logic [TOTAL_BITS-1:0] TOTAL_NONE = '1;

  localparam logic [ENTRY_BITS-1:0] ABSENT_ENTRY = {REL_ABSENT, {SYM_BITS{1'b0}}};

  // flat index of the pair (i, j) with i < j
  function automatic int pair(input int i, input int j);
    return i * (2 * VALUES - i - 1) / 2 + j - i - 1;
  endfunction

  function automatic logic [TOTAL_BITS-1:0] saturate(input logic [COST_BITS-1:0] total);
    return (total > COST_BITS'(TOTAL_NONE)) ? TOTAL_NONE : total[TOTAL_BITS-1:0];
  endfunction

  // -------------------------------------------------------------------------
  // Node registers
  // -------------------------------------------------------------------------
  // The edge-0 word leaves its macro one cycle ahead of the others and
  // waits in edge0_hold.
  logic [LIST_BITS-1:0] edge0_hold;
  logic [LIST_BITS-1:0] node_edge0;
  logic [LIST_BITS-1:0] node_edge1;
  logic [SYM_BITS-1:0]  node_symbol    [LIST_LEN];
  logic [MAG_BITS-1:0]  node_magnitude [SYM_BITS];

  always_ff @(posedge clk) begin
    edge0_hold <= edge0_word;
    node_edge0 <= edge0_hold;
    node_edge1 <= edge1_word;
    for (int k = 0; k < LIST_LEN; k++)
      node_symbol[k] <= chan_word[k*CHAN_ENTRY +: SYM_BITS];
    for (int b = 0; b < SYM_BITS; b++)
      node_magnitude[b] <= chan_word[MAG_BASE + b*MAG_BITS +: MAG_BITS];
  end

  // -------------------------------------------------------------------------
  // Symbol table
  // -------------------------------------------------------------------------
  logic [MAG_BITS:0]     low_pair   [4];
  logic [MAG_BITS:0]     high_pair  [4];
  logic [CHAN_WIDTH-1:0] chan_cost  [VALUES];
  logic [REL_BITS-1:0]   edge0_rel  [VALUES];
  logic [REL_BITS-1:0]   edge1_rel  [VALUES];
  logic                  candidate  [VALUES];

  logic [SYM_BITS-1:0]   hard;
  logic [SYM_BITS-1:0]   entry_symbol;
  logic [REL_BITS-1:0]   entry_rel;
  logic                  edge0_hit;
  logic                  edge1_hit;

  assign hard = node_symbol[0];

  // channel costs from the sums over bits 1:0 and bits 3:2
  assign low_pair[0]  = '0;
  assign low_pair[1]  = {1'b0, node_magnitude[0]};
  assign low_pair[2]  = {1'b0, node_magnitude[1]};
  assign low_pair[3]  = {1'b0, node_magnitude[0]} + {1'b0, node_magnitude[1]};
  assign high_pair[0] = '0;
  assign high_pair[1] = {1'b0, node_magnitude[2]};
  assign high_pair[2] = {1'b0, node_magnitude[3]};
  assign high_pair[3] = {1'b0, node_magnitude[2]} + {1'b0, node_magnitude[3]};

  always_comb begin
    for (int x = 0; x < VALUES; x++)
      chan_cost[x] = CHAN_WIDTH'(low_pair[2'(x) ^ hard[1:0]])
                   + CHAN_WIDTH'(high_pair[2'(x >> 2) ^ hard[3:2]]);
  end

  // Present symbols are unique, and the AND of the masked reliabilities
  // gives the matching one or 15.
  always_comb begin
    for (int x = 0; x < VALUES; x++) begin
      edge0_rel[x] = REL_ABSENT;
      edge1_rel[x] = REL_ABSENT;
      candidate[x] = 1'b0;
      for (int k = 0; k < LIST_LEN; k++) begin
        candidate[x] = candidate[x] | (node_symbol[k] == SYM_BITS'(x));

        entry_symbol = node_edge0[k*ENTRY_BITS +: SYM_BITS];
        entry_rel    = node_edge0[k*ENTRY_BITS+SYM_BITS +: REL_BITS];
        edge0_hit    = !first_step && entry_rel != REL_ABSENT && entry_symbol == SYM_BITS'(x);
        edge0_rel[x] = edge0_rel[x] & (edge0_hit ? entry_rel : REL_ABSENT);
        candidate[x] = candidate[x] | edge0_hit;

        entry_symbol = node_edge1[k*ENTRY_BITS +: SYM_BITS];
        entry_rel    = node_edge1[k*ENTRY_BITS+SYM_BITS +: REL_BITS];
        edge1_hit    = !first_step && entry_rel != REL_ABSENT && entry_symbol == SYM_BITS'(x);
        edge1_rel[x] = edge1_rel[x] & (edge1_hit ? entry_rel : REL_ABSENT);
        candidate[x] = candidate[x] | edge1_hit;
      end
    end
  end

  logic [CHAN_WIDTH-1:0] table_cost      [VALUES];
  logic [REL_BITS-1:0]   table_edge0     [VALUES];
  logic [REL_BITS-1:0]   table_edge1     [VALUES];
  logic                  table_candidate [VALUES];

  // table register
  always_ff @(posedge clk) begin
    for (int x = 0; x < VALUES; x++) begin
      table_cost[x]      <= chan_cost[x];
      table_edge0[x]     <= edge0_rel[x];
      table_edge1[x]     <= edge1_rel[x];
      table_candidate[x] <= candidate[x];
    end
  end

  // -------------------------------------------------------------------------
  // Totals
  // -------------------------------------------------------------------------
  // T0 = chan + 2B goes to edge 0 at once. With one sorter T1 = chan + 2A
  // waits four cycles and is sorted while the sorter has no edge-0 pass.
  logic [COST_BITS-1:0]  sum0          [VALUES];
  logic [COST_BITS-1:0]  sum1          [VALUES];
  logic [TOTAL_BITS-1:0] toward0       [VALUES];
  logic [TOTAL_BITS-1:0] toward1       [VALUES];
  logic [TOTAL_BITS-1:0] posterior     [VALUES];

  always_comb begin
    for (int x = 0; x < VALUES; x++) begin
      sum0[x]      = COST_BITS'(table_cost[x]) + COST_BITS'({table_edge1[x], 1'b0});
      sum1[x]      = COST_BITS'(table_cost[x]) + COST_BITS'({table_edge0[x], 1'b0});
      toward0[x]   = table_candidate[x] ? saturate(sum0[x]) : TOTAL_NONE;
      toward1[x]   = table_candidate[x] ? saturate(sum1[x]) : TOTAL_NONE;
      posterior[x] = table_candidate[x] ? saturate(sum0[x] + COST_BITS'({table_edge0[x], 1'b0})) : TOTAL_NONE;
    end
  end

  // -------------------------------------------------------------------------
  // Sort by ranking
  // -------------------------------------------------------------------------
  // Symbol i precedes a higher symbol j when its total is not larger,
  // which puts the lower symbol first on a tie.
  for (genvar sorter = 0; sorter < SORTERS; sorter++) begin : g_sorter
    logic [TOTAL_BITS-1:0] sort_total [VALUES];
    logic [PAIRS-1:0]      precedes;

    if (SORTERS == 1) begin : g_shared
      logic [TOTAL_BITS-1:0] toward1_delay [DELAY][VALUES];

      // edge-1 delay
      always_ff @(posedge clk) begin
        for (int x = 0; x < VALUES; x++) begin
          toward1_delay[0][x] <= toward1[x];
          for (int k = 1; k < DELAY; k++)
            toward1_delay[k][x] <= toward1_delay[k-1][x];
        end
      end

      always_comb begin
        for (int x = 0; x < VALUES; x++)
          sort_total[x] = edge1_pass ? toward1_delay[DELAY-1][x] : toward0[x];
      end
    end else begin : g_edge
      always_comb begin
        for (int x = 0; x < VALUES; x++)
          sort_total[x] = (sorter == 0) ? toward0[x] : toward1[x];
      end
    end

    always_comb begin
      for (int i = 0; i < VALUES; i++)
        for (int j = 0; j < VALUES; j++)
          if (j > i)
            precedes[pair(i, j)] = sort_total[i] <= sort_total[j];
    end

    logic [TOTAL_BITS-1:0] sort_total_q [VALUES];
    logic [PAIRS-1:0]      precedes_q;

    always_ff @(posedge clk) begin
      for (int x = 0; x < VALUES; x++)
        sort_total_q[x] <= sort_total[x];
      precedes_q <= precedes;
    end

    // rank of every symbol
    logic [RANK_BITS-1:0] rank [VALUES];

    always_comb begin
      for (int i = 0; i < VALUES; i++) begin
        rank[i] = '0;
        for (int j = 0; j < VALUES; j++) begin
          if (j < i)
            rank[i] = rank[i] + RANK_BITS'(precedes_q[pair(j, i)]);
          else if (j > i)
            rank[i] = rank[i] + RANK_BITS'(!precedes_q[pair(i, j)]);
        end
      end
    end

    logic [RANK_BITS-1:0]  rank_q       [VALUES];
    logic [TOTAL_BITS-1:0] rank_total_q [VALUES];

    always_ff @(posedge clk) begin
      for (int x = 0; x < VALUES; x++) begin
        rank_q[x]       <= rank[x];
        rank_total_q[x] <= sort_total_q[x];
      end
    end

    // entry k is the symbol of rank k, its reliability counts from entry 0
    logic [SYM_BITS-1:0]   ranked_symbol [LIST_LEN];
    logic [TOTAL_BITS-1:0] ranked_total  [LIST_LEN];
    logic [TOTAL_BITS-1:0] spread;
    logic [LIST_BITS-1:0]  list_next;

    always_comb begin
      for (int k = 0; k < LIST_LEN; k++) begin
        ranked_symbol[k] = '0;
        ranked_total[k]  = '0;
        for (int i = 0; i < VALUES; i++) begin
          if (rank_q[i] == RANK_BITS'(k)) begin
            ranked_symbol[k] = ranked_symbol[k] | SYM_BITS'(i);
            ranked_total[k]  = ranked_total[k] | rank_total_q[i];
          end
        end
      end
      for (int k = 0; k < LIST_LEN; k++) begin
        spread = ranked_total[k] - ranked_total[0];
        if (spread >= TOTAL_BITS'(2 * REL_ABSENT))
          list_next[k*ENTRY_BITS +: ENTRY_BITS] = ABSENT_ENTRY;
        else
          list_next[k*ENTRY_BITS +: ENTRY_BITS] = {spread[REL_BITS:1], ranked_symbol[k]};
      end
    end

    // output list
    logic [LIST_BITS-1:0] list_q;

    always_ff @(posedge clk) begin
      list_q <= list_next;
    end
  end

  assign edge0_list = g_sorter[0].list_q;
  assign edge1_list = g_sorter[SORTERS-1].list_q;

  // -------------------------------------------------------------------------
  // Hard decision
  // -------------------------------------------------------------------------
  // The left operand of every comparison holds the lower symbols and wins
  // a tie.
  logic [TOTAL_BITS-1:0] round1_total   [8];
  logic [SYM_BITS-1:0]   round1_index   [8];
  logic [TOTAL_BITS-1:0] round2_total   [4];
  logic [SYM_BITS-1:0]   round2_index   [4];
  logic [TOTAL_BITS-1:0] round3_total   [2];
  logic [SYM_BITS-1:0]   round3_index   [2];
  logic [TOTAL_BITS-1:0] round1_total_q [8];
  logic [SYM_BITS-1:0]   round1_index_q [8];
  logic [TOTAL_BITS-1:0] round3_total_q [2];
  logic [SYM_BITS-1:0]   round3_index_q [2];

  // first round
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (posterior[2*p+1] < posterior[2*p]) begin
        round1_total[p] = posterior[2*p+1];
        round1_index[p] = SYM_BITS'(2*p + 1);
      end else begin
        round1_total[p] = posterior[2*p];
        round1_index[p] = SYM_BITS'(2*p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      round1_total_q[p] <= round1_total[p];
      round1_index_q[p] <= round1_index[p];
    end
  end

  // rounds 2 and 3
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (round1_total_q[2*p+1] < round1_total_q[2*p]) begin
        round2_total[p] = round1_total_q[2*p+1];
        round2_index[p] = round1_index_q[2*p+1];
      end else begin
        round2_total[p] = round1_total_q[2*p];
        round2_index[p] = round1_index_q[2*p];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (round2_total[2*p+1] < round2_total[2*p]) begin
        round3_total[p] = round2_total[2*p+1];
        round3_index[p] = round2_index[2*p+1];
      end else begin
        round3_total[p] = round2_total[2*p];
        round3_index[p] = round2_index[2*p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      round3_total_q[p] <= round3_total[p];
      round3_index_q[p] <= round3_index[p];
    end
  end

  // final round
  always_ff @(posedge clk) begin
    decision <= (round3_total_q[1] < round3_total_q[0]) ? round3_index_q[1] : round3_index_q[0];
  end

endmodule
