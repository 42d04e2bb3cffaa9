"""Tests of the reference model."""

import math
import random
import struct
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fp32

f = fp32.from_float
MIN_NORMAL = 2.0 ** -126


def float_bits(value):
    """Round a double to binary32 through struct, with the lane's limits."""
    if math.isnan(value):
        return fp32.QUIET_NAN
    sign = 0x80000000 if math.copysign(1.0, value) < 0 else 0
    if value != 0 and abs(value) < MIN_NORMAL:
        return sign
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return sign | fp32.POSITIVE_INFINITY


def read_float(bits):
    return fp32.to_float(fp32.flush(bits))


def random_word(generator):
    # mostly normal numbers near each other, with some specials and extremes
    choice = generator.random()
    if choice < 0.05:
        return generator.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000,
                                 0xFFC00001, 0x00000001, 0x807FFFFF, 0x00800000,
                                 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000])
    if choice < 0.15:
        biased = generator.choice([1, 2, 3, 60, 61, 62, 63, 64, 65, 190, 191, 192, 253, 254])
    else:
        biased = generator.randint(110, 144)
    return (generator.getrandbits(1) << 31) | (biased << 23) | generator.getrandbits(23)


class ArithmeticHandCases(unittest.TestCase):

    def test_add(self):
        self.assertEqual(fp32.fadd(f(1.0), f(2.0)), f(3.0))
        self.assertEqual(fp32.fadd(f(1.0), f(-1.0)), 0)
        self.assertEqual(fp32.fadd(f(-1.0), f(1.0)), 0)
        self.assertEqual(fp32.fadd(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fadd(0x80000000, 0), 0)
        self.assertEqual(fp32.fadd(0, 0x80000000), 0)
        self.assertEqual(fp32.fadd(0x7F800000, 0xFF800000), fp32.QUIET_NAN)
        self.assertEqual(fp32.fadd(0xFF800000, f(5.0)), 0xFF800000)
        self.assertEqual(fp32.fadd(0x7FA00000, f(1.0)), fp32.QUIET_NAN)
        self.assertEqual(fp32.fsub(f(1.0), f(1.0)), 0)
        self.assertEqual(fp32.fsub(0x80000000, 0), 0x80000000)

    def test_add_ties(self):
        # 1 + 2**-24 is halfway, even stays; 1 + 3 * 2**-24 rounds up
        self.assertEqual(fp32.fadd(f(1.0), f(2.0 ** -24)), f(1.0))
        self.assertEqual(fp32.fadd(f(1.0), f(3 * 2.0 ** -24)), 0x3F800002)
        self.assertEqual(fp32.fadd(0x3F800001, f(2.0 ** -24)), 0x3F800002)
        self.assertEqual(fp32.fadd(f(1.0), f(-(2.0 ** -25))), f(1.0))
        self.assertEqual(fp32.fadd(f(1.0), f(-(2.0 ** -25) - 2.0 ** -40)), 0x3F7FFFFF)

    def test_add_flush(self):
        # a difference below the normal range is flushed to the sign of the difference
        self.assertEqual(fp32.fsub(0x00C00000, 0x00800000), 0)
        self.assertEqual(fp32.fsub(0x00800000, 0x00C00000), 0x80000000)
        self.assertEqual(fp32.fsub(0x00800001, 0x00800000), 0)
        self.assertEqual(fp32.fadd(0x00000001, 0x00000001), 0)
        self.assertEqual(fp32.fadd(0x80000001, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fadd(0x80000001, 0), 0)
        self.assertEqual(fp32.fadd(0x007FFFFF, f(1.0)), f(1.0))
        self.assertEqual(fp32.fadd(0x00800000, 0x00800000), 0x01000000)

    def test_add_overflow(self):
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
        self.assertEqual(fp32.fadd(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x73000000), 0x7F800000)
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x73800000), 0x7F800000)

    def test_multiply(self):
        self.assertEqual(fp32.fmul(f(1.5), f(2.5)), f(3.75))
        self.assertEqual(fp32.fmul(f(-2.0), f(3.0)), f(-6.0))
        self.assertEqual(fp32.fmul(0x80000000, f(1.0)), 0x80000000)
        self.assertEqual(fp32.fmul(0x7F800000, 0), fp32.QUIET_NAN)
        self.assertEqual(fp32.fmul(0x80000001, 0xFF800000), fp32.QUIET_NAN)
        self.assertEqual(fp32.fmul(0x7F800000, f(-1.0)), 0xFF800000)
        self.assertEqual(fp32.fmul(0xFFC00000, f(1.0)), fp32.QUIET_NAN)
        self.assertEqual(fp32.fmul(0x00000001, f(1.0)), 0)
        self.assertEqual(fp32.fmul(0x80000001, f(1.0)), 0x80000000)

    def test_multiply_flush_before_rounding(self):
        # the significand product 0x7FFFFFD3590C rounds up to the next binade
        self.assertEqual(fp32.fmul(0x009027C4, 0x3F634F73), 0)
        self.assertEqual(fp32.fmul(0x809027C4, 0x3F634F73), 0x80000000)
        self.assertEqual(fp32.fmul(0x009027C4, 0x3FE34F73), 0x01000000)
        self.assertEqual(fp32.fmul(0x00800000, 0x3F7FFFFF), 0)
        self.assertEqual(fp32.fmul(0x00800000, f(1.0)), 0x00800000)
        self.assertEqual(fp32.fmul(0x00800000, f(0.5)), 0)
        self.assertEqual(fp32.fmul(0x00FFFFFF, 0x3F7FFFFF), 0x00FFFFFE)

    def test_multiply_overflow(self):
        self.assertEqual(fp32.fmul(0x7F7FFFFF, f(2.0)), 0x7F800000)
        self.assertEqual(fp32.fmul(0x7F7FFFFF, f(-2.0)), 0xFF800000)
        self.assertEqual(fp32.fmul(0x7F7FFFFF, f(1.0)), 0x7F7FFFFF)
        # rounding up to the next binade overflows
        self.assertEqual(fp32.fmul(0x7F7FFFFF, 0x3F800001), 0x7F800000)

    def test_multiply_ties(self):
        # (1 + 2**-23)(1 + 2**-1) = 1.5 + 1.5 * 2**-23, halfway between odd and even
        self.assertEqual(fp32.fmul(0x3F800001, f(1.5)), 0x3FC00002)
        self.assertEqual(fp32.fmul(0x3F800003, f(1.5)), 0x3FC00004)
        self.assertEqual(fp32.fmul(0x3F800001, 0x3F800001), 0x3F800002)

    def test_compare(self):
        self.assertTrue(fp32.fle(f(1.0), f(1.0)))
        self.assertTrue(fp32.fle(f(-1.0), f(1.0)))
        self.assertFalse(fp32.fle(f(1.0), f(-1.0)))
        self.assertTrue(fp32.fle(0x80000000, 0))
        self.assertTrue(fp32.fle(0, 0x80000000))
        self.assertTrue(fp32.fle(0x00000005, 0x80000003))
        self.assertFalse(fp32.fle(fp32.QUIET_NAN, f(1.0)))
        self.assertFalse(fp32.fle(f(1.0), 0xFFC00000))
        self.assertFalse(fp32.fle(fp32.QUIET_NAN, fp32.QUIET_NAN))
        self.assertTrue(fp32.fle(0xFF800000, 0x7F800000))
        self.assertTrue(fp32.fle(0x7F800000, 0x7F800000))
        self.assertFalse(fp32.fle(0x7F800000, 0x7F7FFFFF))
        self.assertTrue(fp32.fle(f(-3.0), f(-2.0)))
        self.assertFalse(fp32.fle(f(-2.0), f(-3.0)))


