#!/usr/bin/env python3
"""Load sequences for the lane bench, with the records the model expects."""

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402
from model.psi_model import Block, Particle, Ray  # noqa: E402

CASES = ROOT / "tests" / "cases" / "lane"
SLOT_BIT = 19
INFINITY = 0x7F800000
NAN = 0x7FC00000


def bits(value):
    return fp32.from_float(value)


def vector(values):
    return tuple(bits(value) for value in values)


def normalize(values):
    length = math.sqrt(sum(value * value for value in values))
    return [value / length for value in values]


def cross(x, y):
    return [x[1] * y[2] - x[2] * y[1], x[2] * y[0] - x[0] * y[2], x[0] * y[1] - x[1] * y[0]]


def random_ray(generator, tag):
    origin = [generator.uniform(-4.0, 4.0) for _ in range(3)]
    direction = normalize([generator.uniform(-1.0, 1.0) for _ in range(3)])
    scale = generator.choice([1.0, 1.0, 0.5, 3.0])
    direction = [value * scale for value in direction]
    return Ray(vector(origin), vector(direction), bits(generator.choice([0.0, 0.0, 0.25])),
               bits(generator.choice([100.0, 100.0, 30.0, float("inf")])), tag)


def random_disk(generator, ray, tag, ident, hit, t=None):
    """A disk crossed by the ray at distance t, inside its rim when hit is set."""
    origin = [fp32.to_float(value) for value in ray.origin]
    direction = [fp32.to_float(value) for value in ray.direction]
    if t is None:
        t = generator.uniform(0.5, 40.0)
    point = [o + t * d for o, d in zip(origin, direction)]
    while True:
        normal = normalize([generator.uniform(-1.0, 1.0) for _ in range(3)])
        cosine = abs(sum(n * d for n, d in zip(normal, normalize(direction))))
        if cosine > 0.2:
            break
    helper = [1.0, 0.0, 0.0] if abs(normal[0]) < 0.8 else [0.0, 1.0, 0.0]
    axis_u = normalize(cross(normal, helper))
    axis_v = cross(normal, axis_u)
    radius = generator.uniform(0.2, 3.0)
    reach = generator.uniform(0.0, 0.9) if hit else generator.uniform(1.1, 2.0)
    angle = generator.uniform(0.0, 2.0 * math.pi)
    offset = [radius * reach * (math.cos(angle) * u + math.sin(angle) * v) for u, v in zip(axis_u, axis_v)]
    centre = [p - o for p, o in zip(point, offset)]
    return Particle(vector(centre), vector(normal), vector([value / radius for value in axis_u]),
                    vector([value / radius for value in axis_v]), ident, tag)


def null_particle(tag, ident):
    zero = (0, 0, 0)
    return Particle(zero, zero, zero, zero, ident, tag, last=True, null=True)


class Sequence:
    """Loads in the order the top would send them, and the model's records."""

    def __init__(self):
        self.lines = []
        self.model = Block()
        self.slot_of = {}
        self.records = []

    def ray(self, slot, ray):
        # The top reloads a slot only after the slot's record has left, so an
        # earlier record of a reused tag is out by now.
        if ray.tag in self.model.unsent:
            self.model.record_sent(ray.tag)
        self.slot_of[ray.tag] = slot
        self.model.ray(ray)
        self.lines.append(f"R {slot} {ray.pack():0112x}")

    def particle(self, particle):
        slot = self.slot_of[particle.tag]
        before = len(self.model.records)
        self.model.particle(particle)
        self.lines.append(f"P {slot} {particle.pack():0112x}")
        if len(self.model.records) > before:
            self.records.append(self.model.records[-1] | (slot << SLOT_BIT))

    def text(self):
        lines = list(self.lines)
        lines.extend(f"E 0 {record:0112x}" for record in self.records)
        return "\n".join(lines) + "\n"


def workload(generator):
    """Two long rays, one in each slot, with alternating particles."""
    sequence = Sequence()
    rays = [random_ray(generator, 0x100 + slot) for slot in range(2)]
    for slot, ray in enumerate(rays):
        sequence.ray(slot, ray)
    count = 48
    for index in range(2 * count):
        ray = rays[index % 2]
        particle = random_disk(generator, ray, ray.tag, index, generator.random() < 0.6)
        particle.last = index >= 2 * count - 2
        sequence.particle(particle)
    return sequence


