// Hit collection bench: lane models, round robin, spine latency, back-pressure, releases
`timescale 1ps/1ps
module tb_hit_collect;
  import psi_pkg::*;

  localparam int BEATS = RECORD_BITS / HIT_BITS;

  // lane positions, from the specification's lane columns
  localparam int SPINE_COLUMNS = LANES / 2;
  localparam int SPINE_WEST = SPINE_COLUMNS / 2;
  localparam int SPINE_GROUPS = (SPINE_COLUMNS - SPINE_WEST + 1) / 2;

  function automatic int group_of(int lane);
    int column;
    column = lane % SPINE_COLUMNS;
    return (column < SPINE_WEST ? SPINE_WEST - 1 - column : column - SPINE_WEST) / 2;
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANES-1:0] lane_rec_request = '0;
  logic [LANES-1:0] lane_rec_valid = '0;
  logic [LANES-1:0][HIT_BITS-1:0] lane_rec_data = '0;
  logic [LANES-1:0] rec_grant;
  logic hit_valid;
  logic hit_ready = 1'b0;
  logic [HIT_BITS-1:0] hit_data;
  logic [CONTEXTS-1:0] context_release;
  logic record_sent;

  psi_hit_collect dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(1'b0),
    .*
  );

  always #625 clk = !clk;

  int errors = 0;
  int cycle = 0;
  int records_out = 0;
  int grants = 0;
  int buffer_full_cycles = 0;
  int outer_inner_pairs = 0;
  int regrants = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // lane models
  // A slot holds a ready record until it is granted and gets a new one only
  // after the top releases the slot's context. An idle lane's rec_data is
  // zero, random or the last beat held, as idle_data selects, since the top
  // must not rely on zeros there.
  typedef logic [RECORD_BITS-1:0] record_t;
  typedef enum int {IDLE_ZERO, IDLE_RANDOM, IDLE_HOLD} idle_t;

  logic [LANES-1:0] grant_input = '0;
  logic [1:0] ready_slot [LANES];
  logic [1:0] busy_slot [LANES];
  record_t slot_record [LANES][2];
  int sending_beat [LANES];
  int sending_slot [LANES];
  int new_record_chance = 20;
  logic [LANES-1:0] record_lanes = '1;
  idle_t idle_data = IDLE_ZERO;

  record_t expected_record [$];
  int expected_context [$];
  int out_beat = 0;
  int last_grant = -1;
  logic all_requesting_check = 1'b0;
  logic regrant_check = 1'b0;

  // grants in flight: decision cycle and lane, oldest first
  int lane_grant_cycle [LANES][$];
  int collect_cycle [$];
  int collect_lane [$];
  int collect_beat = 0;
  int last_grant_cycle = -100;
  int last_grant_lane = -1;
  int regrant_due [LANES];

  function automatic record_t make_record(int lane, int slot);
    record_t record;
    for (int w = 0; w < RECORD_BITS / 32; w++)
      record[32*w +: 32] = $urandom;
    record[31:19] = '0;
    return record;
  endfunction

  function automatic logic [HIT_BITS-1:0] random_beat();
    logic [HIT_BITS-1:0] beat;
    for (int w = 0; w < HIT_BITS / 32; w++)
      beat[32*w +: 32] = $urandom;
    return beat;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ready_slot[lane] = '0;
        busy_slot[lane] = '0;
        sending_beat[lane] = -1;
        regrant_due[lane] = -1;
      end
    end else begin
      // collection register: beat n of a grant decided in x at x + 7 + n
      if (dut.beat_valid) begin
        if (collect_cycle.size() == 0) begin
          fail("beat collected with no grant");
        end else begin
          int lane;
          lane = collect_lane[0];
          if (cycle != collect_cycle[0] + 7 + collect_beat)
            fail($sformatf("beat %0d of lane %0d (group %0d) collected %0d cycles after the grant decision, expected %0d",
                           collect_beat, lane, group_of(lane), cycle - collect_cycle[0], 7 + collect_beat));
          if (collect_beat == BEATS - 1) begin
            void'(collect_cycle.pop_front());
            void'(collect_lane.pop_front());
            void'(lane_grant_cycle[lane].pop_front());
            collect_beat = 0;
          end else begin
            collect_beat++;
          end
        end
      end

      // grant decisions: spacing, position and round robin
      if (dut.grant) begin
        int lane;
        lane = int'(dut.pick_lane);
        if (cycle - last_grant_cycle < BEATS)
          fail($sformatf("grant to lane %0d %0d cycles after the previous one", lane, cycle - last_grant_cycle));
        if (cycle - last_grant_cycle == BEATS && last_grant_lane >= 0 && group_of(last_grant_lane) > group_of(lane))
          outer_inner_pairs++;
        if (!dut.request[lane])
          fail($sformatf("lane %0d granted without a registered request", lane));
        if (lane_grant_cycle[lane].size() != 0)
          fail($sformatf("lane %0d granted before its previous record was collected", lane));
        if (regrant_due[lane] >= 0) begin
          if (cycle != regrant_due[lane])
            fail($sformatf("lane %0d granted again in cycle %0d, expected %0d", lane, cycle, regrant_due[lane]));
          regrant_due[lane] = -1;
          regrants++;
        end
        lane_grant_cycle[lane].push_back(cycle);
        collect_cycle.push_back(cycle);
        collect_lane.push_back(lane);
        last_grant_cycle = cycle;
        last_grant_lane = lane;
      end

      // grants at the lane ports, G - g registers after the centre's
      if ($countones(rec_grant) > 1)
        fail("more than one lane granted in a cycle");
      for (int lane = 0; lane < LANES; lane++) begin
        if (rec_grant[lane]) begin
          if (lane_grant_cycle[lane].size() == 0) begin
            fail($sformatf("grant at lane %0d with no grant decided", lane));
          end else if (cycle != lane_grant_cycle[lane][0] + 1 + SPINE_GROUPS - group_of(lane)) begin
            fail($sformatf("grant reaches lane %0d (group %0d) %0d cycles after its decision", lane,
                           group_of(lane), cycle - lane_grant_cycle[lane][0]));
          end
          if (all_requesting_check && last_grant >= 0 && lane != (last_grant + 1) % LANES)
            fail($sformatf("lane %0d granted after lane %0d with every lane requesting", lane, last_grant));
          if (sending_beat[lane] >= 0 || grant_input[lane])
            fail($sformatf("lane %0d granted while it sends a record", lane));
          last_grant = lane;
          grants++;
        end
      end

      if (dut.reserved == '1 && dut.request != '0)
        buffer_full_cycles++;

      // hit port
      if (hit_valid && hit_ready) begin
        if (expected_record.size() == 0) begin
          fail("beat with no record expected");
        end else begin
          if (hit_data !== expected_record[0][HIT_BITS*out_beat +: HIT_BITS])
            fail($sformatf("beat %0d of record %0d differs", out_beat, records_out));
          if (out_beat == BEATS - 1) begin
            int k;
            k = expected_context.pop_front();
            void'(expected_record.pop_front());
            if (context_release !== CONTEXTS'(1) << k || !record_sent)
              fail($sformatf("third beat did not release context %0d", k));
            busy_slot[k % LANES][k / LANES] = 1'b0;
            records_out++;
            out_beat = 0;
          end else begin
            if (context_release !== '0 || record_sent)
              fail("release before the third beat");
            out_beat++;
          end
        end
      end else if (context_release !== '0 || record_sent) begin
        fail("release without a handshake");
      end

      // lane registers
      for (int lane = 0; lane < LANES; lane++) begin
        grant_input[lane] <= rec_grant[lane];
        lane_rec_valid[lane] <= 1'b0;
        case (idle_data)
          IDLE_ZERO: lane_rec_data[lane] <= '0;
          IDLE_RANDOM: lane_rec_data[lane] <= random_beat();
          default: ;
        endcase
        if (sending_beat[lane] >= 0) begin
          lane_rec_valid[lane] <= 1'b1;
          lane_rec_data[lane] <= slot_record[lane][sending_slot[lane]][HIT_BITS*sending_beat[lane] +: HIT_BITS];
          sending_beat[lane] = sending_beat[lane] == BEATS - 1 ? -1 : sending_beat[lane] + 1;
        end else if (grant_input[lane]) begin
          int slot;
          slot = ready_slot[lane][0] ? 0 : 1;
          if (ready_slot[lane] == '0)
            fail($sformatf("lane %0d granted with nothing ready", lane));
          // With the other slot ready as well, the next grant is due in the
          // cycle that collects this record's third beat.
          if (regrant_check && ready_slot[lane] == 2'b11 && lane_grant_cycle[lane].size() != 0)
            regrant_due[lane] = lane_grant_cycle[lane][0] + 7 + BEATS - 1;
          ready_slot[lane][slot] = 1'b0;
          sending_slot[lane] = slot;
          expected_record.push_back(slot_record[lane][slot]);
          expected_context.push_back(slot * LANES + lane);
          lane_rec_valid[lane] <= 1'b1;
          lane_rec_data[lane] <= slot_record[lane][slot][HIT_BITS-1:0] | (HIT_BITS'(slot) << 19);
          sending_beat[lane] = 1;
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (record_lanes[lane] && !busy_slot[lane][slot] && $urandom % 100 < new_record_chance) begin
            slot_record[lane][slot] = make_record(lane, slot);
            ready_slot[lane][slot] = 1'b1;
            busy_slot[lane][slot] = 1'b1;
          end
        end
        lane_rec_request[lane] <= ready_slot[lane] != '0;
      end
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #100;
  endtask

  int start_records;
  int start_cycle;

  initial begin
    step(14);
    rst_n = 1'b1;

    // every lane requesting with hit_ready high: round robin and rate
    new_record_chance = 100;
    idle_data = IDLE_RANDOM;
    hit_ready = 1'b1;
    step(40);
    all_requesting_check = 1'b1;
    start_records = records_out;
    start_cycle = cycle;
    step(1400);
    all_requesting_check = 1'b0;
    $display("records: %0d in %0d cycles with every lane requesting, %0d outer-then-inner grant pairs three cycles apart",
             records_out - start_records, cycle - start_cycle, outer_inner_pairs);
    if ((records_out - start_records) * 14 < 3 * (cycle - start_cycle) - 3 * 14)
      fail("fewer than three records every 14 cycles");
    if (outer_inner_pairs == 0)
      fail("no outer lane's grant followed by an inner lane's three cycles later");

    // one lane at a time with both slots ready: the second grant comes in
    // the cycle that collects the first record's third beat
    new_record_chance = 0;
    step(400);
    regrant_check = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      record_lanes = LANES'(1) << lane;
      new_record_chance = 100;
      step(2);
      new_record_chance = 0;
      step(60);
    end
    record_lanes = '1;
    regrant_check = 1'b0;
    $display("lanes granted twice in a row: %0d", regrants);
    if (regrants != LANES)
      fail($sformatf("%0d of %0d lanes granted twice in a row", regrants, LANES));

    // hit_ready low in each beat position, then long stalls, with the last
    // beat held on each idle lane's port
    idle_data = IDLE_HOLD;
    new_record_chance = 100;
    for (int beat = 0; beat < 3 * BEATS; beat++) begin
      while (!(hit_valid && out_beat == beat % BEATS))
        step();
      hit_ready = 1'b0;
      step(5 + beat * 7);
      hit_ready = 1'b1;
    end
    hit_ready = 1'b0;
    step(300);
    hit_ready = 1'b1;

    // random back-pressure, request times and idle data
    for (int c = 0; c < 40000; c++) begin
      if (c % 5000 == 0) begin
        new_record_chance = 1 + $urandom % 30;
        idle_data = idle_t'($urandom % 3);
      end
      hit_ready = ($urandom % 100) < (c % 10000 < 5000 ? 30 : 90);
      step();
    end

    // drain
    new_record_chance = 0;
    hit_ready = 1'b1;
    step(400);
    for (int lane = 0; lane < LANES; lane++) begin
      if (busy_slot[lane] != '0)
        fail($sformatf("lane %0d still holds a record", lane));
    end
    $display("records out %0d, grants %0d, %0d cycles with a request held back by full buffers", records_out, grants, buffer_full_cycles);
    if (buffer_full_cycles == 0)
      fail("full record buffers never held back a request");
    if (expected_record.size() != 0 || records_out != grants)
      fail("records lost");
    if (errors != 0)
      $fatal(1, "FAIL tb_hit_collect: %0d errors", errors);
    $display("PASS tb_hit_collect");
    $finish;
  end

endmodule
