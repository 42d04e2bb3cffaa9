// Lane bench: drives the load port as the top does and checks the records.

module lane_bench;

  import psi_lane_bench_pkg::*;

  `include "psi_lane_dut.svh"

  always #0.625 clk = ~clk;

  // loads and expected records from the case file
  load_list_t loads;
  record_list_t expected;
  int errors = 0;

  initial begin
    string path;
    string problem;

    problem = read_case(path, loads, expected);
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
      $finish;
    end
  end

  // top side of the load port
  longint cycle = 0;
  longint last_ray = -1000;
  int next_load = 0;
  int credits = 3;
  logic slot_busy [2] = '{1'b0, 1'b0};

  // record collection
  int beat = 0;
  logic [383:0] record;
  int records = 0;
  logic granted = 1'b0;
  int grant_delay = 0;

  // test completions
  longint done_cycles [$];
  int particles_sent = 0;

  always @(posedge clk) begin
    automatic int credit_change = (rst_n && credit) ? 1 : 0;

    cycle <= cycle + 1;

    // completions
    if (rst_n && test_done)
      done_cycles.push_back(cycle);

    // next load, in order
    load_valid <= 1'b0;
    if (rst_n && next_load < loads.size()) begin
      automatic load_t item = loads[next_load];
      automatic logic spend = 1'b0;
      if (item.kind == "R" && !slot_busy[item.slot] && cycle - last_ray >= 24) begin
        last_ray <= cycle;
        slot_busy[item.slot] <= 1'b1;
        spend = 1'b1;
      end
      if (item.kind == "P" && credits > 0) begin
        credit_change = credit_change - 1;
        particles_sent <= particles_sent + 1;
        spend = 1'b1;
      end
      if (spend) begin
        load_valid <= 1'b1;
        load_kind <= (item.kind == "R");
        load_slot <= item.slot[0];
        load_data <= item.data;
        next_load <= next_load + 1;
      end
    end
    credits <= credits + credit_change;

    // grant one record at a time, after a varying delay
    rec_grant <= 1'b0;
    if (rst_n && rec_request && !granted && !rec_grant) begin
      if (grant_delay == 0) begin
        rec_grant <= 1'b1;
        granted <= 1'b1;
        grant_delay <= (records * 7) % 5;
      end else begin
        grant_delay <= grant_delay - 1;
      end
    end

    // beats
    if (!rec_valid && rec_data != '0) begin
      $display("BENCH FAIL cycle %0d: rec_data not zero without rec_valid", cycle);
      errors <= errors + 1;
    end
    if (rec_valid) begin
      automatic logic [383:0] whole = record;
      whole[beat * 128 +: 128] = rec_data;
      record <= whole;
      if (beat == 2) begin
        beat <= 0;
        granted <= 1'b0;
        records <= records + 1;
        slot_busy[whole[19]] <= 1'b0;
        if (records >= expected.size()) begin
          $display("BENCH FAIL record %0d not expected: %h", records, whole);
          errors <= errors + 1;
        end else if (whole != expected[records]) begin
          $display("BENCH FAIL record %0d\n  got      %h\n  expected %h", records, whole, expected[records]);
          errors <= errors + 1;
        end else begin
          $display("record %0d slot %0d count %0d ok", records, whole[19], whole[18:16]);
        end
      end else begin
        beat <= beat + 1;
      end
    end
  end

  // reset, run and summary
  initial begin
    longint limit;
    int gaps;
    logic sustained;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    limit = 400 + 80 * 50;
    while (records < expected.size() && cycle < limit * 10)
      @(posedge clk);
    repeat (60) @(posedge clk);

    if (records != expected.size()) begin
      $display("BENCH FAIL %0d of %0d records after %0d cycles", records, expected.size(), cycle);
      errors++;
    end
    if (done_cycles.size() != particles_sent) begin
      $display("BENCH FAIL %0d tests for %0d particles", done_cycles.size(), particles_sent);
      errors++;
    end
    if (credits != 3) begin
      $display("BENCH FAIL %0d credits at the end", credits);
      errors++;
    end

    // tests 24 cycles apart
    gaps = count_gaps(done_cycles);
    sustained = $test$plusargs("sustained");
    if (done_cycles.size() > 1) begin
      $display("FIGURE lane_tests %0d", done_cycles.size());
      $display("FIGURE lane_cycles_per_test %0.2f",
               real'(done_cycles[done_cycles.size() - 1] - done_cycles[0]) / real'(done_cycles.size() - 1));
      $display("FIGURE lane_gaps_over_24 %0d", gaps);
    end
    if (sustained && gaps != 0) begin
      $display("BENCH FAIL %0d test intervals other than 24 cycles with particles waiting", gaps);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
