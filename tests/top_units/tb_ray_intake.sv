// Ray intake bench: allocation order, tag reuse, load spacing, random traffic
`timescale 1ps/1ps
module tb_ray_intake;
  import psi_pkg::*;

  localparam int TAG_BITS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [RAY_BITS-1:0] ray_data = '0;
  logic [CONTEXTS-1:0] context_free;
  logic [CONTEXTS-1:0] context_open;
  logic [CONTEXTS-1:0][TAG_BITS-1:0] context_tag;
  logic [CONTEXTS-1:0] context_close = '0;
  logic [CONTEXTS-1:0] context_release = '0;
  logic ray_waiting;
  logic [LANE_BITS-1:0] ray_lane;
  logic ray_slot;
  logic ray_load;
  logic [RAY_BITS-1:0] ray_load_data;
  logic ray_accepted;
  logic ray_dropped;

  psi_ray_intake dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .scan_en(1'b0),
    .*
  );

  always #625 clk = !clk;

  int errors = 0;
  int cycle = 0;

  // bench model of the context table
  typedef enum int {FREE, PENDING, OPEN, CLOSED} state_t;
  state_t state [CONTEXTS];
  logic [TAG_BITS-1:0] tag_model [CONTEXTS];
  int free_since [CONTEXTS];
  int last_load [LANES];
  int accepted = 0;
  int loaded = 0;
  int dropped = 0;
  logic [RAY_BITS-1:0] taken_data;
  int lane0_loads [$];
  int fill_start;

  function automatic int context_of(logic [LANE_BITS-1:0] lane, logic slot);
    return int'(slot) * LANES + int'(lane);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // scoreboard, sampled just before each edge
  always @(posedge clk) begin
    if (rst_n) begin
      // check cycle: the context given must be free and the lowest that
      // was free for the two cycles before the handshake
      if (ray_accepted !== (ray_valid && ray_ready))
        fail("ray event does not follow the handshake");
      if (dut.check) begin
        int k;
        k = context_of(ray_lane, ray_slot);
        if (state[k] != PENDING)
          fail($sformatf("ray given context %0d in state %s", k, state[k].name()));
        for (int j = 0; j < k; j++) begin
          if (state[j] == FREE && free_since[j] <= cycle - 2)
            fail($sformatf("ray given context %0d while %0d was free", k, j));
        end
        if (ray_load_data !== taken_data)
          fail("ray register holds the wrong ray");
        begin
          logic reuse;
          reuse = 1'b0;
          for (int j = 0; j < CONTEXTS; j++) begin
            if ((state[j] == OPEN || state[j] == CLOSED) && tag_model[j] == taken_data[RAY_TAG_LSB +: TAG_BITS])
              reuse = 1'b1;
          end
          if (ray_dropped !== reuse)
            fail($sformatf("drop %0b, expected %0b", ray_dropped, reuse));
          if (reuse) begin
            state[k] <= FREE;
            free_since[k] <= cycle + 1;
            dropped++;
          end else begin
            state[k] <= OPEN;
            tag_model[k] <= taken_data[RAY_TAG_LSB +: TAG_BITS];
          end
        end
      end else if (ray_dropped) begin
        fail("drop outside a check cycle");
      end

      if (ray_load) begin
        int k;
        k = context_of(ray_lane, ray_slot);
        if (state[k] != OPEN && state[k] != CLOSED)
          fail($sformatf("load of context %0d in state %s", k, state[k].name()));
        if (last_load[ray_lane] > cycle - PERIOD)
          fail($sformatf("lane %0d loaded %0d cycles after its last ray load", ray_lane, cycle - last_load[ray_lane]));
        last_load[ray_lane] = cycle;
        if (ray_lane == 0)
          lane0_loads.push_back(cycle);
        loaded++;
      end

      if (ray_valid && ray_ready) begin
        int k;
        k = -1;
        for (int j = CONTEXTS - 1; j >= 0; j--) begin
          if (state[j] == FREE)
            k = j;
        end
        if (k < 0)
          fail("ray accepted with no free context");
        if (ray_waiting && !ray_load && !(dut.check && ray_dropped))
          fail("ray accepted while the register is held");
        taken_data = ray_data;
        accepted++;
      end

      // the model marks the context at the check cycle; here we only need
      // to know which context is pending
      for (int j = 0; j < CONTEXTS; j++) begin
        if (context_close[j]) begin
          if (state[j] != OPEN)
            fail("bench closed a context that is not open");
          state[j] <= CLOSED;
        end
        if (context_release[j]) begin
          state[j] <= FREE;
          free_since[j] <= cycle + 1;
        end
      end

      // hardware table against the model
      for (int j = 0; j < CONTEXTS; j++) begin
        if (context_free[j] !== (state[j] == FREE))
          fail($sformatf("context %0d free %0b, model %s", j, context_free[j], state[j].name()));
        if (context_open[j] !== (state[j] == OPEN))
          fail($sformatf("context %0d open %0b, model %s", j, context_open[j], state[j].name()));
        if ((state[j] == OPEN || state[j] == CLOSED) && context_tag[j] !== tag_model[j])
          fail($sformatf("context %0d tag %h, model %h", j, context_tag[j], tag_model[j]));
      end
    end
  end

  // pending state follows the hardware's reserved context at the handshake
  always @(posedge clk) begin
    if (rst_n && ray_valid && ray_ready) begin
      int k;
      k = context_of(dut.reserved_lane, dut.reserved_slot);
      state[k] <= PENDING;
    end
    cycle <= cycle + 1;
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #100;
  endtask

  task automatic send_ray(logic [TAG_BITS-1:0] tag);
    ray_valid = 1'b1;
    ray_data = {tag, {(RAY_BITS - TAG_BITS) / 32{$urandom}}};
    while (!ray_ready)
      step();
    step();
    ray_valid = 1'b0;
  endtask

  task automatic close_context(int k);
    context_close[k] = 1'b1;
    step();
    context_close[k] = 1'b0;
  endtask

  task automatic release_context(int k);
    context_release[k] = 1'b1;
    step();
    context_release[k] = 1'b0;
  endtask


  initial begin
    for (int j = 0; j < CONTEXTS; j++) begin
      state[j] = FREE;
      free_since[j] = -100;
    end
    for (int lane = 0; lane < LANES; lane++)
      last_load[lane] = -100;
    step(8);
    rst_n = 1'b1;
    step(2);

    // allocation order with every context free, one ray every two cycles
    fill_start = cycle;
    for (int r = 0; r < CONTEXTS; r++) begin
      send_ray(TAG_BITS'(16'h100 + r));
      if (context_of(ray_lane, ray_slot) != r)
        fail($sformatf("ray %0d got context %0d", r, context_of(ray_lane, ray_slot)));
    end
    if (cycle - fill_start > 2 * CONTEXTS + 1)
      fail($sformatf("filling every context took %0d cycles", cycle - fill_start));
    $display("fill: %0d rays in %0d cycles", CONTEXTS, cycle - fill_start);
    step(30);
    if (ray_ready)
      fail("ray_ready high with every context busy");

    // tag reuse: close context 3, free 7, then send a ray with context 5's tag
    close_context(3);
    release_context(3);
    step(2);
    send_ray(16'h105);
    step(3);
    if (dropped != 1)
      fail("reused tag not dropped");
    if (state[3] != FREE)
      fail("dropped ray kept its context");
    send_ray(16'h300);
    if (context_of(ray_lane, ray_slot) != 3)
      fail("ray after a drop did not get the dropped context");

    // load spacing: free both slots of lane 0 and send two rays at once
    close_context(0);
    close_context(LANES);
    context_release[0] = 1'b1;
    context_release[LANES] = 1'b1;
    step();
    context_release = '0;
    step(2);
    lane0_loads.delete();
    send_ray(16'h200);
    send_ray(16'h201);
    step(60);
    if (lane0_loads.size() != 2)
      fail($sformatf("%0d ray loads on lane 0, expected 2", lane0_loads.size()));
    else if (lane0_loads[1] - lane0_loads[0] != PERIOD)
      fail($sformatf("second ray load on lane 0 came %0d cycles after the first", lane0_loads[1] - lane0_loads[0]));
    else
      $display("spacing: second load on lane 0 after %0d cycles", lane0_loads[1] - lane0_loads[0]);

    // a closed context keeps its tag until its release
    close_context(5);
    close_context(6);
    release_context(6);
    step(2);
    send_ray(16'h105);
    step(3);
    if (dropped != 2)
      fail("ray on a closed context's tag not dropped");
    if (state[5] != CLOSED)
      fail("closed context changed by the dropped ray");

    // a release at the ray's handshake edge frees the tag in time
    ray_valid = 1'b1;
    ray_data = {16'h105, {(RAY_BITS - TAG_BITS) / 32{$urandom}}};
    while (!ray_ready)
      step();
    context_release[5] = 1'b1;
    step();
    context_release[5] = 1'b0;
    ray_valid = 1'b0;
    step(3);
    if (dropped != 2)
      fail("ray dropped though its tag was released at its handshake");
    if (state[6] != OPEN || tag_model[6] != 16'h105)
      fail("ray taken at the release edge did not open context 6");
    step(30);

    // random traffic with closes and releases
    for (int c = 0; c < 20000; c++) begin
      ray_valid = ($urandom % 4) != 0;
      if (!(ray_valid && ray_ready) || $urandom % 2 == 0)
        ray_data = {TAG_BITS'($urandom % 40), {(RAY_BITS - TAG_BITS) / 32{$urandom}}};
      context_close = '0;
      context_release = '0;
      for (int j = 0; j < CONTEXTS; j++) begin
        if (state[j] == OPEN && !(ray_waiting && context_of(ray_lane, ray_slot) == j) && $urandom % 40 == 0)
          context_close[j] = 1'b1;
        if (state[j] == CLOSED && $urandom % 30 == 0)
          context_release[j] = 1'b1;
      end
      step();
    end
    ray_valid = 1'b0;
    context_close = '0;
    context_release = '0;
    step(60);

    $display("rays accepted %0d, loaded %0d, dropped %0d", accepted, loaded, dropped);
    if (accepted != loaded + dropped)
      fail("accepted rays neither loaded nor dropped");
    if (errors != 0)
      $fatal(1, "FAIL tb_ray_intake: %0d errors", errors);
    $display("PASS tb_ray_intake");
    $finish;
  end

endmodule
