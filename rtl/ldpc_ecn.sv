// ===========================================================================
// ldpc_ecn.sv : elementary check node, four-bubble min-sum
// ===========================================================================

module ldpc_ecn
  import ldpc_pkg::*;
#(
  localparam int BUBBLES   = 4,
  localparam int HEAD_BITS = BUBBLES * ENTRY_BITS
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 slot_start,
  input  logic [HEAD_BITS-1:0] u_head,
  input  logic [LIST_BITS-1:0] v_list,
  output logic [LIST_BITS-1:0] out_list
);

  localparam int VALUE_BITS = REL_BITS + 1;

  localparam logic [ENTRY_BITS-1:0] ABSENT_ENTRY = {REL_ABSENT, {SYM_BITS{1'b0}}};
  localparam logic [VALUE_BITS-1:0] VALUE_DEAD   = '1;
  localparam logic [VALUE_BITS-1:0] VALUE_MAX    = VALUE_BITS'(REL_MAX);

  // -------------------------------------------------------------------------
  // Row window
  // -------------------------------------------------------------------------
  // The operands are held for the LIST_LEN cycles after slot_start. Because
  // the lists are sorted, selection 1 is always (0, 0) and selection 2 is
  // (0, 1) or (1, 0), so both are made from fixed positions in the first
  // cycle. The loop then has the cycles left for selections 3 to L, and the
  // last candidate is filtered in the slot_start cycle that ends the row.

  logic window_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      window_start <= 1'b0;
    else
      window_start <= slot_start;
  end

  // pair arithmetic
  function automatic logic pair_live(input logic [REL_BITS-1:0] u_rel,
                                     input logic [REL_BITS-1:0] v_rel);
    return u_rel != REL_ABSENT && v_rel != REL_ABSENT;
  endfunction

  function automatic logic [VALUE_BITS-1:0] pair_sum(input logic [REL_BITS-1:0] u_rel,
                                                     input logic [REL_BITS-1:0] v_rel);
    return VALUE_BITS'(u_rel) + VALUE_BITS'(v_rel);
  endfunction

  function automatic logic [VALUE_BITS+SYM_BITS-1:0] pair(input logic [ENTRY_BITS-1:0] u_entry,
                                                          input logic [ENTRY_BITS-1:0] v_entry);
    logic [REL_BITS-1:0] u_rel;
    logic [REL_BITS-1:0] v_rel;
    u_rel = u_entry[ENTRY_BITS-1 -: REL_BITS];
    v_rel = v_entry[ENTRY_BITS-1 -: REL_BITS];
    pair[SYM_BITS-1:0] = u_entry[SYM_BITS-1:0] ^ v_entry[SYM_BITS-1:0];
    if (pair_live(u_rel, v_rel))
      pair[VALUE_BITS+SYM_BITS-1:SYM_BITS] = pair_sum(u_rel, v_rel);
    else
      pair[VALUE_BITS+SYM_BITS-1:SYM_BITS] = VALUE_DEAD;
  endfunction

  function automatic logic [REL_BITS-1:0] saturate(input logic [VALUE_BITS-1:0] value);
    return (value > VALUE_MAX) ? REL_MAX : value[REL_BITS-1:0];
  endfunction

  logic [ENTRY_BITS-1:0] u_entry [BUBBLES];
  logic [ENTRY_BITS-1:0] v_entry [LIST_LEN];
  logic [REL_BITS-1:0]   u_rel   [BUBBLES];
  logic [REL_BITS-1:0]   v_rel   [LIST_LEN];

  always_comb begin
    for (int k = 0; k < BUBBLES; k++) begin
      u_entry[k] = u_head[k*ENTRY_BITS +: ENTRY_BITS];
      u_rel[k]   = u_entry[k][ENTRY_BITS-1 -: REL_BITS];
    end
    for (int j = 0; j < LIST_LEN; j++) begin
      v_entry[j] = v_list[j*ENTRY_BITS +: ENTRY_BITS];
      v_rel[j]   = v_entry[j][ENTRY_BITS-1 -: REL_BITS];
    end
  end

  // -------------------------------------------------------------------------
  // Selections 1 and 2
  // -------------------------------------------------------------------------
  logic [VALUE_BITS-1:0] first_value;
  logic [SYM_BITS-1:0]   first_symbol;
  logic [VALUE_BITS-1:0] second_value  [2];
  logic [SYM_BITS-1:0]   second_symbol [2];
  logic [1:0]            second_live;
  logic                  second_order;
  logic [1:0]            second_pick;

  assign {first_value, first_symbol}         = pair(u_entry[0], v_entry[0]);
  assign {second_value[0], second_symbol[0]} = pair(u_entry[0], v_entry[1]);
  assign {second_value[1], second_symbol[1]} = pair(u_entry[1], v_entry[0]);

  // The raw sums are compared, so the presence tests run beside the adders
  // and not in front of the comparator.
  assign second_live[0] = pair_live(u_rel[0], v_rel[1]);
  assign second_live[1] = pair_live(u_rel[1], v_rel[0]);
  assign second_order   = pair_sum(u_rel[0], v_rel[1]) <= pair_sum(u_rel[1], v_rel[0]);

  assign second_pick[0] = second_live[0] & (~second_live[1] | second_order);
  assign second_pick[1] = second_live[1] & (~second_live[0] | ~second_order);

  // -------------------------------------------------------------------------
  // Bubble registers
  // -------------------------------------------------------------------------
  // A bubble holds its pair (k, j) as value and symbol, and j + 1 one-hot.
  // The next pair is looked up ahead, so the loop only compares registers.
  // A lookup that is used always has j + 1 < L, so the specification's test
  // j < L needs no logic. In the first cycle bubbles 2 and 3 look up V[0].

  logic [LIST_LEN-1:0]   bubble_next   [BUBBLES];
  logic [VALUE_BITS-1:0] bubble_value  [BUBBLES];
  logic [SYM_BITS-1:0]   bubble_symbol [BUBBLES];
  logic [VALUE_BITS-1:0] lookup_value  [BUBBLES];
  logic [SYM_BITS-1:0]   lookup_symbol [BUBBLES];

  always_comb begin
    for (int k = 0; k < BUBBLES; k++) begin
      logic [ENTRY_BITS-1:0] next_entry;
      next_entry = '0;
      for (int j = 0; j < LIST_LEN; j++)
        if (bubble_next[k][j])
          next_entry = next_entry | v_entry[j];
      {lookup_value[k], lookup_symbol[k]} = pair(u_entry[k], next_entry);
    end
  end

  // -------------------------------------------------------------------------
  // Selection loop
  // -------------------------------------------------------------------------
  logic [BUBBLES-1:0]    winner;
  logic [BUBBLES-1:0]    advance;
  logic [VALUE_BITS-1:0] select_value;
  logic [SYM_BITS-1:0]   select_symbol;

  // lowest bubble on a tie
  always_comb begin
    winner = '1;
    for (int k = 0; k < BUBBLES; k++)
      for (int m = 0; m < BUBBLES; m++)
        if (m > k) begin
          if (bubble_value[k] <= bubble_value[m])
            winner[m] = 1'b0;
          else
            winner[k] = 1'b0;
        end

    for (int k = 0; k < BUBBLES; k++)
      winner[k] = winner[k] & (bubble_value[k] != VALUE_DEAD);

    select_value  = '0;
    select_symbol = '0;
    for (int k = 0; k < BUBBLES; k++) begin
      select_value  = select_value  | ({VALUE_BITS{winner[k]}} & bubble_value[k]);
      select_symbol = select_symbol | ({SYM_BITS{winner[k]}} & bubble_symbol[k]);
    end

    if (window_start)
      advance = {2'b11, second_pick};
    else
      advance = winner;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BUBBLES; k++) begin
      if (slot_start)
        bubble_next[k] <= LIST_LEN'(1) << ((k < 2) ? 2 - k : 0);
      else if (advance[k])
        bubble_next[k] <= bubble_next[k] << 1;

      if (advance[k]) begin
        bubble_value[k]  <= lookup_value[k];
        bubble_symbol[k] <= lookup_symbol[k];
      end else if (window_start && k < 2) begin
        bubble_value[k]  <= second_value[k];
        bubble_symbol[k] <= second_symbol[k];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Candidates
  // -------------------------------------------------------------------------
  // The loop selection in the slot_start cycle would be number L + 1 and is
  // dropped. Selection 1 bypasses this register and goes into entry 0.

  logic                  candidate_valid;
  logic [VALUE_BITS-1:0] candidate_value;
  logic [SYM_BITS-1:0]   candidate_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else if (window_start)
      candidate_valid <= |second_pick;
    else
      candidate_valid <= |winner & ~slot_start;
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      candidate_value  <= second_pick[0] ? second_value[0]  : second_value[1];
      candidate_symbol <= second_pick[0] ? second_symbol[0] : second_symbol[1];
    end else begin
      candidate_value  <= select_value;
      candidate_symbol <= select_symbol;
    end
  end

  // -------------------------------------------------------------------------
  // Duplicate filter and output list
  // -------------------------------------------------------------------------
  // Entry k is built only from the entries below it, so synthesis trims the
  // tail of a list whose readers take just the head.

  logic [ENTRY_BITS-1:0] first_entry;
  logic [LIST_BITS-1:0]  build_list;
  logic [LIST_BITS-1:0]  build_next;
  logic [LIST_LEN-1:0]   entry_present;
  logic [LIST_LEN-1:0]   entry_write;
  logic                  duplicate;

  always_comb begin
    first_entry = ABSENT_ENTRY;
    if (first_value != VALUE_DEAD)
      first_entry = {saturate(first_value), first_symbol};

    for (int k = 0; k < LIST_LEN; k++)
      entry_present[k] = build_list[k*ENTRY_BITS+SYM_BITS +: REL_BITS] != REL_ABSENT;

    entry_write = '0;
    duplicate   = 1'b0;
    for (int k = 1; k < LIST_LEN; k++) begin
      duplicate      = duplicate | (build_list[(k-1)*ENTRY_BITS +: SYM_BITS] == candidate_symbol);
      entry_write[k] = candidate_valid & entry_present[k-1] & ~entry_present[k] & ~duplicate;
    end

    build_next = build_list;
    if (window_start) begin
      build_next = {LIST_LEN{ABSENT_ENTRY}};
      build_next[ENTRY_BITS-1:0] = first_entry;
    end else begin
      for (int k = 1; k < LIST_LEN; k++)
        if (entry_write[k])
          build_next[k*ENTRY_BITS +: ENTRY_BITS] = {saturate(candidate_value), candidate_symbol};
    end
  end

  always_ff @(posedge clk)
    build_list <= build_next;

  // -------------------------------------------------------------------------
  // Output hold
  // -------------------------------------------------------------------------
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk,
    .enable    (slot_start),
    .rst_n,
    .test_mode,
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk)
    out_list <= build_next;

endmodule
