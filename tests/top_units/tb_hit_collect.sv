// Hit collection bench: lane models, round robin, back-pressure, releases
`timescale 1ps/1ps
module tb_hit_collect;
  import psi_pkg::*;

  localparam int BEATS = RECORD_BITS / HIT_BITS;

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

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // lane models
  // A slot holds a ready record until it is granted and gets a new one only
  // after the top releases the slot's context.
  typedef logic [RECORD_BITS-1:0] record_t;

  logic [LANES-1:0] grant_input = '0;
  logic [1:0] ready_slot [LANES];
  logic [1:0] busy_slot [LANES];
  record_t slot_record [LANES][2];
  int sending_beat [LANES];
  int sending_slot [LANES];
  int new_record_chance = 20;

  record_t expected_record [$];
  int expected_context [$];
  int out_beat = 0;
  int last_grant = -1;
  logic all_requesting_check = 1'b0;

  function automatic record_t make_record(int lane, int slot);
    record_t record;
    for (int w = 0; w < RECORD_BITS / 32; w++)
      record[32*w +: 32] = $urandom;
    record[31:19] = '0;
    return record;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ready_slot[lane] = '0;
        busy_slot[lane] = '0;
        sending_beat[lane] = -1;
      end
    end else begin
      // grants: one outstanding, round robin
      if ($countones(rec_grant) > 1)
        fail("more than one lane granted");
      for (int lane = 0; lane < LANES; lane++) begin
        if (rec_grant[lane]) begin
          if (!lane_rec_request[lane])
            fail($sformatf("lane %0d granted without a request", lane));
          if (all_requesting_check && last_grant >= 0 && lane != (last_grant + 1) % LANES)
            fail($sformatf("lane %0d granted after lane %0d with every lane requesting", lane, last_grant));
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
        lane_rec_data[lane] <= '0;
        if (sending_beat[lane] >= 0) begin
          lane_rec_valid[lane] <= 1'b1;
          lane_rec_data[lane] <= slot_record[lane][sending_slot[lane]][HIT_BITS*sending_beat[lane] +: HIT_BITS];
          sending_beat[lane] = sending_beat[lane] == BEATS - 1 ? -1 : sending_beat[lane] + 1;
        end else if (grant_input[lane]) begin
          int slot;
          slot = ready_slot[lane][0] ? 0 : 1;
          if (ready_slot[lane] == '0)
            fail($sformatf("lane %0d granted with nothing ready", lane));
          ready_slot[lane][slot] = 1'b0;
          sending_slot[lane] = slot;
          expected_record.push_back(slot_record[lane][slot]);
          expected_context.push_back(slot * LANES + lane);
          lane_rec_valid[lane] <= 1'b1;
          lane_rec_data[lane] <= slot_record[lane][slot][HIT_BITS-1:0] | (HIT_BITS'(slot) << 19);
          sending_beat[lane] = 1;
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (!busy_slot[lane][slot] && $urandom % 100 < new_record_chance) begin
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
    step(8);
    rst_n = 1'b1;

    // every lane requesting with hit_ready high: round robin and rate
    new_record_chance = 100;
    hit_ready = 1'b1;
    step(40);
    all_requesting_check = 1'b1;
    start_records = records_out;
    start_cycle = cycle;
    step(1200);
    all_requesting_check = 1'b0;
    $display("records: %0d in %0d cycles with every lane requesting", records_out - start_records, cycle - start_cycle);
    if ((records_out - start_records) * 6 < cycle - start_cycle - 6)
      fail("fewer than one record every six cycles");

    // hit_ready low in each beat position, then long stalls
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

    // random back-pressure and random request times
    for (int c = 0; c < 40000; c++) begin
      if (c % 5000 == 0)
        new_record_chance = 1 + $urandom % 30;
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
