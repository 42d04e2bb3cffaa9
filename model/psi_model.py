"""Transaction model of Hanksite-PSI."""

from dataclasses import dataclass, field

from model import fp32

ONE = 0x3F800000
TWO = 0x40000000
QUEUE_DEPTH = 4
RECORD_ENTRY_BITS = 88

# status registers in the order of the register map
REGISTERS = (
    "RAY_COUNT",
    "PARTICLE_COUNT",
    "TEST_COUNT",
    "RECORD_COUNT",
    "DROPPED_PARTICLES",
    "DROPPED_RAYS",
    "ERRORS",
)
ERROR_UNMATCHED = 1
ERROR_TAG_REUSE = 2


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _vector(word, low):
    return tuple(_field(word, low + 32 * index, 32) for index in range(3))


def _pack_vector(vector):
    return vector[0] | (vector[1] << 32) | (vector[2] << 64)


@dataclass
class Ray:
    origin: tuple
    direction: tuple
    t_min: int
    t_max: int
    tag: int

    def pack(self):
        return (_pack_vector(self.origin)
                | (_pack_vector(self.direction) << 96)
                | (self.t_min << 192)
                | (self.t_max << 224)
                | (self.tag << 256))

    @classmethod
    def unpack(cls, word):
        return cls(_vector(word, 0), _vector(word, 96), _field(word, 192, 32),
                   _field(word, 224, 32), _field(word, 256, 16))


@dataclass
class Particle:
    centre: tuple
    normal: tuple
    axis_a: tuple
    axis_b: tuple
    ident: int
    tag: int
    last: bool = False
    null: bool = False

    def pack(self):
        return (_pack_vector(self.centre)
                | (_pack_vector(self.normal) << 96)
                | (_pack_vector(self.axis_a) << 192)
                | (_pack_vector(self.axis_b) << 288)
                | (self.ident << 384)
                | (self.tag << 408)
                | (int(self.last) << 424)
                | (int(self.null) << 425))

    @classmethod
    def unpack(cls, word):
        return cls(_vector(word, 0), _vector(word, 96), _vector(word, 192),
                   _vector(word, 288), _field(word, 384, 24), _field(word, 408, 16),
                   bool(_field(word, 424, 1)), bool(_field(word, 425, 1)))


def dot(x, y):
    total = fp32.fadd(fp32.fmul(x[0], y[0]), fp32.fmul(x[1], y[1]))
    return fp32.fadd(total, fp32.fmul(x[2], y[2]))


def newton(den, x):
    p = fp32.fmul(den, x)
    s = fp32.fsub(TWO, p)
    return fp32.fmul(x, s)


@dataclass
class Test:
    accept: bool
    t: int
    tex_u: int
    tex_v: int


def intersect(ray, particle, t_max=None):
    """One test in the specification's order; t_max defaults to the ray's own."""
    if t_max is None:
        t_max = ray.t_max

    e = tuple(fp32.fsub(particle.centre[axis], ray.origin[axis]) for axis in range(3))
    den = dot(particle.normal, ray.direction)
    num = dot(particle.normal, e)

    # reciprocal
    x0 = fp32.seed(den)
    x1 = newton(den, x0)
    x2 = newton(den, x1)
    t = fp32.fmul(num, x2)

    # projection on the disk
    r = tuple(fp32.fsub(fp32.fmul(t, ray.direction[axis]), e[axis]) for axis in range(3))
    u = dot(r, particle.axis_a)
    v = dot(r, particle.axis_b)
    q = fp32.fadd(fp32.fmul(u, u), fp32.fmul(v, v))

    tex_u = fp32.unorm16_half(fp32.fadd(u, ONE))
    tex_v = fp32.unorm16_half(fp32.fadd(v, ONE))
    accept = (fp32.fle(ray.t_min, t)
              and fp32.fle(q, ONE)
              and fp32.fle(t, t_max)
              and not particle.null)
    return Test(accept, t, tex_u, tex_v)


@dataclass
class Entry:
    ident: int
    t: int
    tex_u: int
    tex_v: int

    def pack(self):
        return self.ident | (self.t << 24) | (self.tex_u << 56) | (self.tex_v << 72)


@dataclass
class HitQueue:
    entries: list = field(default_factory=list)

    def insert(self, entry):
        """Insert behind every entry of equal or smaller t; return the new t_max or None."""
        position = 0
        while position < len(self.entries) and fp32.fle(self.entries[position].t, entry.t):
            position += 1
        self.entries.insert(position, entry)
        del self.entries[QUEUE_DEPTH:]
        if len(self.entries) == QUEUE_DEPTH:
            return self.entries[-1].t
        return None


def pack_record(tag, entries):
    record = tag | (len(entries) << 16)
    for index, entry in enumerate(entries):
        record |= entry.pack() << (32 + RECORD_ENTRY_BITS * index)
    return record


@dataclass
class Context:
    ray: Ray
    t_max: int
    queue: HitQueue = field(default_factory=HitQueue)


class Block:
    """The block seen at its ports, with events taken in the order given.

    A closed ray's tag stays in use until record_sent reports its third beat.
    """

    def __init__(self):
        self.open = {}
        self.unsent = set()
        self.records = []
        self.counters = dict.fromkeys(REGISTERS, 0)

    def open_count(self):
        return len(self.open)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def ray(self, ray):
        self.count("RAY_COUNT")
        if ray.tag in self.open or ray.tag in self.unsent:
            self.count("DROPPED_RAYS")
            self.counters["ERRORS"] |= ERROR_TAG_REUSE
            return
        self.open[ray.tag] = Context(ray, ray.t_max)

    def particle(self, particle):
        self.count("PARTICLE_COUNT")
        context = self.open.get(particle.tag)
        if context is None:
            self.count("DROPPED_PARTICLES")
            self.counters["ERRORS"] |= ERROR_UNMATCHED
            return None

        result = intersect(context.ray, particle, context.t_max)
        self.count("TEST_COUNT")
        if result.accept:
            entry = Entry(particle.ident, result.t, result.tex_u, result.tex_v)
            t_max = context.queue.insert(entry)
            if t_max is not None:
                context.t_max = t_max

        if particle.last:
            del self.open[particle.tag]
            self.unsent.add(particle.tag)
            self.records.append(pack_record(particle.tag, context.queue.entries))
            self.count("RECORD_COUNT")
        return result

    def record_sent(self, tag):
        """The third beat of the tag's record is accepted, which frees the tag."""
        self.unsent.remove(tag)

    def registers(self):
        return [self.counters[name] for name in REGISTERS]
