// ===========================================================================
// ldpc_cnu.sv : forward-backward check node, one row per slot
// ===========================================================================

module ldpc_cnu
  import ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   slot_start,
  input  logic                   row_valid,
  input  logic [5:0]             row_index,
  input  logic                   row_parity,
  input  logic [8*LIST_BITS-1:0] row_lists,
  output logic                   out_valid,
  output logic [5:0]             out_row,
  output logic                   out_parity,
  output logic [8*LIST_BITS-1:0] out_lists
);

  localparam int EDGES     = 8;
  localparam int HEAD_BITS = 4 * ENTRY_BITS;
  localparam int WINDOWS   = CNU_SLOTS;

  // -------------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------------
  // Every list register loads with slot_start, so window w of a row runs
  // from cycle 1 of the w-th slot after entry to cycle 0 of the next slot.
  // An ECN reads its operands in window w and holds its result in w + 1.
  //
  //   window   forward   backward   merge
  //   0        f1        b6
  //   1        f2        b5
  //   2        f3        b4
  //   3        f4        b3         C3 C4
  //   4        f5        b2         C2 C5
  //   5        f6        b1         C1 C6
  //
  // The results are all in window 6 and move to the output registers at the
  // end of that slot, so a row leaves CNU_SLOTS = 7 slots after it entered.
  //
  // Registers that load once per slot are clocked through gates. ASAP7 has
  // no enable flop, and a hold mux on each of these bits would add about
  // half again to the cell count.

  logic [$clog2(LIST_LEN)-1:0] slot_cycle;
  logic                        slot_end;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_cycle <= '0;
    else if (slot_start)
      slot_cycle <= 1;
    else
      slot_cycle <= slot_cycle + 1'b1;
  end

  assign slot_end = slot_cycle == ($clog2(LIST_LEN))'(LIST_LEN - 1);

  // -------------------------------------------------------------------------
  // Row tag
  // -------------------------------------------------------------------------
  logic wait_clk;

  clock_gate u_wait_gate (
    .clk,
    .enable    (slot_start),
    .rst_n,
    .test_mode,
    .gated_clk (wait_clk)
  );

  logic       tag_valid  [WINDOWS];
  logic [5:0] tag_row    [WINDOWS];
  logic       tag_parity [WINDOWS];

  always_ff @(posedge wait_clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++)
        tag_valid[w] <= 1'b0;
    end else begin
      tag_valid[0] <= row_valid;
      for (int w = 1; w < WINDOWS; w++)
        tag_valid[w] <= tag_valid[w-1];
    end
  end

  always_ff @(posedge wait_clk) begin
    tag_row[0]    <= row_index;
    tag_parity[0] <= row_parity;
    for (int w = 1; w < WINDOWS; w++) begin
      tag_row[w]    <= tag_row[w-1];
      tag_parity[w] <= tag_parity[w-1];
    end
  end

  // -------------------------------------------------------------------------
  // Input coefficients and operand lanes
  // -------------------------------------------------------------------------
  // Lane k holds U_k up to its last reader: f_k in window k - 1, b_k in
  // window 6 - k, and C1 and C6 in window 5 for U0 and U7.

  function automatic int lane_last(input int edge_number);
    if (edge_number == 0 || edge_number == EDGES - 1)
      return 5;
    return (edge_number - 1 > 6 - edge_number) ? edge_number - 1 : 6 - edge_number;
  endfunction

  logic [EDGES-1:0][LIST_BITS-1:0] edge_list;
  logic [LIST_BITS-1:0]            lane [EDGES][6];

  for (genvar k = 0; k < EDGES; k++) begin : input_coef
    localparam logic [1:0]          COLUMN = 2'(k % 4);
    localparam logic [SYM_BITS-1:0] COEF   = (k < 4) ? h0_coef(COLUMN) : h1_coef(COLUMN);

    ldpc_coef u_coef (
      .coef     (COEF),
      .list_in  (row_lists[k*LIST_BITS +: LIST_BITS]),
      .list_out (edge_list[k])
    );
  end

  // one gate per lane, beside the two nodes that read it
  for (genvar n = 0; n < EDGES; n++) begin : operand_lane
    localparam int LAST = lane_last(n);

    logic                 lane_clk;
    logic [LIST_BITS-1:0] stage [LAST+1];

    clock_gate u_lane_gate (
      .clk,
      .enable    (slot_start),
      .rst_n,
      .test_mode,
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stage[0] <= edge_list[n];
      for (int w = 1; w <= LAST; w++)
        stage[w] <= stage[w-1];
    end

    for (genvar w = 0; w <= LAST; w++) begin : tap
      assign lane[n][w] = stage[w];
    end
  end

  // -------------------------------------------------------------------------
  // Forward and backward chains
  // -------------------------------------------------------------------------
  logic [6:0][LIST_BITS-1:0] forward_list;
  logic [7:1][LIST_BITS-1:0] backward_list;

  assign forward_list[0]  = lane[0][0];
  assign backward_list[7] = lane[7][0];

  for (genvar k = 1; k <= 6; k++) begin : forward_node
    ldpc_ecn u_ecn (
      .clk,
      .rst_n,
      .test_mode,
      .slot_start,
      .u_head   (forward_list[k-1][HEAD_BITS-1:0]),
      .v_list   (lane[k][k-1]),
      .out_list (forward_list[k])
    );
  end

  for (genvar k = 1; k <= 6; k++) begin : backward_node
    ldpc_ecn u_ecn (
      .clk,
      .rst_n,
      .test_mode,
      .slot_start,
      .u_head   (backward_list[k+1][HEAD_BITS-1:0]),
      .v_list   (lane[k][6-k]),
      .out_list (backward_list[k])
    );
  end

  // -------------------------------------------------------------------------
  // Merge operands
  // -------------------------------------------------------------------------
  logic [HEAD_BITS-1:0] forward1_wait  [2:4];
  logic [HEAD_BITS-1:0] forward2_wait;
  logic [LIST_BITS-1:0] backward5_wait;
  logic [LIST_BITS-1:0] backward6_wait [2:4];

  always_ff @(posedge wait_clk) begin
    forward1_wait[2]  <= forward_list[1][HEAD_BITS-1:0];
    forward1_wait[3]  <= forward1_wait[2];
    forward1_wait[4]  <= forward1_wait[3];
    forward2_wait     <= forward_list[2][HEAD_BITS-1:0];
    backward5_wait    <= backward_list[5];
    backward6_wait[2] <= backward_list[6];
    backward6_wait[3] <= backward6_wait[2];
    backward6_wait[4] <= backward6_wait[3];
  end

  // -------------------------------------------------------------------------
  // Merges
  // -------------------------------------------------------------------------
  logic [6:1][LIST_BITS-1:0] merge_list;

  ldpc_ecn u_merge1 (
    .clk,
    .rst_n,
    .test_mode,
    .slot_start,
    .u_head   (lane[0][5][HEAD_BITS-1:0]),
    .v_list   (backward_list[2]),
    .out_list (merge_list[1])
  );

  ldpc_ecn u_merge2 (
    .clk,
    .rst_n,
    .test_mode,
    .slot_start,
    .u_head   (forward1_wait[4]),
    .v_list   (backward_list[3]),
    .out_list (merge_list[2])
  );

  ldpc_ecn u_merge3 (
    .clk,
    .rst_n,
    .test_mode,
    .slot_start,
    .u_head   (forward2_wait),
    .v_list   (backward_list[4]),
    .out_list (merge_list[3])
  );

  ldpc_ecn u_merge4 (
    .clk,
    .rst_n,
    .test_mode,
    .slot_start,
    .u_head   (forward_list[3][HEAD_BITS-1:0]),
    .v_list   (backward5_wait),
    .out_list (merge_list[4])
  );

  ldpc_ecn u_merge5 (
    .clk,
    .rst_n,
    .test_mode,
    .slot_start,
    .u_head   (forward_list[4][HEAD_BITS-1:0]),
    .v_list   (backward6_wait[4]),
    .out_list (merge_list[5])
  );

  ldpc_ecn u_merge6 (
    .clk,
    .rst_n,
    .test_mode,
    .slot_start,
    .u_head   (forward_list[5][HEAD_BITS-1:0]),
    .v_list   (lane[7][5]),
    .out_list (merge_list[6])
  );

  // -------------------------------------------------------------------------
  // Result alignment
  // -------------------------------------------------------------------------
  logic [LIST_BITS-1:0] merge2_wait;
  logic [LIST_BITS-1:0] merge3_wait [5:6];
  logic [LIST_BITS-1:0] merge4_wait [5:6];
  logic [LIST_BITS-1:0] merge5_wait;

  always_ff @(posedge wait_clk) begin
    merge2_wait    <= merge_list[2];
    merge3_wait[5] <= merge_list[3];
    merge3_wait[6] <= merge3_wait[5];
    merge4_wait[5] <= merge_list[4];
    merge4_wait[6] <= merge4_wait[5];
    merge5_wait    <= merge_list[5];
  end

  logic [EDGES-1:0][LIST_BITS-1:0] result_list;

  assign result_list[0] = backward_list[1];
  assign result_list[1] = merge_list[1];
  assign result_list[2] = merge2_wait;
  assign result_list[3] = merge3_wait[6];
  assign result_list[4] = merge4_wait[6];
  assign result_list[5] = merge5_wait;
  assign result_list[6] = merge_list[6];
  assign result_list[7] = forward_list[6];

  // -------------------------------------------------------------------------
  // Inverse coefficients and outputs
  // -------------------------------------------------------------------------
  logic [8*LIST_BITS-1:0] result_scaled;

  for (genvar k = 0; k < EDGES; k++) begin : output_coef
    localparam logic [1:0]          COLUMN  = 2'(k % 4);
    localparam logic [SYM_BITS-1:0] INVERSE = (k < 4) ? h0_inverse(COLUMN) : h1_inverse(COLUMN);

    ldpc_coef u_coef (
      .coef     (INVERSE),
      .list_in  (result_list[k]),
      .list_out (result_scaled[k*LIST_BITS +: LIST_BITS])
    );
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk,
    .enable    (slot_end),
    .rst_n,
    .test_mode,
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= tag_valid[WINDOWS-1];
  end

  always_ff @(posedge output_clk) begin
    out_row    <= tag_row[WINDOWS-1];
    out_parity <= tag_parity[WINDOWS-1];
    out_lists  <= result_scaled;
  end

endmodule
