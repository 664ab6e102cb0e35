// ===========================================================================
// ldpc_coupling.sv : ring links with boundary list replacement
// ===========================================================================

module ldpc_coupling
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // window and decisions
  input  logic [3:0]                step_newest,
  input  logic [7:0]                step_first,
  input  logic [7:0]                step_terminating,
  input  logic [SYM_BITS-1:0]       previous_decision,

  // engine side, indexed by engine
  input  logic [3:0]                v2c_out_valid,
  input  logic [3:0][LINK_BITS-1:0] v2c_out_data,
  output logic [3:0]                v2c_in_valid,
  output logic [3:0][LINK_BITS-1:0] v2c_in_data,
  input  logic [3:0]                c2v_out_valid,
  input  logic [3:0][LINK_BITS-1:0] c2v_out_data,
  output logic [3:0]                c2v_in_valid,
  output logic [3:0][LINK_BITS-1:0] c2v_in_data
);

  localparam logic [ENTRY_BITS-1:0] ABSENT_ENTRY   = {REL_ABSENT, {SYM_BITS{1'b0}}};
  localparam logic [LIST_BITS-1:0]  NO_INFORMATION = {LIST_LEN{ABSENT_ENTRY}};

  function automatic logic [LIST_BITS-1:0] certain_list(input logic [SYM_BITS-1:0] symbol);
    return {{(LIST_LEN - 1){ABSENT_ENTRY}}, {REL_BITS{1'b0}}, symbol};
  endfunction

  // Link k runs from engine k to engine k + 1. Its v2c lists travel toward
  // the newer position and its c2v lists back toward the older one.
  for (genvar link = 0; link < 4; link++) begin : g_link
    localparam logic [1:0] OLDER = 2'(link);
    localparam logic [1:0] NEWER = 2'((link + 1) % 4);

    logic                 v2c_sent_valid;
    logic [LINK_BITS-1:0] v2c_sent_data;
    logic                 v2c_parity;
    logic [1:0]           v2c_receiver_role;
    logic [LIST_BITS-1:0] v2c_list;
    logic                 v2c_coupled_valid;
    logic [LINK_BITS-1:0] v2c_coupled_data;

    logic                 c2v_sent_valid;
    logic [LINK_BITS-1:0] c2v_sent_data;
    logic                 c2v_parity;
    logic [1:0]           c2v_receiver_role;
    logic [LIST_BITS-1:0] c2v_list;
    logic                 c2v_coupled_valid;
    logic [LINK_BITS-1:0] c2v_coupled_data;

    // v2c toward the newer position
    ldpc_station u_v2c_send (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (v2c_out_valid[OLDER]),
      .in_data   (v2c_out_data[OLDER]),
      .out_valid (v2c_sent_valid),
      .out_data  (v2c_sent_data)
    );

    assign v2c_parity        = v2c_sent_data[LIST_BITS];
    assign v2c_receiver_role = step_newest[2*v2c_parity +: 2] - NEWER;

    always_comb begin
      if (step_first[4*v2c_parity + NEWER])
        v2c_list = certain_list('0);
      else if (v2c_receiver_role == 2'd3)
        v2c_list = certain_list(previous_decision);
      else
        v2c_list = v2c_sent_data[LIST_BITS-1:0];
    end

    ldpc_station u_v2c_couple (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (v2c_sent_valid),
      .in_data   ({v2c_parity, v2c_list}),
      .out_valid (v2c_coupled_valid),
      .out_data  (v2c_coupled_data)
    );

    ldpc_station u_v2c_receive (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (v2c_coupled_valid),
      .in_data   (v2c_coupled_data),
      .out_valid (v2c_in_valid[NEWER]),
      .out_data  (v2c_in_data[NEWER])
    );

    // c2v toward the older position
    ldpc_station u_c2v_send (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (c2v_out_valid[NEWER]),
      .in_data   (c2v_out_data[NEWER]),
      .out_valid (c2v_sent_valid),
      .out_data  (c2v_sent_data)
    );

    assign c2v_parity        = c2v_sent_data[LIST_BITS];
    assign c2v_receiver_role = step_newest[2*c2v_parity +: 2] - OLDER;

    always_comb begin
      if (c2v_receiver_role == 2'd0 || step_terminating[4*c2v_parity + OLDER])
        c2v_list = NO_INFORMATION;
      else
        c2v_list = c2v_sent_data[LIST_BITS-1:0];
    end

    ldpc_station u_c2v_couple (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (c2v_sent_valid),
      .in_data   ({c2v_parity, c2v_list}),
      .out_valid (c2v_coupled_valid),
      .out_data  (c2v_coupled_data)
    );

    ldpc_station u_c2v_receive (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (c2v_coupled_valid),
      .in_data   (c2v_coupled_data),
      .out_valid (c2v_in_valid[OLDER]),
      .out_data  (c2v_in_data[OLDER])
    );
  end

endmodule
