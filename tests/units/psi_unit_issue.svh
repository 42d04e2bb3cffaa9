// Issue loop of the fadd and fmul benches. The bench module declares clk,
// scan_en, valid, result, UNIT and OPERANDS, and the functions drive and
// operation over a vector's operand fields, which precede the expected result.

  vector_list_t vectors;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic void check(int index, string when);
    if (result !== vectors[index][OPERANDS])
      mismatch($sformatf("%s vector %0d: %s gave %08x, expected %08x", when, index, operation(vectors[index]), result,
                         vectors[index][OPERANDS]));
  endfunction

  // Operations issue back to back, with random idle cycles whose operands
  // must not reach the stage register, and a few loads through scan_en alone.
  initial begin
    scan_en = 1'b0;
    valid = 1'b0;
    drive('0);
    vectors = read_vectors(OPERANDS + 1);
    @(negedge clk);
    foreach (vectors[n]) begin
      while ($urandom_range(3) == 0) begin
        valid = 1'b0;
        drive(random_operands(OPERANDS));
        @(negedge clk);
        if (n > 0)
          check(n - 1, "after idle cycle");
      end
      drive(vectors[n]);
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

    finish_bench(UNIT, vectors.size());
  end
