// Four-state reset check of psi_top: every control output known after reset
`timescale 1ns / 1ps

module psi_top_xcheck_tb;

  import psi_pkg::*;

  localparam int RESET_CYCLES = 14;
  localparam int LISTED = 5;

  logic clk;
  logic rst_n;
  logic ctl_phase;
  logic ray_valid;
  logic ray_ready;
  logic [RAY_BITS-1:0] ray_data;
  logic part_valid;
  logic part_ready;
  logic [PARTICLE_BITS-1:0] part_data;
  logic hit_valid;
  logic hit_ready;
  logic [HIT_BITS-1:0] hit_data;
  logic s_axi_aresetn;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  psi_top dut (.*);

  // core clock, 1.25 ns
  initial clk = 1'b0;
  always #0.625 clk = !clk;

  int cycles;
  int checked;
  int misses;
  int reads;
  int writes;
  bit checking;

  // control outputs, read in the middle of each core cycle
  task automatic check(input string name, input logic [1:0] value, input int width);
    logic unknown;
    unknown = width == 1 ? $isunknown(value[0]) : $isunknown(value);
    if (unknown) begin
      misses++;
      if (misses <= LISTED && width == 1)
        $display("XCHECK MISS %s = %b in cycle %0d after reset", name, value[0], checked);
      else if (misses <= LISTED)
        $display("XCHECK MISS %s = %b in cycle %0d after reset", name, value, checked);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("ray_ready", ray_ready, 1);
      check("part_ready", part_ready, 1);
      check("hit_valid", hit_valid, 1);
      if (hit_valid === 1'b1)
        check("hit_data", {1'b0, ^hit_data}, 1);
      check("ctl_phase", ctl_phase, 1);
      check("s_axi_awready", s_axi_awready, 1);
      check("s_axi_wready", s_axi_wready, 1);
      check("s_axi_bvalid", s_axi_bvalid, 1);
      check("s_axi_bresp", s_axi_bresp, 2);
      check("s_axi_arready", s_axi_arready, 1);
      check("s_axi_rvalid", s_axi_rvalid, 1);
      check("s_axi_rresp", s_axi_rresp, 2);
      checked++;
    end
  end

  // responses taken at control edges
  always @(negedge clk) begin
    if (ctl_phase === 1'b1 && s_axi_rvalid === 1'b1 && s_axi_rready)
      reads++;
    if (ctl_phase === 1'b1 && s_axi_bvalid === 1'b1 && s_axi_bready)
      writes++;
  end

  // A handshake takes place at a control edge, which ends a core cycle with
  // ctl_phase high. Valids are changed at falling edges.
  task automatic axi_read(input logic [AXI_ADDR_BITS-1:0] address);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arvalid) begin
      if (ctl_phase === 1'b1 && s_axi_arready === 1'b1) begin
        @(negedge clk);
        s_axi_arvalid = 1'b0;
      end else begin
        @(negedge clk);
      end
    end
    repeat (32) @(negedge clk);
  endtask

  task automatic axi_write(input logic [AXI_ADDR_BITS-1:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = ctl_phase === 1'b1 && s_axi_awready === 1'b1;
      data_taken = ctl_phase === 1'b1 && s_axi_wready === 1'b1;
      @(negedge clk);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
    end
    repeat (32) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;

    // inputs known from the start, both resets asserted
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    ray_valid = 1'b0;
    ray_data = '0;
    part_valid = 1'b0;
    part_data = '0;
    hit_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    checked = 0;
    misses = 0;
    reads = 0;
    writes = 0;

    // Both resets are held for their minimum length, 14 core cycles
    // (four control cycles for s_axi_aresetn), and released together.
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    checking = 1'b1;

    // idle, then one read and one write on the control port
    repeat (cycles / 2) @(posedge clk);
    axi_read(8'h08);
    axi_write(8'h0c, 32'h3);
    axi_read(8'h0c);
    while (checked < cycles)
      @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    verdict();
  end

  // A control port that never answers ends the run here.
  initial begin
    #1;
    #(1.25 * (cycles + 400));
    verdict();
  end

  task automatic verdict();
    if (misses)
      $display("XCHECK FAIL %0d unknown control outputs in %0d cycles after reset", misses, checked);
    else if (reads != 2 || writes != 1)
      $display("XCHECK FAIL %0d read and %0d write responses in %0d cycles, 2 and 1 expected",
               reads, writes, checked);
    else
      $display("XCHECK PASS control outputs known in each of %0d cycles after reset, 2 reads and 1 write answered",
               checked);
    $finish;
  endtask

endmodule
