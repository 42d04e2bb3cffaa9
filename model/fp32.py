"""Bit-exact binary32 arithmetic of the lane, on 32-bit integers."""

import struct

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN = 0x80000000
FRACTION_MASK = 0x7FFFFF
HIDDEN = 0x800000


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def exponent(bits):
    return (bits >> 23) & 0xFF


def is_nan(bits):
    return exponent(bits) == 0xFF and (bits & FRACTION_MASK) != 0


def is_infinite(bits):
    return exponent(bits) == 0xFF and (bits & FRACTION_MASK) == 0


def flush(bits):
    bits &= 0xFFFFFFFF
    if exponent(bits) == 0:
        return bits & SIGN
    return bits


def _unpack(bits):
    # value is significand * 2**power for a normal number
    sign = bits >> 31
    significand = (bits & FRACTION_MASK) | HIDDEN
    power = exponent(bits) - 150
    return sign, significand, power


def _round(sign, magnitude, power):
    """Round sign * magnitude * 2**power to binary32 with the lane's rules."""
    if magnitude == 0:
        return sign << 31

    length = magnitude.bit_length()
    biased = length - 1 + power + 127

    # flush on the exponent before rounding
    if biased <= 0:
        return sign << 31

    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            biased += 1
    else:
        kept = magnitude << (24 - length)

    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept & FRACTION_MASK)


def fadd(a, b):
    a = flush(a)
    b = flush(b)

    # special operands
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinite(a) and is_infinite(b):
        if (a ^ b) & SIGN:
            return QUIET_NAN
        return a
    if is_infinite(a):
        return a
    if is_infinite(b):
        return b
    if exponent(a) == 0 and exponent(b) == 0:
        # -0 only for two negative zeros
        return a & b
    if exponent(a) == 0:
        return b
    if exponent(b) == 0:
        return a

    # exact sum on a common power
    sign_a, significand_a, power_a = _unpack(a)
    sign_b, significand_b, power_b = _unpack(b)
    power = min(power_a, power_b)
    value_a = significand_a << (power_a - power)
    value_b = significand_b << (power_b - power)
    if sign_a:
        value_a = -value_a
    if sign_b:
        value_b = -value_b
    total = value_a + value_b

    # exact cancellation gives +0
    if total == 0:
        return 0
    if total < 0:
        return _round(1, -total, power)
    return _round(0, total, power)


def fsub(a, b):
    return fadd(a, (b & 0xFFFFFFFF) ^ SIGN)


def fmul(a, b):
    a = flush(a)
    b = flush(b)
    sign = ((a ^ b) >> 31) & 1

    # special operands
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    a_zero = exponent(a) == 0
    b_zero = exponent(b) == 0
    if (is_infinite(a) and b_zero) or (is_infinite(b) and a_zero):
        return QUIET_NAN
    if is_infinite(a) or is_infinite(b):
        return (sign << 31) | POSITIVE_INFINITY
    if a_zero or b_zero:
        return sign << 31

    _, significand_a, power_a = _unpack(a)
    _, significand_b, power_b = _unpack(b)
    return _round(sign, significand_a * significand_b, power_a + power_b)


def _order_key(bits):
    # integer that sorts like the value, with -0 equal to +0
    if bits & SIGN:
        return -(bits & 0x7FFFFFFF)
    return bits


def fle(a, b):
    a = flush(a)
    b = flush(b)
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) <= _order_key(b)


def seed_table():
    # 256 (2 / (1 + k / 128) - 1) is 256 (128 - k) / (128 + k), no entry is a tie
    table = []
    for index in range(64):
        k = 2 * index + 1
        numerator = 256 * (128 - k)
        denominator = 128 + k
        table.append((2 * numerator + denominator) // (2 * denominator))
    return table


SEED_TABLE = seed_table()


def seed(den):
    den &= 0xFFFFFFFF
    biased = exponent(den)
    sign = den & SIGN
    if biased == 0 or biased == 255:
        return QUIET_NAN
    if biased >= 253:
        return sign
    index = (den >> 17) & 0x3F
    return sign | ((253 - biased) << 23) | (SEED_TABLE[index] << 15)


def unorm16_half(w):
    """unorm16(w / 2), rounded to nearest even from w's significand."""
    w = flush(w)
    if is_nan(w) or exponent(w) == 0 or (w & SIGN):
        return 0
    if exponent(w) >= 128:
        return 65535

    # w / 2 * 65535 = significand * 65535 * 2**(biased - 151)
    _, significand, _ = _unpack(w)
    product = significand * 65535
    shift = 151 - exponent(w)
    kept = product >> shift
    rest = product & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (kept & 1)):
        kept += 1
    return kept
