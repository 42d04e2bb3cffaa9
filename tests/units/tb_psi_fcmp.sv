// Unit bench of psi_fcmp against the model's vectors.
module tb_psi_fcmp;

  import psi_unit_bench_pkg::*;

  // fields of a vector
  localparam int OP = 0;
  localparam int A = 1;
  localparam int B = 2;
  localparam int RESULT = 3;
  localparam int FLAG = 4;

  logic [1:0] op;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;
  logic flag;

  psi_fcmp dut (
    .op(op),
    .a(a),
    .b(b),
    .result(result),
    .flag(flag)
  );

  vector_list_t vectors;

  initial begin
    op = 2'd0;
    a = 32'd0;
    b = 32'd0;
    vectors = read_vectors(5);
    foreach (vectors[n]) begin
      op = vectors[n][OP][1:0];
      a = vectors[n][A];
      b = vectors[n][B];
      #1;
      if (result !== vectors[n][RESULT] || flag !== vectors[n][FLAG][0])
        mismatch($sformatf("vector %0d: op %0d a %08x b %08x gave %08x %0d, expected %08x %0d", n, op, a, b, result, flag,
                           vectors[n][RESULT], vectors[n][FLAG][0]));
    end

    finish_bench("psi_fcmp", vectors.size());
  end

endmodule
