// Scan shift of psi_lane's netlist
module scan_shift_lane_tb #(
  parameter int CHAINS = 4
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
  psi_lane dut (
    .clk(clk),
    .rst_n(1'b0),
    .load_valid(1'b0),
    .load_kind(1'b0),
    .load_slot(1'b0),
    .load_data('0),
    .credit(),
    .test_done(),
    .rec_request(),
    .rec_grant(1'b0),
    .rec_valid(),
    .rec_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
