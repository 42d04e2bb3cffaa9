// Top mutant 4: an adder input of two infinities with a negative a
`default_nettype none
module top (
  input wire clk,
  input wire rst_n,
  input wire load_valid,
  input wire load_kind,
  input wire load_slot,
  input wire [447:0] load_data,
  input wire rec_grant,
  input wire [3:0] scan_in
);
  wire credit, test_done, rec_request, rec_valid;
  wire [127:0] rec_data;
  wire [3:0] scan_out;
  wire valid, b_sign, a_infinite, b_infinite;
  wire [31:0] a;

  lane_whole lane (
    .clk(clk), .rst_n(rst_n), .load_valid(load_valid), .load_kind(load_kind), .load_slot(load_slot),
    .load_data(load_data), .credit(credit), .test_done(test_done), .rec_request(rec_request),
    .rec_grant(rec_grant), .rec_valid(rec_valid), .rec_data(rec_data), .scan_en(1'b0),
    .scan_in(scan_in), .scan_out(scan_out),
    .\u_fadd.valid (valid), .\u_fadd.a (a), .\u_fadd.b_sign (b_sign),
    .\u_fadd.a_infinite (a_infinite), .\u_fadd.b_infinite (b_infinite)
  );

  // reset in the first two cycles
  reg [1:0] steps = 2'd0;
  always @(posedge clk)
    if (steps != 2'd3)
      steps <= steps + 2'd1;

  always @* begin
    if (steps < 2'd2)
      assume (!rst_n);
    else
      assume (rst_n);
    if (steps == 2'd3)
      cover (valid && a_infinite && b_infinite && a[31]);
  end
endmodule
