// Compare unit, combinational within the issue cycle. It reads the reciprocal
// seed of a from the table, compares a <= b as ordered binary32 values after
// flushing, or converts a to unorm16(a / 2) from its significand times 65535.
module psi_fcmp (
  input  logic [1:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result,
  output logic        flag
);

  import psi_seed_pkg::seed_fraction;

  localparam logic [1:0] OP_SEED = 2'd0;
  localparam logic [1:0] OP_LE = 2'd1;
  localparam logic [1:0] OP_CONVERT = 2'd2;
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic a_zero;
  logic b_zero;
  logic a_nan;
  logic b_nan;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign a_nan = a_exponent == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b_exponent == 8'hFF && b[22:0] != 23'd0;

  // reciprocal seed
  logic [31:0] seed;

  always_comb begin
    if (a_zero || a_exponent == 8'hFF)
      seed = QUIET_NAN;
    else if (a_exponent >= 8'd253)
      seed = {a[31], 31'd0};
    else
      seed = {a[31], 8'd253 - a_exponent, seed_fraction(a[22:17]), 15'd0};
  end

  // ordered a <= b
  // Zeros lose their sign and magnitude first, so +0 and -0 compare equal.
  logic a_negative;
  logic b_negative;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic less_equal;

  assign a_negative = a[31] && !a_zero;
  assign b_negative = b[31] && !b_zero;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  always_comb begin
    if (a_nan || b_nan)
      less_equal = 1'b0;
    else if (a_negative != b_negative)
      less_equal = a_negative;
    else if (a_negative)
      less_equal = a_magnitude >= b_magnitude;
    else
      less_equal = a_magnitude <= b_magnitude;
  end

  // unorm16 of a / 2
  // For a in (0, 2) the value is significand * 65535 / 2^(151 - exponent),
  // and only exponents 111 to 127 leave a result above one half.
  logic [39:0] scaled;
  logic [4:0] shift;
  logic [55:0] shifted;
  logic [15:0] whole;
  logic half;
  logic sticky;
  logic [15:0] texture;

  assign scaled = {1'b1, a[22:0], 16'd0} - {16'd0, 1'b1, a[22:0]};
  assign shift = 5'(8'd127 - a_exponent);
  assign shifted = {scaled, 16'd0} >> shift;
  assign whole = shifted[55:40];
  assign half = shifted[39];
  assign sticky = |shifted[38:0];

  always_comb begin
    if (a[31] || a_zero || a_nan || a_exponent < 8'd111)
      texture = 16'd0;
    else if (a_exponent >= 8'd128)
      texture = 16'hFFFF;
    else
      texture = whole + 16'(half && (sticky || whole[0]));
  end

  // op select
  always_comb begin
    case (op)
      OP_SEED: result = seed;
      OP_CONVERT: result = {16'd0, texture};
      default: result = 32'd0;
    endcase
  end

  assign flag = op == OP_LE && less_equal;

endmodule
