"""Tests of the reference model."""

import math
import random
import struct
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fp32, psi_model, vectors
from model.psi_model import Block, Entry, HitQueue, Particle, Ray

binary32 = fp32.from_float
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
        self.assertEqual(fp32.fadd(binary32(1.0), binary32(2.0)), binary32(3.0))
        self.assertEqual(fp32.fadd(binary32(1.0), binary32(-1.0)), 0)
        self.assertEqual(fp32.fadd(binary32(-1.0), binary32(1.0)), 0)
        self.assertEqual(fp32.fadd(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fadd(0x80000000, 0), 0)
        self.assertEqual(fp32.fadd(0, 0x80000000), 0)
        self.assertEqual(fp32.fadd(0x7F800000, 0xFF800000), fp32.QUIET_NAN)
        self.assertEqual(fp32.fadd(0xFF800000, binary32(5.0)), 0xFF800000)
        self.assertEqual(fp32.fadd(0x7FA00000, binary32(1.0)), fp32.QUIET_NAN)
        self.assertEqual(fp32.fsub(binary32(1.0), binary32(1.0)), 0)
        self.assertEqual(fp32.fsub(0x80000000, 0), 0x80000000)

    def test_add_ties(self):
        # 1 + 2**-24 is halfway, even stays; 1 + 3 * 2**-24 rounds up
        self.assertEqual(fp32.fadd(binary32(1.0), binary32(2.0 ** -24)), binary32(1.0))
        self.assertEqual(fp32.fadd(binary32(1.0), binary32(3 * 2.0 ** -24)), 0x3F800002)
        self.assertEqual(fp32.fadd(0x3F800001, binary32(2.0 ** -24)), 0x3F800002)
        self.assertEqual(fp32.fadd(binary32(1.0), binary32(-(2.0 ** -25))), binary32(1.0))
        self.assertEqual(fp32.fadd(binary32(1.0), binary32(-(2.0 ** -25) - 2.0 ** -40)), 0x3F7FFFFF)

    def test_add_flush(self):
        # a difference below the normal range is flushed to the sign of the difference
        self.assertEqual(fp32.fsub(0x00C00000, 0x00800000), 0)
        self.assertEqual(fp32.fsub(0x00800000, 0x00C00000), 0x80000000)
        self.assertEqual(fp32.fsub(0x00800001, 0x00800000), 0)
        self.assertEqual(fp32.fadd(0x00000001, 0x00000001), 0)
        self.assertEqual(fp32.fadd(0x80000001, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fadd(0x80000001, 0), 0)
        self.assertEqual(fp32.fadd(0x007FFFFF, binary32(1.0)), binary32(1.0))
        self.assertEqual(fp32.fadd(0x00800000, 0x00800000), 0x01000000)

    def test_add_overflow(self):
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
        self.assertEqual(fp32.fadd(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x73000000), 0x7F800000)
        self.assertEqual(fp32.fadd(0x7F7FFFFF, 0x73800000), 0x7F800000)

    def test_multiply(self):
        self.assertEqual(fp32.fmul(binary32(1.5), binary32(2.5)), binary32(3.75))
        self.assertEqual(fp32.fmul(binary32(-2.0), binary32(3.0)), binary32(-6.0))
        self.assertEqual(fp32.fmul(0x80000000, binary32(1.0)), 0x80000000)
        self.assertEqual(fp32.fmul(0x7F800000, 0), fp32.QUIET_NAN)
        self.assertEqual(fp32.fmul(0x80000001, 0xFF800000), fp32.QUIET_NAN)
        self.assertEqual(fp32.fmul(0x7F800000, binary32(-1.0)), 0xFF800000)
        self.assertEqual(fp32.fmul(0xFFC00000, binary32(1.0)), fp32.QUIET_NAN)
        self.assertEqual(fp32.fmul(0x00000001, binary32(1.0)), 0)
        self.assertEqual(fp32.fmul(0x80000001, binary32(1.0)), 0x80000000)

    def test_multiply_flush_before_rounding(self):
        # the significand product 0x7FFFFFD3590C rounds up to the next binade
        self.assertEqual(fp32.fmul(0x009027C4, 0x3F634F73), 0)
        self.assertEqual(fp32.fmul(0x809027C4, 0x3F634F73), 0x80000000)
        self.assertEqual(fp32.fmul(0x009027C4, 0x3FE34F73), 0x01000000)
        self.assertEqual(fp32.fmul(0x00800000, 0x3F7FFFFF), 0)
        self.assertEqual(fp32.fmul(0x00800000, binary32(1.0)), 0x00800000)
        self.assertEqual(fp32.fmul(0x00800000, binary32(0.5)), 0)
        self.assertEqual(fp32.fmul(0x00FFFFFF, 0x3F7FFFFF), 0x00FFFFFE)

    def test_multiply_overflow(self):
        self.assertEqual(fp32.fmul(0x7F7FFFFF, binary32(2.0)), 0x7F800000)
        self.assertEqual(fp32.fmul(0x7F7FFFFF, binary32(-2.0)), 0xFF800000)
        self.assertEqual(fp32.fmul(0x7F7FFFFF, binary32(1.0)), 0x7F7FFFFF)
        # rounding up to the next binade overflows
        self.assertEqual(fp32.fmul(0x7F7FFFFF, 0x3F800001), 0x7F800000)

    def test_multiply_ties(self):
        # (1 + 2**-23)(1 + 2**-1) = 1.5 + 1.5 * 2**-23, halfway between odd and even
        self.assertEqual(fp32.fmul(0x3F800001, binary32(1.5)), 0x3FC00002)
        self.assertEqual(fp32.fmul(0x3F800003, binary32(1.5)), 0x3FC00004)
        self.assertEqual(fp32.fmul(0x3F800001, 0x3F800001), 0x3F800002)

    def test_compare(self):
        self.assertTrue(fp32.fle(binary32(1.0), binary32(1.0)))
        self.assertTrue(fp32.fle(binary32(-1.0), binary32(1.0)))
        self.assertFalse(fp32.fle(binary32(1.0), binary32(-1.0)))
        self.assertTrue(fp32.fle(0x80000000, 0))
        self.assertTrue(fp32.fle(0, 0x80000000))
        self.assertTrue(fp32.fle(0x00000005, 0x80000003))
        self.assertFalse(fp32.fle(fp32.QUIET_NAN, binary32(1.0)))
        self.assertFalse(fp32.fle(binary32(1.0), 0xFFC00000))
        self.assertFalse(fp32.fle(fp32.QUIET_NAN, fp32.QUIET_NAN))
        self.assertTrue(fp32.fle(0xFF800000, 0x7F800000))
        self.assertTrue(fp32.fle(0x7F800000, 0x7F800000))
        self.assertFalse(fp32.fle(0x7F800000, 0x7F7FFFFF))
        self.assertTrue(fp32.fle(binary32(-3.0), binary32(-2.0)))
        self.assertFalse(fp32.fle(binary32(-2.0), binary32(-3.0)))


class ArithmeticRandomCases(unittest.TestCase):
    """Against the host's double arithmetic.

    A double holds every binary32 product exactly. A sum is rounded twice, to
    double and then to binary32, which still rounds correctly because 53 >= 2 x 24 + 2.
    """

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

    def test_cancellation(self):
        generator = random.Random(18)
        for _ in range(self.COUNT):
            a = random_word(generator)
            b = (a ^ 0x80000000) + generator.randint(-3 << 23, 3 << 23) // generator.choice(
                [1, 1 << 10, 1 << 20, 1 << 23])
            b &= 0xFFFFFFFF
            expected = float_bits(read_float(a) + read_float(b))
            self.assertEqual(fp32.fadd(a, b), expected, f"{a:08x} + {b:08x}")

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
        self.assertEqual(fp32.seed(binary32(1.0)), 0x3F7E0000)
        self.assertEqual(fp32.seed(binary32(-1.0)), 0xBF7E0000)
        self.assertEqual(fp32.seed(0x3FFFFFFF), 0x3F008000)
        self.assertEqual(fp32.seed(0x00800000), 0x7E7E0000)

    def test_error_and_newton(self):
        # The seed's worst error is 0.83%, at the ends of entry 3's interval, not
        # below 0.6% as the specification says. Two Newton steps still reach an ulp.
        generator = random.Random(16)
        two = binary32(2.0)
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
        self.assertEqual(fp32.unorm16_half(binary32(1.0)), 32768)
        self.assertEqual(fp32.unorm16_half(binary32(0.5)), 16384)
        self.assertEqual(fp32.unorm16_half(binary32(2.0)), 65535)
        self.assertEqual(fp32.unorm16_half(0x7F800000), 65535)
        self.assertEqual(fp32.unorm16_half(0x3FFFFFFF), 65535)
        self.assertEqual(fp32.unorm16_half(0), 0)
        self.assertEqual(fp32.unorm16_half(0x80000000), 0)
        self.assertEqual(fp32.unorm16_half(binary32(-0.5)), 0)
        self.assertEqual(fp32.unorm16_half(0xFF800000), 0)
        self.assertEqual(fp32.unorm16_half(fp32.QUIET_NAN), 0)
        self.assertEqual(fp32.unorm16_half(0x00400000), 0)
        self.assertEqual(fp32.unorm16_half(0x00800000), 0)
        self.assertEqual(fp32.unorm16_half(binary32(2.0 ** -16)), 0)
        self.assertEqual(fp32.unorm16_half(binary32(2.0 ** -15)), 1)
        # 1.5 / 2 * 65535 = 49151.25
        self.assertEqual(fp32.unorm16_half(binary32(1.5)), 49151)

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


def axis_ray(t_min=0.0, t_max=100.0, tag=1):
    return Ray((0, 0, 0), (0, 0, binary32(1.0)), binary32(t_min), binary32(t_max), tag)


def axis_disk(x, y, z, ident=1, tag=1, radius=1.0, last=False, null=False):
    return Particle((binary32(x), binary32(y), binary32(z)), (0, 0, binary32(1.0)),
                    (binary32(1.0 / radius), 0, 0),
                    (0, binary32(1.0 / radius), 0), ident, tag, last, null)


class IntersectCases(unittest.TestCase):

    def test_sums_from_x(self):
        # (x + y) + z loses the 1 that x + (y + z) keeps
        left = (binary32(1.0), binary32(1.0), binary32(1.0))
        right = (binary32(2.0 ** 24), binary32(1.0), binary32(-(2.0 ** 24)))
        self.assertEqual(psi_model.dot(left, right), 0)

    def test_axis_hit(self):
        result = psi_model.intersect(axis_ray(), axis_disk(0.5, 0.0, 5.0))
        self.assertTrue(result.accept)
        self.assertEqual(result.t, binary32(5.0))
        # u = -0.5 gives w = 0.5, and v = 0 gives w = 1
        self.assertEqual(result.tex_u, 16384)
        self.assertEqual(result.tex_v, 32768)

    def test_rejects(self):
        ray = axis_ray(t_min=1.0, t_max=10.0)
        self.assertFalse(psi_model.intersect(ray, axis_disk(0.0, 0.0, 0.5)).accept)
        self.assertFalse(psi_model.intersect(ray, axis_disk(0.0, 0.0, 11.0)).accept)
        self.assertFalse(psi_model.intersect(ray, axis_disk(1.5, 0.0, 5.0)).accept)
        self.assertFalse(psi_model.intersect(ray, axis_disk(0.0, 0.0, 5.0, null=True)).accept)
        self.assertTrue(psi_model.intersect(ray, axis_disk(1.5, 0.0, 5.0, radius=2.0)).accept)

    def test_current_limit(self):
        ray = axis_ray(t_max=10.0)
        self.assertTrue(psi_model.intersect(ray, axis_disk(0.0, 0.0, 5.0)).accept)
        self.assertTrue(psi_model.intersect(ray, axis_disk(0.0, 0.0, 5.0), binary32(5.0)).accept)
        self.assertFalse(psi_model.intersect(ray, axis_disk(0.0, 0.0, 5.0), binary32(4.0)).accept)

    def test_denominators(self):
        ray = axis_ray()
        for normal in ((binary32(1.0), 0, 0), (0, 0, 0x7F800000), (0, 0, 0x7FC00000),
                       (0, 0, 0x00000001), (0xFF800000, 0, binary32(1.0))):
            particle = axis_disk(0.0, 0.0, 5.0)
            particle.normal = normal
            self.assertFalse(psi_model.intersect(ray, particle).accept, normal)

    def test_against_double(self):
        # the same test in double precision agrees away from the boundaries
        generator = random.Random(21)
        compared = 0
        for _ in range(3000):
            ray = vectors.random_ray(generator, 1)
            particle = vectors.random_disk(generator, ray, 1, spread=1.5)
            result = psi_model.intersect(ray, particle)

            o, d, c, n, a, b = ([fp32.to_float(word) for word in vector]
                                for vector in (ray.origin, ray.direction, particle.centre,
                                               particle.normal, particle.axis_a,
                                               particle.axis_b))
            e = [c[axis] - o[axis] for axis in range(3)]
            den = sum(n[axis] * d[axis] for axis in range(3))
            t = sum(n[axis] * e[axis] for axis in range(3)) / den
            r = [t * d[axis] - e[axis] for axis in range(3)]
            u = sum(r[axis] * a[axis] for axis in range(3))
            v = sum(r[axis] * b[axis] for axis in range(3))
            q = u * u + v * v
            self.assertLess(abs(fp32.to_float(result.t) - t), 1e-4 * max(1.0, abs(t)))
            if abs(q - 1) > 1e-3 and abs(t - fp32.to_float(ray.t_max)) > 1e-3 \
                    and abs(t - fp32.to_float(ray.t_min)) > 1e-3:
                compared += 1
                expected = fp32.to_float(ray.t_min) <= t <= fp32.to_float(ray.t_max) and q <= 1
                self.assertEqual(result.accept, expected)
                # a grazing ray magnifies the binary32 error of r
                if expected and abs(den) > 0.05:
                    self.assertLessEqual(abs(result.tex_u - (u + 1) / 2 * 65535), 8)
                    self.assertLessEqual(abs(result.tex_v - (v + 1) / 2 * 65535), 8)
        self.assertGreater(compared, 2500)


def entry(ident, t):
    return Entry(ident, binary32(t), ident, ident)


class QueueCases(unittest.TestCase):

    def test_sorted_with_ties_behind(self):
        queue = HitQueue()
        self.assertIsNone(queue.insert(entry(1, 5.0)))
        self.assertIsNone(queue.insert(entry(2, 3.0)))
        self.assertIsNone(queue.insert(entry(3, 5.0)))
        self.assertEqual(queue.insert(entry(4, 3.0)), binary32(5.0))
        self.assertEqual([item.ident for item in queue.entries], [2, 4, 1, 3])

    def test_fifth_dropped_and_limit(self):
        queue = HitQueue()
        for ident, t in enumerate((9.0, 8.0, 7.0, 6.0)):
            queue.insert(entry(ident, t))
        self.assertEqual(queue.insert(entry(10, 9.0)), binary32(9.0))
        self.assertEqual([item.ident for item in queue.entries], [3, 2, 1, 0])
        self.assertEqual(queue.insert(entry(11, 1.0)), binary32(8.0))
        self.assertEqual([item.ident for item in queue.entries], [11, 3, 2, 1])

    def test_negative_zero_ties(self):
        queue = HitQueue()
        queue.insert(entry(1, 0.0))
        queue.insert(entry(2, -0.0))
        self.assertEqual([item.ident for item in queue.entries], [1, 2])


class FormatCases(unittest.TestCase):

    def test_record(self):
        entries = [Entry(0xABCDEF, binary32(1.5), 0x1234, 0xFEDC),
                   Entry(0x000001, binary32(2.0), 0, 65535)]
        record = psi_model.pack_record(0xBEEF, entries)
        self.assertEqual(record & 0xFFFF, 0xBEEF)
        self.assertEqual((record >> 16) & 0x7, 2)
        self.assertEqual((record >> 19) & 0x1FFF, 0)
        self.assertEqual((record >> 32) & 0xFFFFFF, 0xABCDEF)
        self.assertEqual((record >> 56) & 0xFFFFFFFF, binary32(1.5))
        self.assertEqual((record >> 88) & 0xFFFF, 0x1234)
        self.assertEqual((record >> 104) & 0xFFFF, 0xFEDC)
        self.assertEqual((record >> 120) & 0xFFFFFF, 1)
        self.assertEqual((record >> 144) & 0xFFFFFFFF, binary32(2.0))
        self.assertEqual((record >> 192) & 0xFFFF, 65535)
        self.assertEqual(record >> 208, 0)
        self.assertLess(psi_model.pack_record(0xFFFF, [entries[0]] * 4), 1 << 384)

    def test_streams(self):
        ray = Ray((1, 2, 3), (4, 5, 6), 7, 8, 0xCAFE)
        word = ray.pack()
        self.assertEqual(word >> 256, 0xCAFE)
        self.assertEqual((word >> 224) & 0xFFFFFFFF, 8)
        self.assertEqual((word >> 160) & 0xFFFFFFFF, 6)
        self.assertEqual(Ray.unpack(word), ray)

        particle = Particle((1, 2, 3), (4, 5, 6), (7, 8, 9), (10, 11, 12), 0x123456, 0xBEEF,
                            True, True)
        word = particle.pack()
        self.assertEqual((word >> 288) & 0xFFFFFFFF, 10)
        self.assertEqual((word >> 384) & 0xFFFFFF, 0x123456)
        self.assertEqual((word >> 408) & 0xFFFF, 0xBEEF)
        self.assertEqual(word >> 424, 3)
        self.assertEqual(Particle.unpack(word | (0x3FFFFF << 426)), particle)


class BlockCases(unittest.TestCase):

    def test_ray_and_record(self):
        block = Block()
        block.ray(axis_ray(tag=7))
        block.particle(axis_disk(0.0, 0.0, 4.0, ident=1, tag=7))
        block.particle(axis_disk(0.0, 0.0, 3.0, ident=2, tag=7))
        block.particle(axis_disk(0.0, 0.0, 3.5, ident=3, tag=7, null=True, last=True))
        self.assertEqual(block.registers(), [1, 3, 3, 1, 0, 0, 0])
        expected = psi_model.pack_record(7, [Entry(2, binary32(3.0), 32768, 32768),
                                             Entry(1, binary32(4.0), 32768, 32768)])
        self.assertEqual(block.records, [expected])

    def test_limit_from_full_queue(self):
        block = Block()
        block.ray(axis_ray(tag=1))
        for ident, depth in enumerate((4.0, 3.0, 2.0, 1.0, 4.5, 0.5)):
            block.particle(axis_disk(0.0, 0.0, depth, ident=ident, tag=1))
        block.particle(axis_disk(0.0, 0.0, 0.0, ident=9, tag=1, last=True))
        record = block.records[0]
        idents = [(record >> (32 + 88 * index)) & 0xFFFFFF for index in range(4)]
        self.assertEqual(idents, [9, 5, 3, 2])

    def test_errors(self):
        block = Block()
        block.ray(axis_ray(tag=1))
        self.assertIsNone(block.particle(axis_disk(0.0, 0.0, 2.0, tag=2)))
        block.ray(axis_ray(tag=1, t_max=1.0))
        self.assertTrue(block.particle(axis_disk(0.0, 0.0, 2.0, ident=5, tag=1, last=True)).accept)

        # the tag is in use until its record has left
        block.ray(axis_ray(tag=1, t_max=1.0))
        self.assertIsNone(block.particle(axis_disk(0.0, 0.0, 2.0, ident=7, tag=1)))
        block.record_sent(1)
        block.ray(axis_ray(tag=1, t_max=1.0))
        self.assertFalse(block.particle(axis_disk(0.0, 0.0, 2.0, ident=6, tag=1, last=True)).accept)
        self.assertIsNone(block.particle(axis_disk(0.0, 0.0, 2.0, tag=1, last=True)))
        self.assertEqual(block.registers(), [4, 5, 2, 2, 3, 2, 3])
        self.assertEqual([record >> 16 & 7 for record in block.records], [1, 0])
        block.record_sent(1)
        with self.assertRaises(KeyError):
            block.record_sent(1)


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[0] != vectors.HEADER.strip() or lines[-1] != "":
        raise ValueError(f"{path} has no header line or no final newline")
    return lines[1:-1]


class VectorCases(unittest.TestCase):
    CASES = Path(__file__).resolve().parent / "cases"

    def test_committed_cases_equal_a_rerun(self):
        with tempfile.TemporaryDirectory() as directory:
            vectors.generate(Path(directory))
            for name in vectors.CASES:
                for file in ("events.hex", "records.hex", "expect.hex"):
                    fresh = (Path(directory) / name / file).read_bytes()
                    committed = (self.CASES / name / file).read_bytes()
                    self.assertEqual(committed, fresh, f"{name}/{file}")

    def test_cases_replay(self):
        for name in vectors.CASES:
            directory = self.CASES / name
            events = read_hex(directory / "events.hex")
            records = read_hex(directory / "records.hex")
            expect = [int(line, 16) for line in read_hex(directory / "expect.hex")]
            self.assertEqual(len(expect), 9, name)
            self.assertEqual(expect[0], len(events), name)
            self.assertEqual(expect[1], len(records), name)
            self.assertLessEqual(len(events), vectors.EVENT_LIMIT, name)

            block = Block()
            for line in events:
                self.assertEqual(len(line), 116, name)
                word = int(line, 16)
                kind = word >> 460
                self.assertEqual((word >> 448) & 0xFFF, 0, name)
                if kind == vectors.KIND_RAY:
                    self.assertEqual(word >> 272, kind << 188, name)
                    # a ray with every context open would never be taken
                    self.assertLess(block.open_count(), vectors.CONTEXTS, name)
                    block.ray(Ray.unpack(word))
                else:
                    self.assertEqual(kind, vectors.KIND_PARTICLE, name)
                    particle = Particle.unpack(word)
                    self.assertTrue(particle.last or not particle.null, name)
                    block.particle(particle)

            self.assertEqual(block.open_count(), 0, name)
            self.assertEqual([f"{record:096x}" for record in block.records], records, name)
            self.assertEqual(block.registers(), expect[2:], name)

    def test_special_sections_reach_every_lane(self):
        # A ray takes the lowest free context, and a closed context may free at any time,
        # so a ray's slot is known only when a never used slot 0 context is left or every
        # context it could take is in one slot.
        events = [int(line, 16) for line in read_hex(self.CASES / "special" / "events.hex")]
        lanes = vectors.LANES
        open_slot = {}
        fresh = lanes
        runs = []
        content = {}
        for word in events:
            if word >> 460 == vectors.KIND_RAY:
                tag = (word >> 256) & 0xFFFF
                taken = list(open_slot.values())
                slots = [slot for slot in (0, 1) if taken.count(slot) < lanes]
                if fresh > 0:
                    slot = 0
                    fresh -= 1
                else:
                    self.assertEqual(len(slots), 1, f"ray {tag:#x} may take either slot")
                    slot = slots[0]
                open_slot[tag] = slot
                if not runs or len(runs[-1][1]) == lanes:
                    runs.append((slot, []))
                self.assertEqual(runs[-1][0], slot, f"ray {tag:#x} leaves its run's slot")
                runs[-1][1].append(tag)
                content[tag] = [word & ((1 << 256) - 1)]
                # the rays of a run hold distinct contexts, one in every lane
                if len(runs[-1][1]) == lanes:
                    self.assertTrue(all(tag in open_slot for tag in runs[-1][1]))
            else:
                tag = (word >> 408) & 0xFFFF
                content[tag].append(word & ~(((1 << 40) - 1) << 384))
                if (word >> 424) & 1:
                    del open_slot[tag]

        self.assertEqual(len(runs[-1][1]), lanes)
        self.assertEqual([slot for slot, _ in runs], [index % 2 for index in range(len(runs))])
        for _, tags in runs:
            self.assertTrue(all(content[tag] == content[tags[0]] for tag in tags))

    def test_axis_probes_show_the_operation(self):
        for section in (vectors.FIRST_PROBES, vectors.SECOND_PROBES, vectors.ADDER_PROBES):
            ray = Ray(section.origin, section.direction, section.t_min, section.t_max, 1)
            for step in section.steps:
                centre, normal, axis_a, axis_b = step.words
                result = psi_model.intersect(ray, Particle(centre, normal, axis_a, axis_b, 1, 1))
                self.assertEqual(result.accept, step.accept)
                if step.accept:
                    terms = [fp32.fmul(centre[axis], normal[axis]) for axis in range(3)]
                    num = fp32.fadd(fp32.fadd(terms[0], terms[1]), terms[2])
                    scale = Fraction(read_float(section.direction[2]))
                    self.assertEqual(Fraction(read_float(result.t)), Fraction(read_float(num)) / scale,
                                     " ".join(f"{word:08x}" for word in centre))

    def test_sticky_probes(self):
        # the final sum of the first two lies halfway between neighbours
        for centre, normal, _, _ in (vectors.STICKY_SECOND, vectors.STICKY_FIRST):
            first = fp32.fadd(fp32.fmul(centre[0], normal[0]), fp32.fmul(centre[1], normal[1]))
            second = fp32.fmul(centre[2], normal[2])
            exact = Fraction(read_float(first)) + Fraction(read_float(second))
            rounded = Fraction(read_float(fp32.fadd(first, second)))
            self.assertEqual(abs(exact - rounded), Fraction(1, 2 ** 25))

        # the smaller operand of the third has its lowest set bit 18, below the round bit
        smaller = vectors.STICKY_BIT[0][0]
        significand = (smaller & 0x7FFFFF) | 0x800000
        self.assertEqual(significand & -significand, 1 << 18)
        self.assertGreater(fp32.exponent(binary32(1.0)) - fp32.exponent(smaller), 20)

    def test_workload_rotation(self):
        events = [int(line, 16) for line in read_hex(self.CASES / "workload" / "events.hex")]
        kinds = [word >> 460 for word in events]
        contexts = vectors.CONTEXTS
        self.assertEqual(kinds[:contexts], [vectors.KIND_RAY] * contexts)
        tags = [(word >> 256) & 0xFFFF for word in events[:contexts]]
        following = [(word >> 408) & 0xFFFF for word in events[contexts:3 * contexts]]
        self.assertEqual(following, tags + tags)


if __name__ == "__main__":
    unittest.main()