class ArithmeticRandomCases(unittest.TestCase):
    """Against the host's double arithmetic, which is exact or rounds once here."""

    COUNT = 60000

    def test_add(self):
        generator = random.Random(11)
        for _ in range(self.COUNT):
            a = random_word(generator)
            b = random_word(generator)
            expected = float_bits(read_float(a) + read_float(b))
            self.assertEqual(fp32.fadd(a, b), expected, f"{a:08x} + {b:08x}")

    def test_subtract(self):
        generator = random.Random(12)
        for _ in range(self.COUNT):
            a = random_word(generator)
            b = random_word(generator)
            expected = float_bits(read_float(a) - read_float(b))
            self.assertEqual(fp32.fsub(a, b), expected, f"{a:08x} - {b:08x}")

    def test_multiply(self):
        generator = random.Random(13)
        for _ in range(self.COUNT):
            a = random_word(generator)
            b = random_word(generator)
            expected = float_bits(read_float(a) * read_float(b))
            self.assertEqual(fp32.fmul(a, b), expected, f"{a:08x} * {b:08x}")

    def test_multiply_near_ties(self):
        # short significands make exact halfway products common
        generator = random.Random(14)
        for _ in range(self.COUNT):
            a = (generator.getrandbits(1) << 31) | (generator.randint(100, 150) << 23) \
                | (generator.getrandbits(12) << 11)
            b = (generator.getrandbits(1) << 31) | (generator.randint(100, 150) << 23) \
                | (generator.getrandbits(13) << 10)
            expected = float_bits(read_float(a) * read_float(b))
            self.assertEqual(fp32.fmul(a, b), expected, f"{a:08x} * {b:08x}")

    def test_compare(self):
        generator = random.Random(15)
        for _ in range(self.COUNT):
            a = random_word(generator)
            b = a if generator.random() < 0.1 else random_word(generator)
            expected = read_float(a) <= read_float(b)
            self.assertEqual(fp32.fle(a, b), expected, f"{a:08x} <= {b:08x}")


