// Unit bench of psi_fadd against the model's vectors.
module tb_psi_fadd;

  localparam int MAX_VECTORS = 20000;
  localparam int MAX_REPORTS = 10;

  logic clk;
  logic scan_en;
  logic valid;
  logic [31:0] a;
  logic [31:0] b;
  logic subtract;
  logic [31:0] result;

  psi_fadd dut (
    .clk(clk),
    .scan_en(scan_en),
    .valid(valid),
    .a(a),
    .b(b),
    .subtract(subtract),
    .result(result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [31:0] vector_a [MAX_VECTORS];
  logic [31:0] vector_b [MAX_VECTORS];
  logic vector_subtract [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];
  int vectors = 0;
  int errors = 0;

  // vector file
  task automatic read_vectors();
    string path;
    string line;
    int file;
    int fields;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "FAIL no +vectors file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if (vectors == MAX_VECTORS)
        $fatal(1, "FAIL more than %0d vectors in %s", MAX_VECTORS, path);
      fields = $sscanf(line, "%h %h %h %h", vector_a[vectors], vector_b[vectors], vector_subtract[vectors], vector_expected[vectors]);
      if (fields != 4)
        $fatal(1, "FAIL unparsed line in %s: %s", path, line);
      vectors++;
    end
    $fclose(file);
    if (vectors == 0)
      $fatal(1, "FAIL no vectors in %s", path);
  endtask

  task automatic check(input int index, input string when);
    if (result !== vector_expected[index]) begin
      errors++;
      if (errors <= MAX_REPORTS)
        $display("mismatch %s vector %0d: %08x %s %08x gave %08x, expected %08x", when, index, vector_a[index], vector_subtract[index] ? "-" : "+", vector_b[index], result, vector_expected[index]);
    end
  endtask

  // Operations issue back to back, with random idle cycles whose operands
  // must not reach the stage register, and a few loads through scan_en alone.
  initial begin
    scan_en = 1'b0;
    valid = 1'b0;
    a = 32'd0;
    b = 32'd0;
    subtract = 1'b0;
    read_vectors();
    @(negedge clk);
    for (int n = 0; n < vectors; n++) begin
      while ($urandom_range(3) == 0) begin
        valid = 1'b0;
        a = $urandom;
        b = $urandom;
        subtract = 1'($urandom);
        @(negedge clk);
        if (n > 0)
          check(n - 1, "after idle cycle");
      end
      a = vector_a[n];
      b = vector_b[n];
      subtract = vector_subtract[n];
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

    if (errors == 0)
      $display("PASS psi_fadd %0d vectors", vectors);
    else
      $fatal(1, "FAIL psi_fadd %0d wrong results over %0d vectors", errors, vectors);
    $finish;
  end

endmodule
