// Scan shift of psi_top's netlist with the lanes' netlist
module scan_shift_top_tb #(
  parameter int CHAINS = 72
);

  logic clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_pattern #(.CHAINS(CHAINS)) u_pattern (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // functional inputs held at 0, scan_en high
  psi_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .ctl_phase(),
    .ray_valid(1'b0),
    .ray_ready(),
    .ray_data('0),
    .part_valid(1'b0),
    .part_ready(),
    .part_data('0),
    .hit_valid(),
    .hit_ready(1'b0),
    .hit_data(),
    .s_axi_aresetn(1'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