class SeedCases(unittest.TestCase):

    def test_table(self):
        table = fp32.seed_table()
        self.assertEqual(len(table), 64)
        self.assertEqual(table[0], 252)
        self.assertEqual(table[63], 1)
        for index, entry in enumerate(table):
            exact = 256 * (2 / (1 + Fraction(2 * index + 1, 128)) - 1)
            self.assertNotEqual(exact - math.floor(exact), Fraction(1, 2))
            self.assertEqual(entry, round(exact), index)

    def test_special(self):
        self.assertEqual(fp32.seed(0), fp32.QUIET_NAN)
        self.assertEqual(fp32.seed(0x80000000), fp32.QUIET_NAN)
        self.assertEqual(fp32.seed(0x00400000), fp32.QUIET_NAN)
        self.assertEqual(fp32.seed(0x7F800000), fp32.QUIET_NAN)
        self.assertEqual(fp32.seed(0xFFC00000), fp32.QUIET_NAN)
        self.assertEqual(fp32.seed(0x7F7FFFFF), 0)
        self.assertEqual(fp32.seed(0xFE800000), 0x80000000)
        self.assertEqual(fp32.seed(0x7E800000), 0)
        self.assertEqual(fp32.seed(0x7E000000), 0x00FE0000)
        self.assertEqual(fp32.seed(0x7D800000), 0x017E0000)

    def test_fields(self):
        self.assertEqual(fp32.seed(f(1.0)), 0x3F7E0000)
        self.assertEqual(fp32.seed(f(-1.0)), 0xBF7E0000)
        self.assertEqual(fp32.seed(0x3FFFFFFF), 0x3F008000)
        self.assertEqual(fp32.seed(0x00800000), 0x7E7E0000)

    def test_error_and_newton(self):
        # The seed's worst error is 0.83%, at the ends of entry 3's interval, not
        # below 0.6% as the specification says. Two Newton steps still reach an ulp.
        generator = random.Random(16)
        two = f(2.0)
        for _ in range(20000):
            den = (generator.getrandbits(1) << 31) | (generator.randint(1, 252) << 23) \
                | generator.getrandbits(23)
            x0 = fp32.seed(den)
            exact = 1 / Fraction(read_float(den))
            error = abs(Fraction(read_float(x0)) - exact) / abs(exact)
            self.assertLess(error, Fraction(84, 10000), f"{den:08x}")
            if 2 <= fp32.exponent(den) <= 250:
                x1 = fp32.fmul(x0, fp32.fsub(two, fp32.fmul(den, x0)))
                x2 = fp32.fmul(x1, fp32.fsub(two, fp32.fmul(den, x1)))
                error = abs(Fraction(read_float(x2)) - exact) / abs(exact)
                self.assertLess(error, Fraction(3, 2 ** 24), f"{den:08x}")


class TextureCases(unittest.TestCase):

    def test_hand(self):
        self.assertEqual(fp32.unorm16_half(f(1.0)), 32768)
        self.assertEqual(fp32.unorm16_half(f(0.5)), 16384)
        self.assertEqual(fp32.unorm16_half(f(2.0)), 65535)
        self.assertEqual(fp32.unorm16_half(0x7F800000), 65535)
        self.assertEqual(fp32.unorm16_half(0x3FFFFFFF), 65535)
        self.assertEqual(fp32.unorm16_half(0), 0)
        self.assertEqual(fp32.unorm16_half(0x80000000), 0)
        self.assertEqual(fp32.unorm16_half(f(-0.5)), 0)
        self.assertEqual(fp32.unorm16_half(0xFF800000), 0)
        self.assertEqual(fp32.unorm16_half(fp32.QUIET_NAN), 0)
        self.assertEqual(fp32.unorm16_half(0x00400000), 0)
        self.assertEqual(fp32.unorm16_half(0x00800000), 0)
        self.assertEqual(fp32.unorm16_half(f(2.0 ** -16)), 0)
        self.assertEqual(fp32.unorm16_half(f(2.0 ** -15)), 1)
        # 1.5 / 2 * 65535 = 49151.25
        self.assertEqual(fp32.unorm16_half(f(1.5)), 49151)

    def test_tie(self):
        # 65535 is odd, so w = 1.0 is the only exact tie
        self.assertEqual(fp32.unorm16_half(0x3F800001), 32768)
        self.assertEqual(fp32.unorm16_half(0x3F7FFFFF), 32767)

    def test_random(self):
        generator = random.Random(17)
        for _ in range(40000):
            w = (generator.getrandbits(1) << 31) | (generator.randint(100, 129) << 23) \
                | generator.getrandbits(23)
            value = Fraction(read_float(w))
            if value <= 0:
                expected = 0
            elif value >= 2:
                expected = 65535
            else:
                expected = round(value / 2 * 65535)
            self.assertEqual(fp32.unorm16_half(w), expected, f"{w:08x}")


if __name__ == "__main__":
    unittest.main()
