// ===========================================================================
// ldpc_seq.sv : engine slot counter, step state and slot records
// ===========================================================================

module ldpc_seq
  import ldpc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic [1:0] role,

  output logic [2:0] slot_cycle,
  output logic       read_active,
  output logic [5:0] read_slot,
  output logic       first_step,
  output logic       edge1_pass,

  output logic       send_active,
  output logic       send_parity,
  output logic       arrive_active,
  output logic       arrive_parity,

  output logic       row_valid,
  output logic [5:0] row_index,
  output logic       row_parity,

  output logic       hd_valid,
  output logic [7:0] hd_index
);

  localparam logic [2:0] LAST_CYCLE     = 3'(LIST_LEN - 1);
  localparam logic [2:0] SEND_CYCLE     = 3'(LIST_LEN - 2);
  localparam logic [2:0] FIRST_CYCLE    = 3'd3;
  localparam logic [2:0] DECISION_CYCLE = 3'(7 % LIST_LEN);
  localparam logic [5:0] LAST_SLOT      = 6'(SLOTS - 1);
  localparam logic [1:0] ROLE_NEWEST    = 2'd0;
  localparam logic [1:0] ROLE_OLDEST    = 2'd3;

  logic       slot_end;
  logic       active_q;
  logic [5:0] slot_q;
  logic       parity_q;
  logic [5:0] send_slot_q;
  logic       send_decide_q;
  logic [5:0] arrive_slot_q;
  logic       send_phase;
  logic [1:0] send_column;
  logic [3:0] decision_count;
  logic [3:0] decision_phase;

  // -------------------------------------------------------------------------
  // Slot counter
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_cycle <= '0;
    else if (slot_end)
      slot_cycle <= '0;
    else
      slot_cycle <= slot_cycle + 3'd1;
  end

  assign slot_end = slot_cycle == LAST_CYCLE;

  // -------------------------------------------------------------------------
  // Step state
  // -------------------------------------------------------------------------
  // Parity toggles with every step from 0 at reset. The first step has
  // parity 1, the same as in the window controller.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot_q   <= '0;
      parity_q <= 1'b0;
    end else begin
      if (step) begin
        active_q <= 1'b1;
        parity_q <= ~parity_q;
      end else if (slot_end && slot_q == LAST_SLOT) begin
        active_q <= 1'b0;
      end

      if (slot_end && active_q)
        slot_q <= slot_q + 6'd1;
    end
  end

  // ctl_step in phase with the slot counter
  always @(posedge clk) begin
    if (rst_n && step)
      step_in_phase: assert (slot_cycle == '0 && !active_q);
  end

  // -------------------------------------------------------------------------
  // Node reads
  // -------------------------------------------------------------------------
  assign read_active = active_q;
  assign read_slot   = slot_q;
  assign edge1_pass  = slot_cycle >= 3'd1 && slot_cycle <= 3'd4;

  // The variable node uses the role in cycles 4 to 7 after a read starts,
  // which run into the next step when L is below 8, so it is held here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      first_step <= 1'b0;
    else if (slot_cycle == FIRST_CYCLE)
      first_step <= role == ROLE_NEWEST;
  end

  // -------------------------------------------------------------------------
  // Slot records
  // -------------------------------------------------------------------------
  // send record, cycle L-1 of the active slot to cycle L-2 of the next
  always_ff @(posedge clk) begin
    if (!rst_n)
      send_active <= 1'b0;
    else if (slot_cycle == SEND_CYCLE)
      send_active <= active_q;
  end

  always_ff @(posedge clk) begin
    if (slot_cycle == SEND_CYCLE) begin
      send_slot_q   <= slot_q;
      send_parity   <= parity_q;
      send_decide_q <= role == ROLE_OLDEST;
    end
  end

  // arrive record for the next slot, row record for the slot after
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_active <= 1'b0;
      row_valid     <= 1'b0;
    end else if (slot_end) begin
      arrive_active <= active_q;
      row_valid     <= arrive_active;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_end) begin
      arrive_slot_q <= slot_q;
      arrive_parity <= parity_q;
      row_index     <= arrive_slot_q;
      row_parity    <= arrive_parity;
    end
  end

  // -------------------------------------------------------------------------
  // Decisions
  // -------------------------------------------------------------------------
  // The decision of column c is ready 8 + c cycles after the slot starts,
  // which is cycle c of the next slot only when L is 8.
  assign decision_count = {1'b0, slot_cycle} + 4'(LIST_LEN - DECISION_CYCLE);
  assign decision_phase = decision_count >= 4'(LIST_LEN) ? decision_count - 4'(LIST_LEN) : decision_count;
  assign send_phase     = decision_phase < 4'd4;
  assign send_column    = decision_phase[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      hd_valid <= 1'b0;
    else
      hd_valid <= send_phase && send_active && send_decide_q;
  end

  always_ff @(posedge clk) begin
    hd_index <= {send_column, send_slot_q + a_offset(send_column)};
  end

endmodule
