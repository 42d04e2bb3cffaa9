// Unit bench of psi_fcmp against the model's vectors.
module tb_psi_fcmp;

  localparam int MAX_VECTORS = 20000;
  localparam int MAX_REPORTS = 10;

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

  logic [1:0] vector_op [MAX_VECTORS];
  logic [31:0] vector_a [MAX_VECTORS];
  logic [31:0] vector_b [MAX_VECTORS];
  logic [31:0] vector_result [MAX_VECTORS];
  logic vector_flag [MAX_VECTORS];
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
      fields = $sscanf(line, "%h %h %h %h %h", vector_op[vectors], vector_a[vectors], vector_b[vectors], vector_result[vectors], vector_flag[vectors]);
      if (fields != 5)
        $fatal(1, "FAIL unparsed line in %s: %s", path, line);
      vectors++;
    end
    $fclose(file);
    if (vectors == 0)
      $fatal(1, "FAIL no vectors in %s", path);
  endtask

  initial begin
    op = 2'd0;
    a = 32'd0;
    b = 32'd0;
    read_vectors();
    for (int n = 0; n < vectors; n++) begin
      op = vector_op[n];
      a = vector_a[n];
      b = vector_b[n];
      #1;
      if (result !== vector_result[n] || flag !== vector_flag[n]) begin
        errors++;
        if (errors <= MAX_REPORTS)
          $display("mismatch vector %0d: op %0d a %08x b %08x gave %08x %0d, expected %08x %0d", n, op, a, b, result, flag, vector_result[n], vector_flag[n]);
      end
    end

    if (errors == 0)
      $display("PASS psi_fcmp %0d vectors", vectors);
    else
      $fatal(1, "FAIL psi_fcmp %0d wrong results over %0d vectors", errors, vectors);
    $finish;
  end

endmodule
