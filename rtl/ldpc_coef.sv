// ===========================================================================
// ldpc_coef.sv : GF(16) coefficient multiply of a message list
// ===========================================================================

module ldpc_coef
  import ldpc_pkg::*;
(
  input  logic [SYM_BITS-1:0]  coef,
  input  logic [LIST_BITS-1:0] list_in,
  output logic [LIST_BITS-1:0] list_out
);

  // An absent entry carries symbol 0, which the product leaves at 0, so
  // every entry is multiplied without a presence test.
  always_comb begin
    for (int k = 0; k < LIST_LEN; k++) begin
      list_out[k*ENTRY_BITS+SYM_BITS +: REL_BITS] = list_in[k*ENTRY_BITS+SYM_BITS +: REL_BITS];
      list_out[k*ENTRY_BITS +: SYM_BITS] = gf_mul(list_in[k*ENTRY_BITS +: SYM_BITS], coef);
    end
  end

endmodule
