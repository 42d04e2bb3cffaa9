// Binary32 multiplier in two stages. The first stage recodes b's significand
// into radix-4 Booth digits and reduces the thirteen partial products to two
// rows with carry-save adders, while the exponents are summed and the operands
// classified. The second stage adds the two rows, normalizes by at most one
// place, rounds to nearest even and applies flush, overflow and the special
// operands.
module psi_fmul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam int ROWS = 13;

  // operand classes
  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic a_zero;
  logic b_zero;
  logic a_infinite;
  logic b_infinite;
  logic a_nan;
  logic b_nan;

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
  logic special_zero;

  assign special_nan = a_nan || b_nan || (a_infinite && b_zero) || (a_zero && b_infinite);
  assign special_infinite = a_infinite || b_infinite;
  assign special_zero = a_zero || b_zero;

  // exponent of the product below 2.0, biased
  logic signed [9:0] exponent_sum;

  assign exponent_sum = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127;

  // Booth digits
  // The hidden bit is taken as one for every operand, because zeros and
  // subnormals are replaced by the special result in stage 2.
  logic [23:0] a_significand;
  logic [24:0] b_digits;

  assign a_significand = {1'b1, a[22:0]};
  assign b_digits = {1'b1, b[22:0], 1'b0};

  logic [ROWS-2:0] negative;
  logic [24:0] partial [ROWS-1];

  for (genvar j = 0; j < ROWS - 1; j++) begin : g_booth
    logic [2:0] triplet;
    logic one;
    logic two;
    logic [24:0] selected;

    assign triplet = b_digits[2*j+2:2*j];
    assign one = triplet[1] ^ triplet[0];
    assign two = triplet == 3'b011 || triplet == 3'b100;
    assign negative[j] = triplet[2];
    assign selected = one ? {1'b0, a_significand} : two ? {a_significand, 1'b0} : 25'd0;
    assign partial[j] = selected ^ {25{negative[j]}};
  end

  // partial product rows
  // Sign extension is replaced by the constant ones above each row, and each
  // row's two's-complement increment rides in the gap below the next row.
  // The top digit of b is always +1, so the last row is a itself.
  logic [47:0] rows [ROWS];

  assign rows[0] = 48'({~negative[0], negative[0], negative[0], partial[0]});

  for (genvar j = 1; j < ROWS - 1; j++) begin : g_rows
    assign rows[j] = 48'({1'b1, ~negative[j], partial[j], 1'b0, negative[j-1]}) << (2 * j - 2);
  end

  assign rows[ROWS-1] = {a_significand, 1'b0, negative[ROWS-2], 22'd0};

  // carry-save reduction
  // Each adder takes the three oldest rows and appends two, which gives the
  // five levels of a Wallace tree for thirteen rows.
  localparam int ADDERS = ROWS - 2;
  localparam int TREE_ROWS = ROWS + 2 * ADDERS;

  logic [47:0] tree [TREE_ROWS];

  for (genvar j = 0; j < ROWS; j++) begin : g_tree_inputs
    assign tree[j] = rows[j];
  end

  for (genvar k = 0; k < ADDERS; k++) begin : g_adders
    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] z;

    assign x = tree[3*k];
    assign y = tree[3*k+1];
    assign z = tree[3*k+2];
    assign tree[ROWS+2*k] = x ^ y ^ z;
    assign tree[ROWS+2*k+1] = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
  end

  // stage register
  logic stage_clk;

  psi_clock_gate u_stage_gate (
    .clk(clk),
    .enable(valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  logic [47:0] row_sum_q;
  logic [47:0] row_carry_q;
  logic signed [9:0] exponent_sum_q;
  logic sign_q;
  logic special_nan_q;
  logic special_infinite_q;
  logic special_zero_q;

  always_ff @(posedge stage_clk) begin
    row_sum_q <= tree[TREE_ROWS-2];
    row_carry_q <= tree[TREE_ROWS-1];
    exponent_sum_q <= exponent_sum;
    sign_q <= a[31] ^ b[31];
    special_nan_q <= special_nan;
    special_infinite_q <= special_infinite;
    special_zero_q <= special_zero;
  end

  // final add
  // Kogge-Stone carries, because both rows arrive at the clock edge and the
  // rounding still has to follow within the cycle.
  function automatic logic [47:0] row_add(input logic [47:0] x, input logic [47:0] y);
    logic [47:0] group_generate;
    logic [47:0] group_propagate;

    group_generate = x & y;
    group_propagate = x ^ y;
    for (int distance = 1; distance < 48; distance *= 2) begin
      for (int i = 47; i >= distance; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
    end
    return x ^ y ^ {group_generate[46:0], 1'b0};
  endfunction

  logic [47:22] product;

  assign product = 26'(row_add(row_sum_q, row_carry_q) >> 22);

  // sticky bits below the guard
  // The low bits of the sum are all zero exactly when each bit of x ^ y
  // equals x | y one place down, so we test the rows beside the adder.
  logic low_nonzero;

  assign low_nonzero = (row_sum_q[21:0] ^ row_carry_q[21:0]) != {row_sum_q[20:0] | row_carry_q[20:0], 1'b0};

  // normalization
  logic product_high;
  logic [22:0] fraction;
  logic guard;
  logic sticky;

  assign product_high = product[47];
  assign fraction = product_high ? product[46:24] : product[45:23];
  assign guard = product_high ? product[23] : product[22];
  assign sticky = low_nonzero || (product_high && product[22]);

  // exponent range, checked before rounding
  logic signed [9:0] exponent;
  logic [7:0] exponent_next;
  logic underflow;
  logic overflow;

  assign exponent = product_high ? exponent_sum_q + 10'sd1 : exponent_sum_q;
  assign exponent_next = product_high ? exponent_sum_q[7:0] + 8'd2 : exponent_sum_q[7:0] + 8'd1;
  assign underflow = exponent <= 10'sd0;
  assign overflow = exponent >= 10'sd255;

  // rounding
  // A carry out of the fraction takes the next exponent, and a carry from
  // 254 gives exactly the infinity pattern.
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
    if (!round_up)
      magnitude = {exponent[7:0], fraction};
    else if (trailing_ones[22])
      magnitude = {exponent_next, fraction_up};
    else
      magnitude = {exponent[7:0], fraction_up};
  end

  always_comb begin
    if (special_nan_q)
      result = QUIET_NAN;
    else if (special_infinite_q || (overflow && !special_zero_q))
      result = {sign_q, 8'hFF, 23'd0};
    else if (special_zero_q || underflow)
      result = {sign_q, 31'd0};
    else
      result = {sign_q, magnitude};
  end

endmodule
