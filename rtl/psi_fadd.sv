// Binary32 adder in two stages. The first stage orders the operands by
// magnitude, aligns the smaller one with guard, round and sticky bits and adds
// or subtracts the significands. The second stage counts leading zeros,
// normalizes, rounds to nearest even and applies flush, overflow and the
// special operands.
module psi_fadd (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // operand classes
  logic b_sign;
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;

  assign b_sign = b[31] ^ subtract;
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_infinite = a_exponent == 8'hFF && a[22:0] == 23'd0;
  assign b_infinite = b_exponent == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a_exponent == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b_exponent == 8'hFF && b[22:0] != 23'd0;

  logic special_nan;
  logic special_infinite;
  logic infinite_sign;

  assign special_nan = a_nan || b_nan || (a_infinite && b_infinite && a[31] != b_sign);
  assign special_infinite = a_infinite || b_infinite;
  assign infinite_sign = a_infinite ? a[31] : b_sign;

  // magnitude order
  // Subnormals compare below every normal number, so the raw fields order
  // the flushed operands correctly.
  logic swap;
  logic [7:0] big_exponent;
  logic big_sign;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0] difference;

  assign swap = b[30:0] > a[30:0];
  assign big_exponent = swap ? b_exponent : a_exponent;
  assign big_sign = swap ? b_sign : a[31];
  assign big_significand = swap ? {~b_zero, b[22:0] & {23{~b_zero}}} : {~a_zero, a[22:0] & {23{~a_zero}}};
  assign small_significand = swap ? {~a_zero, a[22:0] & {23{~a_zero}}} : {~b_zero, b[22:0] & {23{~b_zero}}};
  assign difference = swap ? b_exponent - a_exponent : a_exponent - b_exponent;

  // alignment
  // Shifts beyond 31 leave only the sticky bit, as 31 does.
  logic [4:0] shift;
  logic [49:0] shifted;
  logic [26:0] aligned;

  assign shift = difference > 8'd31 ? 5'd31 : difference[4:0];
  assign shifted = {small_significand, 26'd0} >> shift;
  assign aligned = {shifted[49:24], |shifted[23:0]};

  // significand add
  // The sum has a carry bit, 24 significand bits and guard, round and
  // sticky. Subtraction never goes negative because big is the larger.
  logic effective_subtract;
  logic [27:0] sum;

  assign effective_subtract = a[31] ^ b_sign;
  assign sum = effective_subtract ? {1'b0, big_significand, 3'd0} - {1'b0, aligned} : {1'b0, big_significand, 3'd0} + {1'b0, aligned};

  // stage register
  logic stage_clk;

  psi_clock_gate u_stage_gate (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  logic [27:0] sum_q;
  logic [7:0] big_exponent_q;
  logic big_sign_q;
  logic zero_sign_q;
  logic special_nan_q;
  logic special_infinite_q;
  logic infinite_sign_q;

  always_ff @(posedge stage_clk) begin
    sum_q <= sum;
    big_exponent_q <= big_exponent;
    big_sign_q <= big_sign;
    zero_sign_q <= a[31] && b_sign;
    special_nan_q <= special_nan;
    special_infinite_q <= special_infinite;
    infinite_sign_q <= infinite_sign;
  end

  // leading zeros
  logic [4:0] leading_zeros;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum_q[i+1])
        leading_zeros = 5'(26 - i);
    end
  end

  // normalization
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic guard;
  logic sticky;

  assign normalized = sum_q[26:0] << leading_zeros;
  assign fraction = normalized[26:4];
  assign guard = normalized[3];
  assign sticky = |normalized[2:0];

  // exponent range, checked before rounding
  logic signed [9:0] exponent;
  logic underflow;
  logic overflow;

  assign exponent = $signed({2'b00, big_exponent_q}) + 10'sd1 - $signed({5'd0, leading_zeros});
  assign underflow = exponent <= 10'sd0;
  assign overflow = exponent >= 10'sd255;

  // rounding
  // A carry out of the fraction moves into the exponent field, and a carry
  // from 254 gives exactly the infinity pattern.
  logic round_up;
  logic [30:0] magnitude;

  assign round_up = guard && (sticky || fraction[0]);
  assign magnitude = {exponent[7:0], fraction} + 31'(round_up);

  always_comb begin
    if (special_nan_q)
      result = QUIET_NAN;
    else if (special_infinite_q)
      result = {infinite_sign_q, 8'hFF, 23'd0};
    else if (sum_q == 28'd0)
      result = {zero_sign_q, 31'd0};
    else if (overflow)
      result = {big_sign_q, 8'hFF, 23'd0};
    else if (underflow)
      result = {big_sign_q, 31'd0};
    else
      result = {big_sign_q, magnitude};
  end

endmodule