def queue_rules(generator):
    """Reloads of both slots, ties, a queue that fills and tightens t_max, and null particles."""
    sequence = Sequence()
    first = random_ray(generator, 0x11)
    second = random_ray(generator, 0x22)
    sequence.ray(0, first)
    sequence.ray(1, second)

    # six hits on the first ray, two of them at one distance
    distances = [9.0, 4.0, 4.0, 12.0, 2.0, 7.0]
    for index, distance in enumerate(distances):
        sequence.particle(random_disk(generator, first, first.tag, 0x100 + index, True, distance))

    # a ray closed by a null particle alone
    sequence.particle(null_particle(second.tag, 0x200))

    # an identical particle twice, a miss, then the null last
    third = random_ray(generator, 0x33)
    sequence.ray(1, third)
    twin = random_disk(generator, third, third.tag, 0x300, True, 5.0)
    sequence.particle(twin)
    sequence.particle(Particle(twin.centre, twin.normal, twin.axis_a, twin.axis_b, 0x301, third.tag))
    sequence.particle(random_disk(generator, first, first.tag, 0x106, False))
    sequence.particle(random_disk(generator, third, third.tag, 0x302, False))
    sequence.particle(random_disk(generator, first, first.tag, 0x107, True, 1.0))
    last = random_disk(generator, first, first.tag, 0x108, True, 3.0)
    last.last = True
    sequence.particle(last)
    sequence.particle(null_particle(third.tag, 0x303))

    # the first slot again, its particle straight after the ray
    fourth = random_ray(generator, 0x11)
    sequence.ray(0, fourth)
    single = random_disk(generator, fourth, fourth.tag, 0x400, True)
    single.last = True
    sequence.particle(single)
    return sequence


def special(generator):
    """Parallel, degenerate and non-finite operands, checked bit for bit against the model."""
    sequence = Sequence()
    ray = Ray(vector([0.0, 0.0, 0.0]), vector([0.0, 0.0, 1.0]), bits(0.0), bits(50.0), 0x44)
    sequence.ray(0, ray)
    other = random_ray(generator, 0x55)
    sequence.ray(1, other)
    disk = random_disk(generator, ray, ray.tag, 0, True, 10.0)
    cases = [
        # normal in the ray's plane: den is zero
        Particle(disk.centre, vector([1.0, 0.0, 0.0]), disk.axis_a, disk.axis_b, 1, ray.tag),
        # NaN centre
        Particle((NAN, 0, bits(10.0)), disk.normal, disk.axis_a, disk.axis_b, 2, ray.tag),
        # infinite normal
        Particle(disk.centre, (0, 0, INFINITY), disk.axis_a, disk.axis_b, 3, ray.tag),
        # subnormal normal, read as zero
        Particle(disk.centre, (0, 0, 0x00000123), disk.axis_a, disk.axis_b, 4, ray.tag),
        # huge den: the seed is flushed
        Particle(disk.centre, vector([0.0, 0.0, 3.0e38]), disk.axis_a, disk.axis_b, 5, ray.tag),
        # disk behind the origin
        random_disk(generator, ray, ray.tag, 6, True, -5.0),
        # hit on the rim region and far beyond t_max
        random_disk(generator, ray, ray.tag, 7, True, 49.9),
        random_disk(generator, ray, ray.tag, 8, True, 60.0),
        # centre exactly on the ray: u = v = 0, tex = 32768
        Particle(vector([0.0, 0.0, 10.0]), vector([0.0, 0.0, 1.0]), vector([1.0, 0.0, 0.0]),
                 vector([0.0, 1.0, 0.0]), 9, ray.tag),
        # large axes: tex clamps at 0 and 65535
        Particle(vector([-0.5, 0.5, 10.0]), vector([0.0, 0.0, 1.0]), vector([40.0, 0.0, 0.0]),
                 vector([0.0, 40.0, 0.0]), 10, ray.tag),
    ]
    for index, particle in enumerate(cases):
        sequence.particle(particle)
        sequence.particle(random_disk(generator, other, other.tag, 0x80 + index, generator.random() < 0.5))
    closing = random_disk(generator, ray, ray.tag, 11, True, 20.0)
    closing.last = True
    sequence.particle(closing)
    sequence.particle(null_particle(other.tag, 0x90))
    return sequence


def mixed(generator):
    """Rays of random length on both slots, interleaved at random."""
    sequence = Sequence()
    streams = []
    tag = 0x500
    for slot in range(2):
        stream = []
        for _ in range(5):
            tag += 1
            ray = random_ray(generator, tag)
            stream.append(("R", slot, ray))
            count = generator.choice([1, 2, 3, 6, 9])
            for index in range(count):
                particle = random_disk(generator, ray, tag, generator.getrandbits(24), generator.random() < 0.5)
                if index == count - 1:
                    if generator.random() < 0.3:
                        stream.append(("P", slot, particle))
                        particle = null_particle(tag, generator.getrandbits(24))
                    else:
                        particle.last = True
                stream.append(("P", slot, particle))
        streams.append(stream)
    while streams[0] or streams[1]:
        choices = [stream for stream in streams if stream]
        kind, slot, item = generator.choice(choices).pop(0)
        if kind == "R":
            sequence.ray(slot, item)
        else:
            sequence.particle(item)
    return sequence


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, maker, seed in (("workload", workload, 1), ("queue_rules", queue_rules, 2),
                              ("special", special, 3), ("mixed", mixed, 4)):
        sequence = maker(random.Random(seed))
        (CASES / f"{name}.txt").write_text(sequence.text())
        print(f"{name}: {len(sequence.lines)} loads, {len(sequence.records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
