// Unit bench of psi_fmul against the model's vectors.
module tb_psi_fmul;

  import psi_unit_bench_pkg::*;

  // fields of a vector
  localparam int A = 0;
  localparam int B = 1;
  localparam int PRODUCT = 2;

  logic clk;
  logic scan_en;
  logic valid;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;

  psi_fmul dut (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid),
    .a(a),
    .b(b),
    .result(result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  vector_list_t vectors;

  function automatic void check(int index, string when);
    if (result !== vectors[index][PRODUCT])
      mismatch($sformatf("%s vector %0d: %08x * %08x gave %08x, expected %08x", when, index, vectors[index][A],
                         vectors[index][B], result, vectors[index][PRODUCT]));
  endfunction

  // Operations issue back to back, with random idle cycles whose operands
  // must not reach the stage register, and a few loads through scan_en alone.
  initial begin
    scan_en = 1'b0;
    valid = 1'b0;
    a = 32'd0;
    b = 32'd0;
    vectors = read_vectors(3);
    @(negedge clk);
    foreach (vectors[n]) begin
      while ($urandom_range(3) == 0) begin
        valid = 1'b0;
        a = $urandom;
        b = $urandom;
        @(negedge clk);
        if (n > 0)
          check(n - 1, "after idle cycle");
      end
      a = vectors[n][A];
      b = vectors[n][B];
      valid = 1'b1;
      if ($urandom_range(49) == 0) begin
        valid = 1'b0;
        scan_en = 1'b1;
      end
      @(negedge clk);
      scan_en = 1'b0;
      valid = 1'b0;
      check(n, "at issue + 1");
    end

    finish_bench("psi_fmul", vectors.size());
  end

endmodule
