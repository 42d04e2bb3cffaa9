// Vector file, random operands, error count and verdict of the unit benches
package psi_unit_bench_pkg;

  localparam int MAX_FIELDS = 5;
  localparam int MAX_REPORTS = 10;

  typedef logic [MAX_FIELDS-1:0][31:0] vector_t;
  typedef vector_t vector_list_t [$];

  int errors = 0;

  // vector file of +vectors
  function automatic vector_list_t read_vectors(int fields);
    vector_list_t vectors;
    vector_t vector;
    string path;
    string line;
    int file;
    int count;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "FAIL no +vectors file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      vector = '0;
      case (fields)
        3: count = $sscanf(line, "%h %h %h", vector[0], vector[1], vector[2]);
        4: count = $sscanf(line, "%h %h %h %h", vector[0], vector[1], vector[2], vector[3]);
        default: count = $sscanf(line, "%h %h %h %h %h", vector[0], vector[1], vector[2], vector[3], vector[4]);
      endcase
      if (count != fields)
        $fatal(1, "FAIL unparsed line in %s: %s", path, line);
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() == 0)
      $fatal(1, "FAIL no vectors in %s", path);
    return vectors;
  endfunction

  function automatic void mismatch(string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("mismatch %s", text);
  endfunction

  task automatic finish_bench(string unit, int vectors);
    if (errors == 0)
      $display("PASS %s %0d vectors", unit, vectors);
    else
      $fatal(1, "FAIL %s %0d wrong results over %0d vectors", unit, errors, vectors);
    $finish;
  endtask

  // random operand fields, the rest zero
  function automatic vector_t random_operands(int count);
    vector_t vector = '0;
    for (int field = 0; field < count; field++)
      vector[field] = $urandom;
    return vector;
  endfunction

endpackage
