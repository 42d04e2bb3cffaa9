// AXI4-Lite slave bench: register reads, write ordering, clears, reset
`timescale 1ps/1ps
module tb_axil;
  import psi_pkg::*;

  logic ctl_clk = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic core_rst_n = 1'b1;
  logic idle = 1'b1;
  logic [1:0] errors = 2'b10;
  logic [31:0] ray_count = 32'h1111_0000;
  logic [31:0] particle_count = 32'h2222_0000;
  logic [31:0] test_count = 32'h3333_0000;
  logic [31:0] record_count = 32'h4444_0000;
  logic [31:0] dropped_particles = 32'h5555_0000;
  logic [31:0] dropped_rays = 32'h6666_0000;
  logic [1:0] error_clear;

  psi_axil dut (.*);

  always #1250 ctl_clk = !ctl_clk;

  int errors_found = 0;
  int cycle = 0;
  int clear_cycles = 0;
  logic [1:0] clear_seen = '0;

  task automatic fail(string message);
    errors_found++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // the counters move every cycle, so a read shows the edge it sampled
  always @(posedge ctl_clk) begin
    cycle <= cycle + 1;
    test_count <= test_count + 1;
    if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00)
      fail("response not OKAY");
    if (error_clear !== '0) begin
      clear_cycles++;
      clear_seen = clear_seen | error_clear;
    end
  end

  task automatic step(int count = 1);
    repeat (count) @(posedge ctl_clk);
    #100;
  endtask

  task automatic read(logic [7:0] address, output logic [31:0] data, output logic [31:0] sampled);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (!s_axi_arready)
      step();
    sampled = test_count;
    step();
    s_axi_arvalid = 1'b0;
    // ARADDR means nothing once ARVALID is low: the bus moves to a register
    // that reads otherwise, so read data that follows the bus shows.
    s_axi_araddr = address[7:2] == 6'h00 ? 8'h04 : 8'h00;
    if (!s_axi_rvalid)
      fail("rvalid not raised in the cycle after the address handshake");
    if (s_axi_arready)
      fail("arready high with read data waiting");
    // hold rready low for a while first
    step($urandom % 3);
    if (!s_axi_rvalid || s_axi_arready)
      fail("read data not held");
    s_axi_rready = 1'b1;
    data = s_axi_rdata;
    step();
    s_axi_rready = 1'b0;
    if (s_axi_rvalid)
      fail("rvalid held after the handshake");
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic [31:0] sampled;
    read(address, data, sampled);
    if (data !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  // order: 0 together, 1 address first, 2 data first; ahead: control edges
  // from the first handshake to the second
  task automatic write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                       int ahead = 3);
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    while (s_axi_awvalid || s_axi_wvalid) begin
      logic address_done;
      logic data_done;
      address_done = s_axi_awvalid && s_axi_awready;
      data_done = s_axi_wvalid && s_axi_wready;
      step();
      // AWADDR means nothing once AWVALID is low, and the slave holds the
      // address it took. The bus moves to an address whose write acts
      // otherwise, so a write that follows the bus instead shows.
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = address[7:2] == 6'h03 ? 8'h10 : 8'h0C;
      end
      // WDATA and WSTRB mean nothing once WVALID is low, and the slave holds
      // the clear bits it took. The bus moves to the complement of those
      // clear bits, with strobe 0 set, so a write that follows the bus shows.
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = {~data[31:2], ~(data[1:0] & {2{strobe[0]}})};
        s_axi_wstrb = ~strobe | 4'b0001;
      end
      if (s_axi_bvalid && (s_axi_awvalid || s_axi_wvalid))
        fail("write response before both halves arrived");
      if (order == 1 && address_done) begin
        step(ahead - 1);
        if (s_axi_bvalid)
          fail("write response without data");
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (order == 2 && data_done) begin
        step(ahead - 1);
        if (s_axi_bvalid)
          fail("write response without an address");
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
    end
    if (!s_axi_bvalid)
      fail("bvalid not raised in the cycle after the pair completed");
    step(2);
    if (!s_axi_bvalid || s_axi_awready || s_axi_wready)
      fail("response not held or a channel ready while it waits");
    s_axi_bready = 1'b1;
    step();
    s_axi_bready = 1'b0;
    if (s_axi_bvalid)
      fail("bvalid held after the handshake");
  endtask

  logic [31:0] data;
  logic [31:0] sampled;

  initial begin
    step(6);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("handshake output high in reset");
    ctl_rst_n = 1'b1;
    step(2);

    // registers
    check_read(8'h00, BLOCK_ID);
    check_read(8'h04, {16'b0, 8'(CONTEXTS), 8'(LANES)});
    check_read(8'h08, 32'h0000_0002);
    check_read(8'h0C, 32'h0000_0002);
    check_read(8'h10, ray_count);
    check_read(8'h14, particle_count);
    check_read(8'h1C, record_count);
    check_read(8'h20, dropped_particles);
    check_read(8'h24, dropped_rays);
    check_read(8'h28, 32'h0);
    check_read(8'hFC, 32'h0);
    core_rst_n = 1'b0;
    idle = 1'b0;
    check_read(8'h08, 32'h0000_0001);
    core_rst_n = 1'b1;

    // a moving register reads the value at the address handshake
    for (int r = 0; r < 20; r++) begin
      read(8'h18, data, sampled);
      if (data !== sampled)
        fail($sformatf("test count read %h, value at the handshake %h", data, sampled));
    end

    // writes in each order
    for (int order = 0; order < 3; order++) begin
      clear_cycles = 0;
      clear_seen = '0;
      write(8'h0C, 32'h0000_0003, 4'b0001, order);
      step(2);
      if (clear_cycles != 1 || clear_seen != 2'b11)
        fail($sformatf("clear lasted %0d control cycles with bits %b", clear_cycles, clear_seen));
    end
    clear_cycles = 0;
    clear_seen = '0;
    write(8'h0C, 32'h0000_0001, 4'b0001, 0);
    step(2);
    if (clear_seen != 2'b01)
      fail("clear bits do not follow the data");
    clear_cycles = 0;
    write(8'h0C, 32'h0000_0003, 4'b1110, 0);
    write(8'h10, 32'h0000_0003, 4'b1111, 1);
    write(8'h40, 32'hFFFF_FFFF, 4'b1111, 2);
    step(2);
    if (clear_cycles != 0)
      fail("clear from a write without strobe 0 or to another address");
    check_read(8'h10, ray_count);

    // A write whose data comes first acts on the clear bits taken at its
    // handshake, whatever WDATA and WSTRB show while the address waits.
    for (int ahead = 2; ahead <= 3; ahead++) begin
      clear_cycles = 0;
      clear_seen = '0;
      write(8'h0C, 32'h0000_0001, 4'b0001, 2, ahead);
      step(2);
      if (clear_cycles != 1 || clear_seen != 2'b01)
        fail($sformatf("data %0d cycles ahead: clear lasted %0d control cycles with bits %b",
                       ahead, clear_cycles, clear_seen));
      clear_cycles = 0;
      write(8'h0C, 32'h0000_0000, 4'b0001, 2, ahead);
      write(8'h0C, 32'h0000_0003, 4'b1110, 2, ahead);
      step(2);
      if (clear_cycles != 0)
        fail($sformatf("data %0d cycles ahead: clear from clear bits 0", ahead));
    end

    // reads and writes at once
    fork
      for (int r = 0; r < 10; r++)
        check_read(8'h00, BLOCK_ID);
      for (int w = 0; w < 10; w++)
        write(8'h0C, 32'h0, 4'b1111, w % 3);
    join

    // reset with transfers in flight, then an access in the first cycle
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h00;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 8'h0C;
    step();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    ctl_rst_n = 1'b0;
    step(4);
    if (s_axi_rvalid || s_axi_bvalid || s_axi_arready || s_axi_awready || s_axi_wready)
      fail("outputs not low in reset");
    ctl_rst_n = 1'b1;
    step();
    clear_cycles = 0;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'b0001;
    step(3);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    if (s_axi_bvalid || clear_cycles != 0)
      fail("abandoned address survived the reset");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 8'h10;
    step();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'h0C;
    step();
    s_axi_bready = 1'b1;
    step();
    s_axi_bready = 1'b0;
    if (clear_cycles != 0)
      fail("write to RAY_COUNT cleared the flags");
    check_read(8'h00, BLOCK_ID);

    if (errors_found != 0)
      $fatal(1, "FAIL tb_axil: %0d errors", errors_found);
    $display("PASS tb_axil");
    $finish;
  end

endmodule
