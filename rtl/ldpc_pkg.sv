// ===========================================================================
// ldpc_pkg.sv : code constants, list formats, GF(16) arithmetic
// ===========================================================================

package ldpc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LIST_LEN   = 6;
  localparam int SYM_BITS   = 4;
  localparam int REL_BITS   = 4;
  localparam int ENTRY_BITS = SYM_BITS + REL_BITS;
  localparam int LIST_BITS  = LIST_LEN * ENTRY_BITS;
  localparam int LINK_BITS  = LIST_BITS + 1;
  localparam int COST_BITS  = 8;
  localparam int MAG_BITS   = 5;
  localparam int CHAN_BITS  = 128;
  localparam int LIFT       = 64;
  localparam int COLUMNS    = 4;
  localparam int SYMBOLS    = LIFT * COLUMNS;
  localparam int SLOTS      = LIFT;

  // check-node latency in slots, from row entry to outputs
  localparam int CNU_SLOTS  = 7;

  localparam logic [REL_BITS-1:0] REL_ABSENT = 4'd15;
  localparam logic [REL_BITS-1:0] REL_MAX    = 4'd14;

  // ---------------------------------------------------------------------------
  // Code constants, indexed by column group
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] a_offset(input logic [1:0] column);
    case (column)
      2'd0:    return 6'd0;
      2'd1:    return 6'd21;
      2'd2:    return 6'd42;
      default: return 6'd55;
    endcase
  endfunction

  function automatic logic [5:0] d_offset(input logic [1:0] column);
    case (column)
      2'd0:    return 6'd1;
      2'd1:    return 6'd2;
      2'd2:    return 6'd4;
      default: return 6'd7;
    endcase
  endfunction

  function automatic logic [3:0] h0_coef(input logic [1:0] column);
    case (column)
      2'd0:    return 4'd1;
      2'd1:    return 4'd3;
      2'd2:    return 4'd7;
      default: return 4'd12;
    endcase
  endfunction

  function automatic logic [3:0] h1_coef(input logic [1:0] column);
    case (column)
      2'd0:    return 4'd5;
      2'd1:    return 4'd9;
      2'd2:    return 4'd14;
      default: return 4'd2;
    endcase
  endfunction

  function automatic logic [3:0] h0_inverse(input logic [1:0] column);
    case (column)
      2'd0:    return 4'd1;
      2'd1:    return 4'd14;
      2'd2:    return 4'd6;
      default: return 4'd10;
    endcase
  endfunction

  function automatic logic [3:0] h1_inverse(input logic [1:0] column);
    case (column)
      2'd0:    return 4'd11;
      2'd1:    return 4'd2;
      2'd2:    return 4'd3;
      default: return 4'd9;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // GF(16) over x^4 + x + 1
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] gf_mul(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] product;
    logic [3:0] shifted;
    product = 4'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted;
      shifted = {shifted[2:0], 1'b0} ^ (shifted[3] ? 4'b0011 : 4'b0000);
    end
    return product;
  endfunction

endpackage
