// Top mutant 4: unit lemmas of the infinite sum, one selected by a define
`default_nettype none
module top (
  input wire [31:0] a,
  input wire [31:0] b,
  input wire subtract,
  input wire [1:0] op
);
  localparam [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam [31:0] NEGATIVE_INFINITY = 32'hFF80_0000;
  localparam [31:0] ONE = 32'h3F80_0000;

  wire [31:0] sum;
  wire [31:0] mutant_sum;
  wire [31:0] product;
  wire [31:0] compare_result;
  wire compare_flag;

  psi_fadd u_fadd (.clk(1'b0), .scan_en(1'b0), .valid(1'b1), .a(a), .b(b), .subtract(subtract), .result(sum));
  psi_fadd_mutant u_mutant (.clk(1'b0), .scan_en(1'b0), .valid(1'b1), .a(a), .b(b), .subtract(subtract),
                            .result(mutant_sum));
  psi_fmul u_fmul (.clk(1'b0), .scan_en(1'b0), .valid(1'b1), .a(a), .b(b), .result(product));
  psi_fcmp u_fcmp (.op(op), .a(a), .b(b), .result(compare_result), .flag(compare_flag));

  function automatic nonfinite(input [31:0] value);
    nonfinite = value[30:23] == 8'hFF;
  endfunction

  // the mutant's inputs: a is -inf and b an infinity of either sign
  wire acts = a == NEGATIVE_INFINITY && b[30:0] == 31'h7F80_0000;

  always @* begin
`ifdef ADD_SAME
    if (!acts)
      assert (mutant_sum == sum);
`endif
`ifdef ADD_ACTS
    if (acts && (b[31] ^ subtract))
      assert (sum == NEGATIVE_INFINITY && mutant_sum == QUIET_NAN);
    if (acts && !(b[31] ^ subtract))
      assert (sum == QUIET_NAN && mutant_sum == NEGATIVE_INFINITY);
`endif
`ifdef ADD_NONFINITE
    if (nonfinite(a) || nonfinite(b))
      assert (nonfinite(sum) && nonfinite(mutant_sum));
`endif
`ifdef ADD_SIGN
    if (!a[31] && !b[31] && !subtract)
      assert (!sum[31] && !mutant_sum[31]);
`endif
`ifdef MUL_NONFINITE
    if (nonfinite(a) || nonfinite(b))
      assert (nonfinite(product));
`endif
`ifdef MUL_SQUARE
    if (a == b)
      assert (!product[31]);
`endif
`ifdef SEED_NONFINITE
    if (op == 2'd0 && nonfinite(a))
      assert (compare_result == QUIET_NAN);
`endif
`ifdef RADIUS_NONFINITE
    if (op == 2'd1 && b == ONE && nonfinite(a) && !a[31])
      assert (!compare_flag);
`endif

    // bad inputs, each of which must fail
`ifdef ADD_SAME_ALWAYS
    assert (mutant_sum == sum);
`endif
`ifdef ADD_FINITE
    if (!nonfinite(a) && !nonfinite(b))
      assert (!nonfinite(sum));
`endif
`ifdef MUL_ANY_SIGN
    assert (!product[31]);
`endif
`ifdef RADIUS_NEGATIVE
    if (op == 2'd1 && b == ONE && nonfinite(a))
      assert (!compare_flag);
`endif
  end
endmodule
