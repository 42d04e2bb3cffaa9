// Binary32 adder in two stages. The first stage orders the operands by
// magnitude, aligns the smaller significand with guard, round and sticky bits
// and adds or subtracts it from the larger. The second stage counts leading
// zeros, normalizes, rounds to nearest even and applies flush, overflow and
// the special operands.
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
  // the flushed operands correctly. The compare is a tree, as it heads the
  // longest path of the stage.
  function automatic logic greater(input logic [30:0] x, input logic [30:0] y);
    logic [31:0] above;
    logic [31:0] equal;

    above = {1'b0, x & ~y};
    equal = {1'b1, ~(x ^ y)};
    for (int width = 16; width >= 1; width /= 2) begin
      for (int i = 0; i < width; i++) begin
        above[i] = above[2*i+1] | (equal[2*i+1] & above[2*i]);
        equal[i] = equal[2*i+1] & equal[2*i];
      end
    end
    return above[0];
  endfunction

  logic swap;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0] big_exponent;
  logic big_sign;
  logic [23:0] big_significand;

  assign swap = greater(b[30:0], a[30:0]);
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign big_exponent = swap ? b_exponent : a_exponent;
  assign big_sign = swap ? b_sign : a[31];
  assign big_significand = swap ? b_significand : a_significand;

  // shift amounts, both ways
  // Both operands are aligned as if they were the smaller, so the shifters
  // start from the exponents while the full compare still runs. Shifts
  // beyond 31 leave only the sticky bit, as 31 does.
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [4:0] shift_of_b;
  logic [4:0] shift_of_a;

  function automatic logic [7:0] exponent_difference(input logic [7:0] x, input logic [7:0] y);
    logic [7:0] group_generate;
    logic [7:0] group_propagate;

    group_generate = x & ~y;
    group_propagate = x ^ ~y;
    for (int distance = 1; distance < 8; distance *= 2) begin
      for (int i = 7; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    return x ^ ~y ^ ({group_generate[6:0], 1'b1} | {group_propagate[6:0], 1'b1});
  endfunction

  assign a_minus_b = exponent_difference(a_exponent, b_exponent);
  assign b_minus_a = exponent_difference(b_exponent, a_exponent);
  assign shift_of_b = a_minus_b[7:5] != 3'd0 ? 5'd31 : a_minus_b[4:0];
  assign shift_of_a = b_minus_a[7:5] != 3'd0 ? 5'd31 : b_minus_a[4:0];

  // sticky bit
  // A bit of the small significand falls below the round bit when the shift
  // exceeds its position by more than two, so we compare the shift with the
  // trailing zero count beside the shifter instead of ORing its output.
  function automatic logic [4:0] trailing_zeros_of(input logic [23:0] value);
    logic [31:0] zero;
    logic [4:0] count [32];

    zero = ~{8'hFF, value};
    for (int i = 0; i < 32; i++)
      count[i] = 5'd0;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        count[i] = zero[2*i] ? count[2*i+1] | (5'd1 << level) : count[2*i];
        zero[i] = zero[2*i+1] & zero[2*i];
      end
    end
    return count[0];
  endfunction

  logic [5:0] a_sticky_limit;
  logic [5:0] b_sticky_limit;
  logic a_sticky;
  logic b_sticky;

  assign a_sticky_limit = {1'b0, trailing_zeros_of(a_significand)} + 6'd2;
  assign b_sticky_limit = {1'b0, trailing_zeros_of(b_significand)} + 6'd2;
  assign a_sticky = !a_zero && {1'b0, shift_of_a} > a_sticky_limit;
  assign b_sticky = !b_zero && {1'b0, shift_of_b} > b_sticky_limit;

  // alignment
  // The shifters are written as mux stages, because synthesis would share
  // two shift operators behind one input mux and undo the parallel paths.
  function automatic logic [25:0] align(input logic [23:0] significand, input logic [4:0] shift);
    logic [25:0] value;

    value = {significand, 2'd0};
    for (int level = 0; level < 5; level++) begin
      if (shift[level])
        value = value >> (1 << level);
    end
    return value;
  endfunction

  logic [25:0] a_shifted;
  logic [25:0] b_shifted;

  assign a_shifted = align(a_significand, shift_of_a);
  assign b_shifted = align(b_significand, shift_of_b);

  // significand add
  // The sum has a carry bit, 24 significand bits and guard, round and
  // sticky. Subtraction never goes negative because big is the larger.
  // The low three bits of big are zero, so they only decide the carry into
  // the upper part, which is applied after the prefix tree because the
  // sticky bit arrives last.
  function automatic logic [24:0] carries_of(input logic [24:0] x, input logic [24:0] y, input logic carry_in);
    logic [24:0] group_generate;
    logic [24:0] group_propagate;

    group_generate = x & y;
    group_propagate = x ^ y;
    for (int distance = 1; distance < 25; distance *= 2) begin
      for (int i = 24; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    return {group_generate[23:0], 1'b0} | ({group_propagate[23:0], 1'b1} & {25{carry_in}});
  endfunction

  logic effective_subtract;
  logic [26:0] aligned;
  logic [24:0] augend;
  logic [24:0] addend;
  logic carry_in;
  logic [2:0] lower_sum;
  logic [27:0] sum;

  assign effective_subtract = a[31] ^ b_sign;
  assign aligned = swap ? {a_shifted, a_sticky} : {b_shifted, b_sticky};
  assign augend = {1'b0, big_significand};
  assign addend = {effective_subtract, aligned[26:3] ^ {24{effective_subtract}}};
  assign carry_in = effective_subtract && aligned[2:0] == 3'd0;
  assign lower_sum = effective_subtract ? 3'd0 - aligned[2:0] : aligned[2:0];
  assign sum = {augend ^ addend ^ carries_of(augend, addend, carry_in), lower_sum};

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
  // Four ones below the sum stop the count at 28 for a zero sum.
  function automatic logic [4:0] leading_zeros_of(input logic [27:0] value);
    logic [31:0] zero;
    logic [4:0] count [32];

    zero = ~{value, 4'b1111};
    for (int i = 0; i < 32; i++)
      count[i] = 5'd0;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        count[i] = zero[2*i+1] ? count[2*i] | (5'd1 << level) : count[2*i+1];
        zero[i] = zero[2*i+1] & zero[2*i];
      end
    end
    return count[0];
  endfunction

  logic [4:0] leading_zeros;
  logic [22:0] cancelled_fraction;
  logic signed [9:0] exponent;
  logic [7:0] exponent_next;
  logic underflow;
  logic overflow;

  assign leading_zeros = leading_zeros_of(sum_q);
  assign cancelled_fraction = 23'((sum_q[26:0] << leading_zeros) >> 4);
  assign exponent = $signed({2'b00, big_exponent_q}) + 10'sd1 - $signed({5'd0, leading_zeros});
  assign exponent_next = big_exponent_q + 8'd2 - {3'd0, leading_zeros};
  assign underflow = exponent <= 10'sd0;
  assign overflow = exponent >= 10'sd255;

  // rounding
  // Only a sum shifted by at most two places can need rounding, because a
  // deeper cancellation comes from exponents at most one apart and is exact.
  // We round from the top bits of the sum while the count still runs. A
  // carry out of the fraction takes the next exponent, and a carry from 254
  // gives exactly the infinity pattern.
  logic cancelled;
  logic [22:0] fraction;
  logic guard;
  logic sticky;

  assign cancelled = sum_q[27:25] == 3'd0;

  always_comb begin
    if (sum_q[27]) begin
      fraction = sum_q[26:4];
      guard = sum_q[3];
      sticky = |sum_q[2:0];
    end
    else if (sum_q[26]) begin
      fraction = sum_q[25:3];
      guard = sum_q[2];
      sticky = |sum_q[1:0];
    end
    else begin
      fraction = sum_q[24:2];
      guard = sum_q[1];
      sticky = sum_q[0];
    end
  end

  function automatic logic [22:0] trailing_ones_of(input logic [22:0] value);
    logic [22:0] ones;

    ones = value;
    for (int distance = 1; distance < 23; distance *= 2) begin
      for (int i = 22; i >= distance; i--)
        ones[i] = ones[i] & ones[i-distance];
    end
    return ones;
  endfunction

  logic round_up;
  logic [22:0] trailing_ones;
  logic [22:0] fraction_up;
  logic [30:0] magnitude;

  assign trailing_ones = trailing_ones_of(fraction);
  assign fraction_up = fraction ^ {trailing_ones[21:0], 1'b1};
  assign round_up = guard && (sticky || fraction[0]);

  always_comb begin
    if (cancelled)
      magnitude = {exponent[7:0], cancelled_fraction};
    else if (!round_up)
      magnitude = {exponent[7:0], fraction};
    else if (trailing_ones[22])
      magnitude = {exponent_next, fraction_up};
    else
      magnitude = {exponent[7:0], fraction_up};
  end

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
