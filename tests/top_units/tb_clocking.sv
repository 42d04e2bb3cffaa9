// Divider, reset pipelines, status counters and the one-cycle clear
`timescale 1ps/1ps
module tb_clocking;
  import psi_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic ctl_clk;
  logic ctl_phase;
  logic core_sample_n;
  logic lane_rst_n;
  logic core_rst_n;
  logic port_rst_n;
  logic control_sync_n;
  logic ctl_rst_n;

  logic ray_accepted = 1'b0;
  logic ray_dropped = 1'b0;
  logic particle_accepted = 1'b0;
  logic particle_dropped = 1'b0;
  logic record_sent = 1'b0;
  logic [LANES-1:0] lane_test_done = '0;
  logic [1:0] error_clear;
  logic [1:0] errors;
  logic [31:0] ray_count;
  logic [31:0] particle_count;
  logic [31:0] test_count;
  logic [31:0] record_count;
  logic [31:0] dropped_particles;
  logic [31:0] dropped_rays;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;

  psi_reset_pipe u_reset_pipe (.*);

  psi_clock_div u_clock_div (.*);

  psi_status u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .*
  );

  psi_axil u_axil (
    .s_axi_awaddr(8'h0C),
    .s_axi_wdata(32'h3),
    .s_axi_wstrb(4'h1),
    .s_axi_bready(1'b1),
    .s_axi_araddr(8'h18),
    .s_axi_rready(1'b1),
    .idle(1'b1),
    .*
  );

  always #625 clk = !clk;

  int errors_found = 0;
  int cycle = 0;
  int ctl_edges = 0;
  logic phase_before;

  task automatic fail(string message);
    errors_found = errors_found + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ctl_clk rises exactly on core edges that end a cycle with ctl_phase high
  always @(posedge clk) begin
    phase_before = ctl_phase;
    cycle <= cycle + 1;
  end

  // The control domain runs only at edges a whole control period apart, and
  // after a divider clear it takes its reset at two divided edges first.
  int last_control_edge = -10;
  int divided_in_reset = 0;
  int control_run_edge = 0;
  logic control_was_reset = 1'b0;
  always @(posedge clk) begin
    if (ctl_phase === 1'b1 && !scan_en && cycle > 2) begin
      if (ctl_rst_n === 1'b0) begin
        if (u_clock_div.clear === 1'b1)
          divided_in_reset = 0;
        else if (cycle + 1 - last_control_edge == 2)
          divided_in_reset = divided_in_reset + 1;
        control_was_reset = 1'b1;
      end else if (ctl_rst_n === 1'b1) begin
        if (cycle + 1 - last_control_edge < 2)
          fail("control domain ran one core cycle after the previous control edge");
        if (control_was_reset) begin
          if (divided_in_reset < 2)
            fail($sformatf("control domain left reset after %0d divided edges in reset", divided_in_reset));
          control_run_edge = cycle + 1;
        end
        control_was_reset = 1'b0;
        divided_in_reset = 0;
      end
      last_control_edge = cycle + 1;
    end
  end

  always @(posedge ctl_clk) begin
    ctl_edges = ctl_edges + 1;
    if (cycle > 2 && phase_before !== 1'b1 && !scan_en)
      fail("control edge after a cycle with ctl_phase low");
  end

  int clear_cycles = 0;
  logic coincided = 1'b0;
  int coincidences;
  always @(posedge clk) begin
    if (u_status.clear !== 2'b00)
      clear_cycles = clear_cycles + 1;
    if (u_status.clear[0] === 1'b1 && u_status.particle_drop_event === 1'b1)
      coincided = 1'b1;
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #100;
  endtask

  task automatic expect_alternating(int count, string when);
    logic previous;
    previous = ctl_phase;
    for (int c = 0; c < count; c++) begin
      step();
      if (ctl_phase !== !previous)
        fail({"ctl_phase did not alternate ", when});
      previous = ctl_phase;
    end
  endtask

  int edges_start;
  int released;
  int control_released;

  // ctl_rst_n falls two core edges after the synchronizer's first stage
  // samples the port low, and rises six edges after it samples it high
  task automatic expect_control_reset(logic level, int sample_edge, string when);
    while (ctl_rst_n !== level)
      step();
    if (cycle - sample_edge != (level ? 6 : 2))
      fail($sformatf("ctl_rst_n went %0b %0d edges after the first sample %s", level, cycle - sample_edge, when));
  endtask

  initial begin
    // both resets from power-up: the gate is held open
    step(8);
    if (ctl_phase !== 1'b1)
      fail("ctl_phase not high with both resets asserted");
    edges_start = ctl_edges;
    step(6);
    if (ctl_edges - edges_start != 6)
      fail($sformatf("%0d control edges in 6 core cycles with both resets asserted", ctl_edges - edges_start));
    if (core_rst_n !== 1'b0 || lane_rst_n !== 1'b0 || port_rst_n !== 1'b0 || ctl_rst_n !== 1'b0)
      fail("reset outputs unknown or released");
    if (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail("AXI outputs unknown or high in reset");

    // release both; the fourth stage rises three edges after the sampling
    // edge, so a port flop can rise on the fourth
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    released = cycle + 1;
    while (core_rst_n !== 1'b1)
      step();
    if (cycle - released != 3)
      fail($sformatf("core reset released %0d edges after the first high sample", cycle - released));
    if (port_rst_n !== 1'b1)
      fail("port reset not released with the core");
    expect_control_reset(1'b1, released, "after both resets");
    step(1);
    if (control_run_edge != released + 7)
      fail($sformatf("control domain ran from %0d edges after the release of both, expected 7", control_run_edge - released));
    expect_alternating(10, "after both resets");

    // both again, the control reset released first while rst_n holds the
    // divider cleared: the last core-rate control edge is D + 2, and the
    // control domain runs from D + 8
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    step(8);
    s_axi_aresetn = 1'b1;
    control_released = cycle + 1;
    expect_control_reset(1'b1, control_released, "with rst_n still low");
    step(2);
    if (control_run_edge != control_released + 8)
      fail($sformatf("control domain ran from %0d edges after the control release, expected 8", control_run_edge - control_released));
    rst_n = 1'b1;
    step(6);
    expect_alternating(8, "after the core release");

    // core reset alone, in each phase
    for (int phase = 0; phase < 2; phase++) begin
      while (ctl_phase !== 1'(phase))
        step();
      rst_n = 1'b0;
      released = cycle + 1;
      step();
      while (port_rst_n !== 1'b0)
        step();
      if (core_rst_n !== 1'b1)
        fail("port reset not one cycle ahead of the core reset");
      step();
      if (core_rst_n !== 1'b0 || cycle - released != 3)
        fail($sformatf("core reset took hold %0d edges after the first low sample", cycle - released));
      expect_alternating(8, "in a core reset alone");
      rst_n = 1'b1;
      expect_alternating(8, "after a core reset alone");
      if (core_rst_n !== 1'b1)
        fail("core reset not released");
    end

    // control reset alone, in each phase
    for (int phase = 0; phase < 2; phase++) begin
      while (ctl_phase !== 1'(phase))
        step();
      s_axi_aresetn = 1'b0;
      control_released = cycle + 1;
      expect_control_reset(1'b0, control_released, "in a control reset alone");
      expect_alternating(8, "in a control reset alone");
      s_axi_aresetn = 1'b1;
      control_released = cycle + 1;
      expect_control_reset(1'b1, control_released, "after a control reset alone");
      expect_alternating(8, "after a control reset alone");
    end

    // both at once from a running divider
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    step(8);
    if (ctl_phase !== 1'b1)
      fail("divider not cleared with both resets asserted");
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    step(6);
    expect_alternating(8, "after both resets again");

    // events in each phase, and every lane finishing in one cycle
    for (int c = 0; c < 8; c++) begin
      ray_accepted = 1'b1;
      particle_accepted = c % 2 == 0;
      record_sent = 1'b1;
      step();
    end
    ray_accepted = 1'b0;
    particle_accepted = 1'b0;
    record_sent = 1'b0;
    lane_test_done = '1;
    step();
    lane_test_done = LANES'(12'b1010_0110_0001);
    step();
    lane_test_done = '0;
    step(2);
    if (ray_count !== 32'd8 || particle_count !== 32'd4 || record_count !== 32'd8)
      fail($sformatf("counts %0d %0d %0d, expected 8 4 8", ray_count, particle_count, record_count));
    if (test_count !== 32'(LANES + 5))
      fail($sformatf("test count %0d, expected %0d", test_count, LANES + 5));

    // flags: a drop in each phase sets them, a clear lasts one core cycle
    for (int phase = 0; phase < 2; phase++) begin
      while (ctl_phase !== 1'(phase))
        step();
      particle_dropped = 1'b1;
      ray_dropped = 1'b1;
      step();
      particle_dropped = 1'b0;
      ray_dropped = 1'b0;
      step();
      if (errors !== 2'b11)
        fail("drop did not set the flags");
      clear_cycles = 0;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      while (!(s_axi_awready && ctl_phase))
        step();
      step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      step(6);
      if (clear_cycles != 1)
        fail($sformatf("clear lasted %0d core cycles", clear_cycles));
      if (errors !== 2'b00)
        fail("flags not cleared");
    end

    // a drop that reaches the flags in the clear's own cycle stays set
    coincidences = 0;
    for (int offset = 0; offset < 6; offset++) begin
      particle_dropped = 1'b1;
      step();
      particle_dropped = 1'b0;
      step(2);
      coincided = 1'b0;
      while (!(s_axi_awready && !ctl_phase))
        step();
      fork
        begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          step(2);
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        begin
          step(offset);
          particle_dropped = 1'b1;
          step();
          particle_dropped = 1'b0;
        end
      join
      step(6);
      if (coincided) begin
        coincidences = coincidences + 1;
        if (errors[0] !== 1'b1)
          fail("drop in the clear's cycle was lost");
      end
    end
    if (coincidences == 0)
      fail("no drop met a clear");
    clear_cycles = 0;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    step(2);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    step(6);
    particle_dropped = 1'b1;
    step();
    particle_dropped = 1'b0;
    step(4);
    if (errors !== 2'b01)
      fail("flags after the clear and a drop");

    // control reset keeps counters and flags; core reset clears them
    s_axi_aresetn = 1'b0;
    step(8);
    s_axi_aresetn = 1'b1;
    step(4);
    if (errors !== 2'b01 || ray_count !== 32'd8)
      fail("control reset changed the core registers");
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    step(6);
    if (errors !== 2'b00 || ray_count !== 32'd0 || test_count !== 32'd0)
      fail("core reset kept the core registers");

    // scan_en opens the gate on every edge
    scan_en = 1'b1;
    edges_start = ctl_edges;
    step(6);
    if (ctl_edges - edges_start != 6)
      fail("scan_en did not open the control clock gate");
    scan_en = 1'b0;

    if (errors_found != 0)
      $fatal(1, "FAIL tb_clocking: %0d errors", errors_found);
    $display("PASS tb_clocking");
    $finish;
  end

endmodule
