// ===========================================================================
// ldpc_window.sv : slot counter, step decision, roles and banks
// ===========================================================================

module ldpc_window
  import ldpc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // intake
  input  logic            position_ready,
  input  logic            position_first,
  input  logic            position_terminating,
  output logic            position_taken,
  output logic [1:0]      load_engine,
  output logic            load_bank,

  // decision buffers
  input  logic [1:0]      buffer_free,

  // slots and steps, tables indexed by step parity
  output logic [2:0]      slot_cycle,
  output logic [5:0]      active_slot,
  output logic            active_parity,
  output logic            row_valid,
  output logic [5:0]      row_index,
  output logic            row_parity,
  output logic [3:0]      step_newest,
  output logic [7:0]      step_first,
  output logic [7:0]      step_data,
  output logic [7:0]      step_terminating,
  output logic            busy,

  // engine control, from the stations beside the engines
  output logic [3:0]      ctl_step,
  output logic [3:0][1:0] ctl_role,
  output logic [3:0]      ctl_bank
);

  localparam logic [2:0] LAST_CYCLE   = 3'(LIST_LEN - 1);
  localparam logic [2:0] DECIDE_CYCLE = 3'(LIST_LEN - 3);
  localparam logic [5:0] LAST_SLOT    = 6'(SLOTS - 1);
  localparam logic [3:0] DRAIN_WAIT   = 4'd8;

  logic       active;
  logic       decide;
  logic       slot_end;
  logic       step_pending_q;
  logic       parity_q;
  logic       next_parity;
  logic [1:0] current_newest;
  logic [1:0] next_newest;
  logic [3:0] current_first;
  logic [3:0] current_data;
  logic [3:0] current_terminating;
  logic [3:0] current_held;
  logic [3:0] entering_mask;
  logic [3:0] next_first;
  logic [3:0] next_data;
  logic [3:0] next_terminating;
  logic       drain_needed;
  logic       boundary_free;
  logic       data_step;
  logic       drain_step;
  logic       start_ready_q;
  logic       data_ready_q;
  logic       step_start;
  logic       entering;
  logic [3:0] wait_slots_q;
  logic [1:0] empty_left_q;
  logic [3:0] decode_bank_q;
  logic [1:0] load_engine_q;
  logic       ctl_step_q;

  // -------------------------------------------------------------------------
  // Slot counter
  // -------------------------------------------------------------------------
  // The engines leave reset one cycle after the spine and start their own
  // counters at zero. Starting here at L-1 puts both on cycle 0 in the
  // engines' first cycle out of reset, so the slots stay aligned.
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_cycle <= LAST_CYCLE;
    else if (slot_cycle == LAST_CYCLE)
      slot_cycle <= '0;
    else
      slot_cycle <= slot_cycle + 3'd1;
  end

  assign decide   = slot_cycle == DECIDE_CYCLE;
  assign slot_end = slot_cycle == LAST_CYCLE;

  // -------------------------------------------------------------------------
  // Step decision
  // -------------------------------------------------------------------------
  assign next_parity         = ~parity_q;
  assign current_newest      = step_newest[2*parity_q +: 2];
  assign current_first       = step_first[4*parity_q +: 4];
  assign current_data        = step_data[4*parity_q +: 4];
  assign current_terminating = step_terminating[4*parity_q +: 4];
  assign current_held        = current_data | current_terminating;
  assign next_newest         = current_newest + 2'd1;
  assign entering_mask       = 4'b0001 << next_newest;

  // the oldest leaves with the next step, so only ages 0 to 2 need draining
  assign drain_needed = ~current_data[current_newest] & |(current_held & ~entering_mask);

  assign boundary_free = ~active | (active_slot == LAST_SLOT);

  assign data_step  = position_ready & (empty_left_q == 2'd0);
  assign drain_step = (empty_left_q != 2'd0)
                    | (drain_needed & ~position_ready & (wait_slots_q >= DRAIN_WAIT));

  // The conditions are sampled one cycle before the decision. They change
  // only at slot ends and step starts, except position_ready, which then
  // waits one more slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready_q <= 1'b0;
      data_ready_q  <= 1'b0;
    end else begin
      start_ready_q <= boundary_free & buffer_free[next_parity] & (data_step | drain_step);
      data_ready_q  <= data_step;
    end
  end

  assign step_start = decide & ~step_pending_q & start_ready_q;
  assign entering   = step_start & data_ready_q;

  // -------------------------------------------------------------------------
  // Step tables, banks and loading target
  // -------------------------------------------------------------------------
  // Every step puts a position in the engine after the newest, a loaded one
  // or an empty one.
  assign next_first       = (current_first & ~entering_mask)
                          | (entering_mask & {4{entering & position_first}});
  assign next_data        = (current_data & ~entering_mask)
                          | (entering_mask & {4{entering & ~position_terminating}});
  assign next_terminating = (current_terminating & ~entering_mask)
                          | (entering_mask & {4{entering & position_terminating}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q         <= 1'b0;
      step_newest      <= '1;
      step_first       <= '0;
      step_data        <= '0;
      step_terminating <= '0;
      decode_bank_q    <= '1;
      load_engine_q    <= '0;
      empty_left_q     <= '0;
      position_taken   <= 1'b0;
      ctl_step_q       <= 1'b0;
    end else begin
      position_taken <= entering;
      ctl_step_q     <= step_start;
      if (step_start) begin
        parity_q <= next_parity;
        if (next_parity) begin
          step_newest[3:2]      <= next_newest;
          step_first[7:4]       <= next_first;
          step_data[7:4]        <= next_data;
          step_terminating[7:4] <= next_terminating;
        end else begin
          step_newest[1:0]      <= next_newest;
          step_first[3:0]       <= next_first;
          step_data[3:0]        <= next_data;
          step_terminating[3:0] <= next_terminating;
        end
        if (entering) begin
          decode_bank_q <= decode_bank_q ^ entering_mask;
          load_engine_q <= load_engine_q + 2'd1;
        end else if (empty_left_q == 2'd0) begin
          empty_left_q <= 2'd3;
        end else begin
          empty_left_q <= empty_left_q - 2'd1;
        end
      end
    end
  end

  assign load_engine = load_engine_q;
  assign load_bank   = ~decode_bank_q[load_engine_q];
  assign busy        = |current_held;

  // empty steps come in fours, so a loaded position always enters the
  // engine after the newest
  assert property (@(posedge clk) !rst_n || !entering || next_newest == load_engine_q);

  // -------------------------------------------------------------------------
  // Active slots and waiting
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending_q <= 1'b0;
      active         <= 1'b0;
      active_slot    <= '0;
      active_parity  <= 1'b0;
      row_valid      <= 1'b0;
      row_index      <= '0;
      row_parity     <= 1'b0;
      wait_slots_q   <= '0;
    end else begin
      if (step_start)
        step_pending_q <= 1'b1;

      if (slot_end) begin
        row_valid  <= active;
        row_index  <= active_slot;
        row_parity <= active_parity;
        if (step_pending_q) begin
          step_pending_q <= 1'b0;
          active         <= 1'b1;
          active_slot    <= '0;
          active_parity  <= parity_q;
        end else if (active && active_slot == LAST_SLOT) begin
          active <= 1'b0;
        end else if (active) begin
          active_slot <= active_slot + 6'd1;
        end
      end

      if (step_start)
        wait_slots_q <= '0;
      else if (slot_end && !step_pending_q && boundary_free && wait_slots_q != DRAIN_WAIT)
        wait_slots_q <= wait_slots_q + 4'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Engine control stations
  // -------------------------------------------------------------------------
  for (genvar engine = 0; engine < 4; engine++) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_step[engine] <= 1'b0;
        ctl_role[engine] <= '0;
        ctl_bank[engine] <= 1'b0;
      end else begin
        ctl_step[engine] <= ctl_step_q;
        ctl_role[engine] <= current_newest - 2'(engine);
        ctl_bank[engine] <= decode_bank_q[engine];
      end
    end
  end

endmodule
