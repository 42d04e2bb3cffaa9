`timescale 1ns/1ps

// Lane testbench on the lane's own ports
module psi_lane_tb;

  import psi_lane_bench_pkg::*;

  localparam int CREDITS = 3;
  localparam longint RAY_SPACING = 24;
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 60;
  localparam longint WATCHDOG_CYCLES = 12000;
  localparam int FAILURE_LIMIT = 20;

  `include "psi_lane_dut.svh"

  // run selection
  string case_path = "";
  string grant_mode = "once";
  int unsigned seed = 1;
  bit sustained = 1'b0;
  real period_ns = 1.25;

  // Inputs change just after the rising edge and outputs are read late in the
  // cycle, so the bench acts as registers on the other side of every port.
  longint cycle = 0;
  event drive_point;
  event sample_point;

  initial begin
    void'($value$plusargs("grant=%s", grant_mode));
    void'($value$plusargs("seed=%d", seed));
    sustained = $test$plusargs("sustained");
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns, the clock runs at %0.3f ns", period_ns);
    #(period_ns * 0.5);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns * 0.1);
      -> drive_point;
      #(period_ns * 0.4);
      clk = 1'b0;
      #(period_ns * 0.45);
      -> sample_point;
      #(period_ns * 0.05);
    end
  end

  // failures and the end of a run
  int failures = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= FAILURE_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
  endtask

  // random numbers
  bit [31:0] random_state = 32'h2545_F491;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  // loads and expected records from the case file
  load_list_t loads;
  record_list_t expected;
  bit case_read = 1'b0;

  initial begin
    string problem;

    problem = read_case(case_path, loads, expected);
    if (problem != "") begin
      fail(problem);
      finish_run();
    end
    case_read = 1'b1;
  end

  // load side, as the top sends them
  int next_load = 0;
  int credits = CREDITS;
  longint last_ray = -1000;
  bit slot_busy [2] = '{1'b0, 1'b0};
  bit particle_last [$];
  bit load_pending = 1'b0;
  load_t load_next;

  // tests and ready records
  int tests_done = 0;
  int ready_records = 0;
  longint done_cycles [$];

  // grants and beats
  longint grant_cycles [$];
  bit grant_pending = 1'b0;
  int grant_wait = 0;
  logic [383:0] record = '0;
  int records = 0;
  int grants_with_two_ready = 0;
  int grants_back_to_back = 0;

  function automatic int new_grant_wait();
    if (grant_mode == "once")
      return 0;
    case (random_below(3))
      0: return 0;
      1: return 1 + random_below(7);
      default: return 20 + random_below(40);
    endcase
  endfunction

  // grants whose registered copy has reached the lane's request by this cycle
  function automatic int registered_grants();
    int count = 0;
    foreach (grant_cycles[k])
      if (grant_cycles[k] <= cycle - 2)
        count++;
    return count;
  endfunction

  // beat expected in this cycle, or -1
  function automatic int expected_beat(output int grant);
    grant = -1;
    foreach (grant_cycles[k])
      if (cycle - grant_cycles[k] >= 2 && cycle - grant_cycles[k] <= 4) begin
        grant = k;
        return int'(cycle - grant_cycles[k]) - 2;
      end
    return -1;
  endfunction

  always @(sample_point) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d records after %0d cycles", records, expected.size(), cycle));
      finish_run();
    end
    if (failures > FAILURE_LIMIT)
      finish_run();

    if (rst_n && !finished) begin
      automatic int beat;
      automatic int grant;
      automatic bit expect_request;

      // tests finish in arrival order, and a last particle's test makes its record ready
      if (test_done) begin
        done_cycles.push_back(cycle);
        if (tests_done >= particle_last.size())
          fail("test_done with no particle in the lane");
        else if (particle_last[tests_done])
          ready_records++;
        tests_done++;
      end
      if (credit)
        credits++;
      if (credits > CREDITS)
        fail($sformatf("%0d credits", credits));

      // request: high while a record is ready and not granted
      expect_request = ready_records > registered_grants();
      if (expect_request && grant_cycles.size() > 0 && cycle == grant_cycles[grant_cycles.size() - 1] + 2)
        grants_with_two_ready++;
      if (rec_request !== expect_request) begin
        if (rec_request && grant_cycles.size() > 0 && cycle == grant_cycles[grant_cycles.size() - 1] + 2)
          fail($sformatf("rec_request still high in cycle g + 1 of the grant in cycle %0d, with %0d ready and %0d granted",
                         grant_cycles[grant_cycles.size() - 1], ready_records, grant_cycles.size()));
        else
          fail($sformatf("rec_request %b, expected %b with %0d ready and %0d granted",
                         rec_request, expect_request, ready_records, registered_grants()));
      end

      // beats: three for each grant, in g + 1 to g + 3, and zero data between records
      beat = expected_beat(grant);
      if (rec_valid !== (beat >= 0)) begin
        if (beat >= 0)
          fail($sformatf("no beat %0d for the grant in cycle %0d", beat, grant_cycles[grant]));
        else
          fail("rec_valid with no grant for it");
      end
      if (!rec_valid && rec_data !== '0)
        fail("rec_data not zero without rec_valid");
      if (beat >= 0) begin
        automatic logic [383:0] whole = record;
        whole[beat * 128 +: 128] = rec_data;
        record = whole;
        if (beat == 2) begin
          records++;
          slot_busy[whole[19]] = 1'b0;
          if (grant >= expected.size())
            fail($sformatf("record %0d not expected: %h", grant, whole));
          else if (whole !== expected[grant])
            fail($sformatf("record %0d\n  got      %h\n  expected %h", grant, whole, expected[grant]));
          else
            $display("cycle %0d: record %0d slot %0d count %0d", cycle, grant, whole[19], whole[18:16]);
        end
      end

      // next load, in order
      load_pending = 1'b0;
      if (next_load < loads.size()) begin
        load_next = loads[next_load];
        if (load_next.kind == "R" && !slot_busy[load_next.slot] && cycle + 1 - last_ray >= RAY_SPACING) begin
          last_ray = cycle + 1;
          slot_busy[load_next.slot] = 1'b1;
          load_pending = 1'b1;
        end
        if (load_next.kind == "P" && credits > 0) begin
          credits--;
          particle_last.push_back(load_next.data[psi_pkg::PART_LAST_BIT]);
          load_pending = 1'b1;
        end
        if (load_pending)
          next_load++;
      end

      // A grant may follow once the request has seen the previous one, that is,
      // with no grant in this cycle or the one before.
      grant_pending = 1'b0;
      if (rec_request && (grant_cycles.size() == 0 || grant_cycles[grant_cycles.size() - 1] < cycle - 1)) begin
        if (grant_wait > 0) begin
          grant_wait--;
        end else begin
          grant_pending = 1'b1;
          grant_wait = new_grant_wait();
          if (grant_cycles.size() > 0 && grant_cycles[grant_cycles.size() - 1] == cycle - 2)
            grants_back_to_back++;
        end
      end
    end
  end

  always @(drive_point) begin
    load_valid = 1'b0;
    if (load_pending) begin
      load_valid = 1'b1;
      load_kind = (load_next.kind == "R");
      load_slot = load_next.slot[0];
      load_data = load_next.data;
      load_pending = 1'b0;
    end
    rec_grant = grant_pending;
    if (grant_pending) begin
      grant_cycles.push_back(cycle);
      grant_pending = 1'b0;
    end
  end

  // reset, run and summary
  initial begin
    int gaps;

    wait (case_read);
    if (grant_mode != "once" && grant_mode != "random") begin
      fail($sformatf("unknown +grant=%s", grant_mode));
      finish_run();
    end
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    grant_wait = new_grant_wait();
    $display("note: %s, grants %s, seed %0d, clock %0.3f ns", case_path, grant_mode, seed, period_ns);

    repeat (RESET_CYCLES) @(drive_point);
    rst_n = 1'b1;
    while (records < expected.size())
      @(sample_point);
    repeat (IDLE_CYCLES) @(sample_point);

    if (grant_cycles.size() != records)
      fail($sformatf("%0d grants for %0d records", grant_cycles.size(), records));
    if (ready_records != records)
      fail($sformatf("%0d records ready and %0d sent", ready_records, records));
    if (tests_done != particle_last.size())
      fail($sformatf("%0d tests for %0d particles", tests_done, particle_last.size()));
    if (credits != CREDITS)
      fail($sformatf("%0d credits at the end", credits));

    // tests 24 cycles apart while particles wait
    gaps = count_gaps(done_cycles);
    $display("note: %0d tests, %0d records, %0d intervals other than 24 cycles", tests_done, records, gaps);
    $display("note: %0d grants with the other record ready, %0d grants 3 cycles after the one before",
             grants_with_two_ready, grants_back_to_back);
    if (sustained && gaps != 0)
      fail($sformatf("%0d test intervals other than 24 cycles with particles waiting", gaps));

    finish_run();
  end

endmodule
