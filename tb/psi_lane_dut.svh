  // lane ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic load_valid = 1'b0;
  logic load_kind = 1'b0;
  logic load_slot = 1'b0;
  logic [447:0] load_data = '0;
  logic credit;
  logic test_done;
  logic rec_request;
  logic rec_grant = 1'b0;
  logic rec_valid;
  logic [127:0] rec_data;
  logic [3:0] scan_out;

  psi_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_kind(load_kind),
    .load_slot(load_slot),
    .load_data(load_data),
    .credit(credit),
    .test_done(test_done),
    .rec_request(rec_request),
    .rec_grant(rec_grant),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );
