// Case files and test intervals of the lane benches
package psi_lane_bench_pkg;

  localparam longint TEST_CYCLES = 24;

  typedef struct {
    byte kind;
    int slot;
    logic [447:0] data;
  } load_t;

  typedef load_t load_list_t [$];
  typedef logic [383:0] record_list_t [$];

  // Loads and expected records of +case. Returns what is wrong with the case,
  // or an empty string.
  function automatic string read_case(output string path, output load_list_t loads, output record_list_t expected);
    int file;
    int count;
    byte kind;
    int slot;
    logic [447:0] data;

    if (!$value$plusargs("case=%s", path))
      return "no +case";
    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("cannot open %s", path);
    while (!$feof(file)) begin
      count = $fscanf(file, "%c %d %h\n", kind, slot, data);
      if (count != 3) begin
        if (!$feof(file))
          return $sformatf("unparsed line in %s", path);
        break;
      end
      if (kind == "E")
        expected.push_back(data[383:0]);
      else if (kind == "R" || kind == "P")
        loads.push_back('{kind, slot, data});
      else
        return $sformatf("unknown line kind %c in %s", kind, path);
    end
    $fclose(file);
    if (expected.size() == 0)
      return $sformatf("no records expected in %s", path);
    return "";
  endfunction

  // intervals between test completions other than TEST_CYCLES
  function automatic int count_gaps(longint done_cycles [$]);
    int gaps = 0;
    for (int k = 1; k < done_cycles.size(); k++)
      if (done_cycles[k] - done_cycles[k - 1] != TEST_CYCLES)
        gaps++;
    return gaps;
  endfunction

endpackage
