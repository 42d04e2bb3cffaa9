// Load distribution bench: ray priority, latency by lane position, held stage words
`timescale 1ps/1ps
module tb_load_bus;
  import psi_pkg::*;

  // lane positions, from the specification's lane columns
  localparam int SPINE_COLUMNS = LANES / 2;
  localparam int SPINE_WEST = SPINE_COLUMNS / 2;

  function automatic int side_of(int lane);
    return lane % SPINE_COLUMNS < SPINE_WEST ? 0 : 1;
  endfunction

  function automatic int group_of(int lane);
    int column;
    column = lane % SPINE_COLUMNS;
    return (column < SPINE_WEST ? SPINE_WEST - 1 - column : column - SPINE_WEST) / 2;
  endfunction

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_load = 1'b0;
  logic [LANE_BITS-1:0] ray_lane = '0;
  logic ray_slot = 1'b0;
  logic [RAY_BITS-1:0] ray_data = '0;
  logic particle_send = 1'b0;
  logic [LANE_BITS-1:0] particle_lane = '0;
  logic particle_slot = 1'b0;
  logic [PARTICLE_BITS-1:0] particle_data = '0;
  logic [LANES-1:0] load_valid;
  logic [LANES-1:0] load_kind;
  logic [LANES-1:0] load_slot;
  logic [LANES-1:0][LOAD_BITS-1:0] load_data;

  psi_load_bus dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .*
  );

  always #625 clk = !clk;

  int errors = 0;
  int cycle = 0;
  int loads = 0;
  int loads_by_group [GROUPS];
  int held_checks = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  typedef struct {
    int due;
    logic kind;
    logic slot;
    logic [LOAD_BITS-1:0] data;
  } load_t;

  load_t expected [LANES][$];
  logic [LANES-1:0][LOAD_BITS-1:0] previous_data;
  int ray_chance = 10;
  int particle_chance = 50;
  int lane_limit = LANES;

  function automatic logic [LOAD_BITS-1:0] random_word();
    logic [LOAD_BITS-1:0] word;
    for (int w = 0; w < LOAD_BITS / 32; w++)
      word[32*w +: 32] = $urandom;
    return word;
  endfunction

  // Sources change after each edge, and the edge samples the cycle that
  // ends on it. A load sent in cycle s is at the lane port of group g in
  // cycle s + g + 2.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (ray_load || particle_send) begin
        load_t load;
        int lane;
        lane = ray_load ? int'(ray_lane) : int'(particle_lane);
        load.due = cycle + group_of(lane) + 2;
        load.kind = ray_load ? LOAD_RAY : LOAD_PARTICLE;
        load.slot = ray_load ? ray_slot : particle_slot;
        load.data = ray_load ? LOAD_BITS'(ray_data) : particle_data;
        expected[lane].push_back(load);
        loads++;
        loads_by_group[group_of(lane)]++;
      end

      // A lane's word changes only for a load to its group or beyond.
      for (int lane = 0; lane < LANES; lane++) begin
        if (!load_valid[lane] && load_data[lane] !== previous_data[lane]) begin
          int pending;
          pending = 0;
          for (int other = 0; other < LANES; other++)
            for (int i = 0; i < expected[other].size(); i++)
              if (side_of(other) == side_of(lane) && group_of(other) >= group_of(lane)
                  && expected[other][i].due - group_of(other) == cycle - group_of(lane))
                pending++;
          if (pending == 0)
            fail($sformatf("word at lane %0d changed with no load through its stage", lane));
        end else if (!load_valid[lane]) begin
          held_checks++;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (load_valid[lane]) begin
          if (expected[lane].size() == 0) begin
            fail($sformatf("load at lane %0d with none sent", lane));
          end else begin
            load_t load;
            load = expected[lane].pop_front();
            if (cycle != load.due)
              fail($sformatf("load at lane %0d (group %0d) in cycle %0d, expected %0d", lane, group_of(lane), cycle, load.due));
            if (load_kind[lane] !== load.kind || load_slot[lane] !== load.slot || load_data[lane] !== load.data)
              fail($sformatf("load at lane %0d differs", lane));
          end
        end else if (expected[lane].size() != 0 && expected[lane][0].due <= cycle) begin
          fail($sformatf("load at lane %0d due in cycle %0d missing", lane, expected[lane][0].due));
          void'(expected[lane].pop_front());
        end

        previous_data[lane] <= load_data[lane];
      end
    end
  end

  // sources, with a ray load ahead of a particle in the same cycle
  always @(posedge clk) begin
    #100;
    ray_load <= rst_n && $urandom % 100 < ray_chance;
    ray_lane <= LANE_BITS'($urandom % lane_limit);
    ray_slot <= 1'($urandom);
    ray_data <= RAY_BITS'(random_word());
    particle_send <= rst_n && $urandom % 100 < particle_chance;
    particle_lane <= LANE_BITS'($urandom % lane_limit);
    particle_slot <= 1'($urandom);
    particle_data <= random_word();
  end

  initial begin
    repeat (14) @(posedge clk);
    #100;
    rst_n = 1'b1;

    for (int phase = 0; phase < 20; phase++) begin
      ray_chance = $urandom % 40;
      particle_chance = $urandom % 100;
      lane_limit = phase % 4 == 0 ? 1 + $urandom % LANES : LANES;
      repeat (2000) @(posedge clk);
    end
    ray_chance = 0;
    particle_chance = 0;
    repeat (10) @(posedge clk);

    $display("loads %0d (%0d to group 0), lane cycles with a held word %0d", loads, loads_by_group[0], held_checks);
    if (errors != 0)
      $fatal(1, "FAIL tb_load_bus: %0d errors", errors);
    $display("PASS tb_load_bus");
    $finish;
  end

endmodule
