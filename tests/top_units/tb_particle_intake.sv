// Particle intake bench: lookup, drop, order, credits, ray priority
`timescale 1ps/1ps
module tb_particle_intake;
  import psi_pkg::*;

  localparam int TAG_BITS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic part_valid = 1'b0;
  logic part_ready;
  logic [PARTICLE_BITS-1:0] part_data = '0;
  logic [CONTEXTS-1:0] context_open = '0;
  logic [CONTEXTS-1:0][TAG_BITS-1:0] context_tag = '0;
  logic [CONTEXTS-1:0] context_close;
  logic ray_waiting = 1'b0;
  logic [LANE_BITS-1:0] ray_lane = '0;
  logic ray_slot = 1'b0;
  logic ray_load = 1'b0;
  logic [LANES-1:0] lane_credit = '0;
  logic particle_send;
  logic [LANE_BITS-1:0] particle_lane;
  logic particle_slot;
  logic [PARTICLE_BITS-1:0] particle_data;
  logic particle_accepted;
  logic particle_dropped;

  psi_particle_intake dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(1'b0),
    .*
  );

  always #625 clk = !clk;

  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int sent = 0;
  int dropped = 0;
  int closes = 0;

  typedef struct {
    logic [PARTICLE_BITS-1:0] data;
    int context_index;
  } particle_t;

  particle_t expected [$];
  logic [PARTICLE_BITS-1:0] looked_up;
  logic lookup_due = 1'b0;
  int occupancy [LANES];
  int credit_delay = 24;
  typedef struct {
    int lane;
    int due;
  } credit_t;

  credit_t credit_due [$];
  int last_due [LANES];
  logic serial_lanes = 1'b1;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // scoreboard and lane models, sampled at each edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // lookup of the particle accepted at the previous edge
      if (particle_accepted !== (part_valid && part_ready))
        fail("particle event does not follow the handshake");
      if (dut.part_full !== lookup_due)
        fail("lookup not in the cycle after the handshake");
      if (lookup_due) begin
        int k;
        k = -1;
        for (int j = 0; j < CONTEXTS; j++) begin
          if (context_open[j] && context_tag[j] == looked_up[PART_TAG_LSB +: TAG_BITS])
            k = j;
        end
        if (particle_dropped !== (k < 0))
          fail("drop does not follow the tag table");
        if (k < 0) begin
          dropped++;
        end else begin
          expected.push_back('{looked_up, k});
          if (context_close !== (looked_up[PART_LAST_BIT] ? CONTEXTS'(1) << k : '0))
            fail("close does not follow the last particle");
          if (looked_up[PART_LAST_BIT])
            closes++;
        end
      end else if (context_close !== '0 || particle_dropped) begin
        fail("close or drop without a lookup");
      end

      lookup_due = part_valid && part_ready;
      if (lookup_due) begin
        looked_up = part_data;
        accepted++;
      end

      // sends
      if (particle_send) begin
        int k;
        k = int'(particle_slot) * LANES + int'(particle_lane);
        if (ray_load)
          fail("particle sent beside a ray load");
        if (ray_waiting && ray_lane == particle_lane && ray_slot == particle_slot)
          fail("particle sent ahead of its waiting ray");
        if (expected.size() == 0) begin
          fail("particle sent with none expected");
        end else begin
          particle_t head;
          head = expected.pop_front();
          if (head.data !== particle_data || head.context_index != k)
            fail($sformatf("sent particle differs: context %0d, expected %0d", k, head.context_index));
        end
        occupancy[particle_lane]++;
        if (occupancy[particle_lane] > LANE_CREDITS)
          fail($sformatf("lane %0d buffer overrun", particle_lane));
        begin
          int due;
          due = cycle + credit_delay;
          if (serial_lanes && last_due[particle_lane] + credit_delay > due)
            due = last_due[particle_lane] + credit_delay;
          last_due[particle_lane] = due;
          credit_due.push_back('{int'(particle_lane), due});
        end
        sent++;
      end

      // lane credit returns, one pulse a cycle at most for each lane
      begin
        logic [LANES-1:0] returned;
        returned = '0;
        for (int e = 0; e < credit_due.size(); e++) begin
          if (credit_due[e].due <= cycle && !returned[credit_due[e].lane]) begin
            returned[credit_due[e].lane] = 1'b1;
            occupancy[credit_due[e].lane]--;
            credit_due.delete(e);
            e--;
          end
        end
        lane_credit <= returned;
      end
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #100;
  endtask

  function automatic logic [PARTICLE_BITS-1:0] make_particle(int k, logic last);
    logic [PARTICLE_BITS-1:0] data;
    for (int w = 0; w < PARTICLE_BITS / 32; w++)
      data[32*w +: 32] = $urandom;
    data[PART_TAG_LSB +: TAG_BITS] = k < 0 ? TAG_BITS'(16'hdead) : context_tag[k];
    data[PART_LAST_BIT] = last;
    return data;
  endfunction

  int window_start;
  int window_sent;

  initial begin
    for (int j = 0; j < CONTEXTS; j++) begin
      context_open[j] = 1'b1;
      context_tag[j] = TAG_BITS'(16'h1000 + 7 * j);
    end
    step(8);
    rst_n = 1'b1;
    step(4);

    // sustained rate: particles rotate over the contexts, and each lane
    // returns a credit at most once every 24 cycles, as its tests finish
    part_valid = 1'b1;
    window_start = -1;
    for (int c = 0; c < 3000; c++) begin
      if (c == 1000) begin
        window_start = cycle;
        window_sent = sent;
      end
      part_data = make_particle(accepted % CONTEXTS, 1'b0);
      step();
    end
    $display("sustained rate: %0d sends in %0d cycles", sent - window_sent, cycle - window_start);
    // a window edge can cut off at most one send in each lane
    if ((sent - window_sent) * PERIOD < (cycle - window_start - PERIOD) * LANES)
      fail("sustained rate below LANES/24 particles a cycle");
    part_valid = 1'b0;
    step(60);

    // one lane: the fourth particle waits for a credit
    serial_lanes = 1'b0;
    credit_delay = 40;
    for (int p = 0; p < 4; p++) begin
      part_valid = 1'b1;
      part_data = make_particle(5, 1'b0);
      while (!part_ready)
        step();
      step();
    end
    part_valid = 1'b0;
    step(10);
    if (expected.size() != 1)
      fail($sformatf("%0d particles waiting, expected 1", expected.size()));
    step(50);
    if (expected.size() != 0)
      fail("particle still waiting after the credit");
    credit_delay = 24;

    // unmatched particle and a last particle
    part_valid = 1'b1;
    part_data = make_particle(-1, 1'b1);
    while (!part_ready)
      step();
    step();
    part_data = make_particle(9, 1'b1);
    while (!part_ready)
      step();
    step();
    part_valid = 1'b0;
    step(5);
    if (dropped != 1 || closes != 1)
      fail("unmatched or last particle handled wrongly");

    // random traffic with ray loads, waiting rays and slow lanes
    for (int c = 0; c < 30000; c++) begin
      if (!(part_valid && part_ready) || $urandom % 3 == 0) begin
        int k;
        k = $urandom % (CONTEXTS + 2);
        part_valid = $urandom % 3 != 0;
        part_data = make_particle(k >= CONTEXTS ? -1 : k, $urandom % 8 == 0);
      end
      ray_load = $urandom % 6 == 0;
      if ($urandom % 30 == 0) begin
        ray_waiting = !ray_waiting;
        ray_lane = LANE_BITS'($urandom % LANES);
        ray_slot = 1'($urandom);
      end
      credit_delay = 1 + $urandom % 40;
      step();
    end
    part_valid = 1'b0;
    ray_load = 1'b0;
    ray_waiting = 1'b0;
    step(200);

    $display("particles accepted %0d, sent %0d, dropped %0d", accepted, sent, dropped);
    if (accepted != sent + dropped || expected.size() != 0)
      fail("accepted particles neither sent nor dropped");
    if (errors != 0)
      $fatal(1, "FAIL tb_particle_intake: %0d errors", errors);
    $display("PASS tb_particle_intake");
    $finish;
  end

endmodule
