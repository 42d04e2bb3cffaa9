#!/usr/bin/env python3
"""Modulo schedule of the lane's test, its checker and the schedule package."""

import argparse
import pathlib
import random
import sys
from dataclasses import dataclass, field

PERIOD = 24
LATENCY = 48
TEMPORARY_BASE = 16
TEMPORARIES = 8
ENTRIES = 24
RAY_LOAD_WRITES = 8

# ray words in slot order
RAY_WORDS = ["o.x", "o.y", "o.z", "d.x", "d.y", "d.z", "t_min", "t_max"]

# particle words in the format's order
PARTICLE_WORDS = [
    "c.x", "c.y", "c.z",
    "n.x", "n.y", "n.z",
    "a.x", "a.y", "a.z",
    "b.x", "b.y", "b.z",
]

CONSTANTS = {"2.0": 0x40000000, "1.0": 0x3F800000}

# unit latencies: operand reads of a consumer at issue + READY
READY = {"mul": 2, "add": 2, "cmp": 1}

# cycle after issue whose end writes the result into the file
WRITE_DELAY = {"mul": 1, "add": 1, "cmp": 0}

# read ports of the multiplier and adder inputs; the compare unit takes any free port
PORT_OF = {
    ("mul", "a"): 0,
    ("mul", "b"): 1,
    ("add", "a"): 2,
    ("add", "b"): 3,
}

# write ports of the units
WRITE_PORT = {"mul": 0, "add": 1, "cmp": 2}

# compare roles in the order of the table's flags
COMPARE_ROLES = ["seed", "minimum", "radius", "check", "tex_u", "tex_v"]


@dataclass
class Operation:
    name: str
    unit: str
    a: tuple
    b: tuple
    subtract: bool = False
    role: str = ""

    def sources(self):
        return [("a", self.a), ("b", self.b)]

    def writes_file(self):
        return self.unit != "cmp" or self.role == "seed"


def temp(name):
    return ("temp", name)


def ray(word):
    return ("ray", RAY_WORDS.index(word))


def particle(word):
    return ("particle", PARTICLE_WORDS.index(word))


def constant(text):
    return ("const", text)


def build_graph():
    """Operations of one test, in data-flow order."""
    ops = []

    def mul(name, a, b):
        ops.append(Operation(name, "mul", a, b))

    def add(name, a, b, subtract=False):
        ops.append(Operation(name, "add", a, b, subtract))

    def cmp(name, role, a, b):
        ops.append(Operation(name, "cmp", a, b, role=role))

    axes = "xyz"

    # e = c - o
    for axis in axes:
        add(f"e.{axis}", particle(f"c.{axis}"), ray(f"o.{axis}"), subtract=True)

    # den = n . d
    for axis in axes:
        mul(f"nd.{axis}", ray(f"d.{axis}"), particle(f"n.{axis}"))
    add("den.xy", temp("nd.x"), temp("nd.y"))
    add("den", temp("den.xy"), temp("nd.z"))

    # num = n . e
    for axis in axes:
        mul(f"ne.{axis}", temp(f"e.{axis}"), particle(f"n.{axis}"))
    add("num.xy", temp("ne.x"), temp("ne.y"))
    add("num", temp("num.xy"), temp("ne.z"))

    # reciprocal seed and two Newton steps
    cmp("x0", "seed", temp("den"), None)
    mul("p0", temp("den"), temp("x0"))
    add("s0", constant("2.0"), temp("p0"), subtract=True)
    mul("x1", temp("x0"), temp("s0"))
    mul("p1", temp("den"), temp("x1"))
    add("s1", constant("2.0"), temp("p1"), subtract=True)
    mul("x2", temp("x1"), temp("s1"))

    # t and r = t d - e
    mul("t", temp("num"), temp("x2"))
    for axis in axes:
        mul(f"td.{axis}", ray(f"d.{axis}"), temp("t"))
        add(f"r.{axis}", temp(f"td.{axis}"), temp(f"e.{axis}"), subtract=True)

    # u = r . a and v = r . b
    for coordinate, axis_word in (("u", "a"), ("v", "b")):
        for axis in axes:
            mul(f"r{axis_word}.{axis}", temp(f"r.{axis}"), particle(f"{axis_word}.{axis}"))
        add(f"{coordinate}.xy", temp(f"r{axis_word}.x"), temp(f"r{axis_word}.y"))
        add(coordinate, temp(f"{coordinate}.xy"), temp(f"r{axis_word}.z"))

    # q = u u + v v
    mul("uu", temp("u"), temp("u"))
    mul("vv", temp("v"), temp("v"))
    add("q", temp("uu"), temp("vv"))

    # texture coordinates
    add("w.u", constant("1.0"), temp("u"))
    add("w.v", constant("1.0"), temp("v"))
    cmp("tex_u", "tex_u", temp("w.u"), None)
    cmp("tex_v", "tex_v", temp("w.v"), None)

    # accept compares
    cmp("minimum", "minimum", ray("t_min"), temp("t"))
    cmp("radius", "radius", temp("q"), constant("1.0"))
    cmp("check", "check", temp("t"), ray("t_max"))
    return ops


def ordering_edges():
    """Edges that are not data flow: the final comparison comes last."""
    return [(name, "check") for name in ("minimum", "radius", "tex_u", "tex_v")]


def predecessors(ops):
    """Map each operation to (producer, minimum distance) pairs."""
    units = {op.name: op.unit for op in ops}
    result = {op.name: [] for op in ops}
    for op in ops:
        for _, source in op.sources():
            if source and source[0] == "temp":
                result[op.name].append((source[1], READY[units[source[1]]]))
    for before, after in ordering_edges():
        result[after].append((before, 1))
    return result


@dataclass
class Schedule:
    offset: dict
    temporary: dict = field(default_factory=dict)
    compare_ports: dict = field(default_factory=dict)
    ray_load: list = field(default_factory=list)


def file_sources(op):
    """(operand, source) for every operand read from the register file."""
    return [(operand, source) for operand, source in op.sources() if source and source[0] in ("temp", "ray")]


def file_reads(op, plan):
    """(port, source) for every operand read from the register file."""
    reads = []
    for operand, source in file_sources(op):
        if op.unit == "cmp":
            port = plan.compare_ports[op.name][0 if operand == "a" else 1]
        else:
            port = PORT_OF[(op.unit, operand)]
        reads.append((port, source))
    return reads


def compare_ports(compare, others, offset):
    """Ports for the compare unit's reads beside the multiplier and adder in one cycle.

    A read shares the port of an equal read of the same test in the same cycle,
    otherwise it takes a port that the two units leave free.
    """
    taken = {}
    for op in others:
        for operand, source in file_sources(op):
            taken[PORT_OF[(op.unit, operand)]] = (offset[op.name], source)
    ports = [None, None]
    for index, (operand, source) in enumerate(compare.sources()):
        if not source or source[0] not in ("temp", "ray"):
            continue
        wanted = (offset[compare.name], source)
        shared = [port for port, read in taken.items() if read == wanted]
        if shared:
            ports[index] = shared[0]
            continue
        free = [port for port in COMPARE_PORT_ORDER if port not in taken]
        if not free:
            return None
        ports[index] = free[0]
        taken[free[0]] = wanted
    return tuple(ports)


# free ports in the order the compare unit takes them
COMPARE_PORT_ORDER = [2, 1, 3, 0]


def lifetimes(ops, offset):
    """Occupied cycles [first, last] of every temporary, relative to the test's start."""
    units = {op.name: op.unit for op in ops}
    last_read = {}
    for op in ops:
        for _, source in op.sources():
            if source and source[0] == "temp":
                name = source[1]
                last_read[name] = max(last_read.get(name, -1), offset[op.name])
    spans = {}
    for name, last in last_read.items():
        written = offset[name] + WRITE_DELAY[units[name]]
        spans[name] = (written + 1, last)
    return spans


def occupancy(spans):
    """Count of live temporaries of both tests at each position of the period."""
    live = [0] * PERIOD
    for first, last in spans.values():
        for cycle in range(first, last + 1):
            live[cycle % PERIOD] += 1
    return live


def heights(ops, preds):
    """Longest distance from each operation to the end of the test."""
    successors = {op.name: [] for op in ops}
    for name, pairs in preds.items():
        for producer, distance in pairs:
            successors[producer].append((name, distance))
    height = {}

    def visit(name):
        if name not in height:
            height[name] = max([distance + visit(after) for after, distance in successors[name]], default=0)
        return height[name]

    for op in ops:
        visit(op.name)
    return height


class Search:
    """Depth-first search over issue offsets, pruned by dependence bounds, unit positions and ports."""

    def __init__(self, ops):
        self.ops = ops
        self.names = [op.name for op in ops]
        self.index = {name: number for number, name in enumerate(self.names)}
        self.count = len(ops)
        self.full = (1 << LATENCY) - 1
        preds = predecessors(ops)
        self.height = heights(ops, preds)

        # offset[b] >= offset[a] + distance
        self.edges = []
        for name, pairs in preds.items():
            for producer, distance in pairs:
                self.edges.append((self.index[producer], self.index[name], distance))

        # a temporary is held at most one period, so both tests can use its entry
        for op in ops:
            readers = [self.index[other.name] for other in ops
                       if any(source == temp(op.name) for _, source in other.sources())]
            if not readers:
                continue
            number = self.index[op.name]
            for reader in readers:
                self.edges.append((reader, number, -(WRITE_DELAY[op.unit] + PERIOD)))

        # operations that may not share a position
        self.groups = [[number for number in range(self.count) if ops[number].unit == unit]
                       for unit in ("mul", "add", "cmp")]
        self.nodes = 0

    @staticmethod
    def low(mask):
        return (mask & -mask).bit_length() - 1

    @staticmethod
    def high(mask):
        return mask.bit_length() - 1

    @staticmethod
    def positions(mask):
        return (mask | (mask >> PERIOD)) & ((1 << PERIOD) - 1)

    def propagate(self, domain):
        changed = True
        while changed:
            changed = False
            for a, b, distance in self.edges:
                bound = self.low(domain[a]) + distance
                if bound > 0:
                    narrowed = domain[b] & ~((1 << bound) - 1)
                    if narrowed != domain[b]:
                        if not narrowed:
                            return False
                        domain[b] = narrowed
                        changed = True
                bound = self.high(domain[b]) - distance + 1
                narrowed = domain[a] & ((1 << bound) - 1) if bound > 0 else 0
                if narrowed != domain[a]:
                    if not narrowed:
                        return False
                    domain[a] = narrowed
                    changed = True
            for group in self.groups:
                for number in group:
                    mask = domain[number]
                    if mask & (mask - 1):
                        continue
                    position = self.low(mask) % PERIOD
                    remove = (1 << position) | (1 << (position + PERIOD))
                    for other in group:
                        if other != number and domain[other] & remove:
                            narrowed = domain[other] & ~remove
                            if not narrowed:
                                return False
                            domain[other] = narrowed
                            changed = True
        for group in self.groups:
            if not self.matching(domain, group):
                return False
        return self.ports(domain)

    def matching(self, domain, group):
        owner = {}

        def augment(number, seen):
            free = self.positions(domain[number])
            while free:
                bit = free & -free
                free ^= bit
                position = bit.bit_length() - 1
                if position in seen:
                    continue
                seen.add(position)
                if position not in owner or augment(owner[position], seen):
                    owner[position] = number
                    return True
            return False

        return all(augment(number, set()) for number in group)

    def ports(self, domain):
        fixed = {}
        for number in range(self.count):
            mask = domain[number]
            if mask & (mask - 1) == 0:
                fixed.setdefault(self.low(mask) % PERIOD, []).append(number)
        offset = {self.names[number]: self.low(domain[number]) for numbers in fixed.values() for number in numbers}
        for numbers in fixed.values():
            compare = [self.ops[number] for number in numbers if self.ops[number].unit == "cmp"]
            if compare:
                others = [self.ops[number] for number in numbers if self.ops[number].unit != "cmp"]
                if compare_ports(compare[0], others, offset) is None:
                    return False
        return True

    def solve(self, generator, limit):
        domain = [self.full] * self.count
        if not self.propagate(domain):
            return None
        self.nodes = 0
        found = self.descend(domain, generator, limit)
        if found is None:
            return None
        return {self.names[number]: self.low(found[number]) for number in range(self.count)}

    def descend(self, domain, generator, limit):
        self.nodes += 1
        if self.nodes > limit:
            return None
        open_numbers = [number for number in range(self.count) if domain[number] & (domain[number] - 1)]
        if not open_numbers:
            return domain
        number = min(open_numbers, key=lambda n: (bin(domain[n]).count("1") + generator.uniform(0, 3),
                                                  -self.height[self.names[n]], generator.random()))
        choices = [value for value in range(LATENCY) if domain[number] >> value & 1]
        # operations on ray and particle words go late, to hold their results briefly
        if not any(source and source[0] == "temp" for _, source in self.ops[number].sources()):
            choices.reverse()
        if generator.random() < 0.2:
            generator.shuffle(choices)
        for value in choices:
            trial = list(domain)
            trial[number] = 1 << value
            if self.propagate(trial):
                found = self.descend(trial, generator, limit)
                if found is not None:
                    return found
            if self.nodes > limit:
                return None
        return None


    def feasible(self, offset):
        for a, b, distance in self.edges:
            if offset[self.names[b]] < offset[self.names[a]] + distance:
                return False
        for group in self.groups:
            positions = {offset[self.names[number]] % PERIOD for number in group}
            if len(positions) != len(group):
                return False
        if not all(0 <= value < LATENCY for value in offset.values()):
            return False
        return self.ports([1 << offset[name] for name in self.names])


def pressure_cost(ops, offset):
    spans = lifetimes(ops, offset)
    excess = sum(max(0, count - TEMPORARIES) for count in occupancy(spans))
    return excess * 1000 + sum(last - first + 1 for first, last in spans.values())


def improve(search, offset):
    """Move single operations while the live temporaries fall."""
    best = pressure_cost(search.ops, offset)
    changed = True
    while changed:
        changed = False
        for name in search.names:
            current = offset[name]
            for value in range(LATENCY):
                if value == current:
                    continue
                offset[name] = value
                if search.feasible(offset):
                    trial = pressure_cost(search.ops, offset)
                    if trial < best:
                        best = trial
                        current = value
                        changed = True
                offset[name] = current
    return best


def allocate(ops, offset):
    """One entry for each temporary, shared by both tests, by search in order of first use."""
    spans = lifetimes(ops, offset)
    masks = {}
    for name, (first, last) in spans.items():
        if last - first + 1 > PERIOD:
            return None
        mask = 0
        for cycle in range(first, last + 1):
            mask |= 1 << (cycle % PERIOD)
        masks[name] = mask
    order = sorted(spans, key=lambda name: (spans[name][0] % PERIOD, name))
    used = [0] * TEMPORARIES
    result = {}
    steps = [0]

    def place(position):
        if position == len(order):
            return True
        steps[0] += 1
        if steps[0] > 100000:
            return False
        name = order[position]
        for entry in range(TEMPORARIES):
            if used[entry] & masks[name] == 0:
                used[entry] |= masks[name]
                result[name] = entry
                if place(position + 1):
                    return True
                used[entry] &= ~masks[name]
                del result[name]
        return False

    return dict(result) if place(0) else None


def assign_ports(ops, offset):
    by_position = {}
    for op in ops:
        by_position.setdefault(offset[op.name] % PERIOD, []).append(op)
    result = {}
    for group in by_position.values():
        for op in group:
            if op.unit == "cmp":
                others = [other for other in group if other.unit != "cmp"]
                result[op.name] = compare_ports(op, others, offset)
    return result


def choose_ray_load(ops, offset):
    """The first eight positions that leave the compare write port free."""
    busy = {offset[op.name] % PERIOD for op in ops if op.unit == "cmp" and op.role in ("seed", "check")}
    free = [position for position in range(PERIOD) if position not in busy]
    return free[:RAY_LOAD_WRITES]


def schedule(seed=25, restarts=200, limit=3000):
    """Restart the search with new tie breaks until a schedule meets every limit."""
    ops = build_graph()
    search = Search(ops)
    generator = random.Random(seed)
    for _ in range(restarts):
        offset = search.solve(generator, limit)
        if offset is None:
            continue
        improve(search, offset)
        temporary = allocate(ops, offset)
        if temporary is None:
            continue
        plan = Schedule(offset, temporary, assign_ports(ops, offset), choose_ray_load(ops, offset))
        if not check(ops, plan):
            return ops, plan
    raise SystemExit("scheduler: no schedule meets the limits")


def check(ops, plan, tests=4):
    """Every limit of the schedule; the table is replayed for overlaid tests on a model of the file."""
    errors = []
    by_name = {op.name: op for op in ops}
    offset = plan.offset

    # every operation placed once within the latency
    for op in ops:
        if op.name not in offset:
            errors.append(f"{op.name} is not scheduled")
    if errors:
        return errors
    for name, value in offset.items():
        if name not in by_name:
            errors.append(f"{name} is not an operation of the test")
        elif not 0 <= value < LATENCY:
            errors.append(f"{name} at offset {value} is outside 0..{LATENCY - 1}")

    # one operation per unit and position
    seen = {}
    for op in ops:
        key = (op.unit, offset[op.name] % PERIOD)
        if key in seen:
            errors.append(f"{op.name} and {seen[key]} share the {op.unit} at position {key[1]}")
        seen[key] = op.name

    # data flow and the final comparison last
    for name, pairs in predecessors(ops).items():
        for producer, distance in pairs:
            if offset[name] < offset[producer] + distance:
                errors.append(f"{name} at {offset[name]} is too early for {producer} at {offset[producer]}")
    for op in ops:
        if op.unit == "cmp" and op.role != "check" and offset[op.name] >= offset["check"]:
            errors.append(f"{op.name} is not before the final comparison")

    # ray load positions
    writes = {offset[op.name] % PERIOD for op in ops if op.unit == "cmp" and op.role in ("seed", "check")}
    if len(set(plan.ray_load)) != RAY_LOAD_WRITES:
        errors.append(f"{len(set(plan.ray_load))} ray load positions, not {RAY_LOAD_WRITES}")
    for position in plan.ray_load:
        if not 0 <= position < PERIOD:
            errors.append(f"ray load position {position} is outside the period")
        if position in writes:
            errors.append(f"ray load position {position} meets a compare write")

    # temporaries in entries 16 to 23, compare reads on real ports
    for op in ops:
        if op.writes_file():
            entry = plan.temporary.get(op.name)
            if entry is None or not 0 <= entry < TEMPORARIES:
                errors.append(f"{op.name} has no temporary entry")
        if op.unit == "cmp":
            ports = plan.compare_ports.get(op.name)
            if ports is None or any(port is not None and not 0 <= port < 4 for port in ports):
                errors.append(f"{op.name} has no read port")
            elif any((port is None) != (source is None or source[0] not in ("temp", "ray"))
                     for port, (_, source) in zip(ports, op.sources())):
                errors.append(f"{op.name} reads its operands from the wrong places")
    if errors:
        return errors

    table, table_errors = build_table(ops, plan)
    errors.extend(table_errors)
    if not table_errors:
        errors.extend(replay(ops, table, tests))
    return errors


def build_table(ops, plan):
    """The per-position table that the sequencer decodes.

    Read rows give each port's entry and the half of the schedule (0 for the test
    started in this period, 1 for the one before) it serves; unit rows give the
    operation, where each operand comes from and the result entry.
    """
    errors = []
    table = {
        "read": [[None] * 4 for _ in range(PERIOD)],
        "mul": [None] * PERIOD,
        "add": [None] * PERIOD,
        "cmp": [None] * PERIOD,
        "ray_load": sorted(plan.ray_load),
    }
    for op in ops:
        value = plan.offset[op.name]
        position = value % PERIOD
        half = value // PERIOD
        operands = {}
        for port, source in file_reads(op, plan):
            entry = entry_of(source, plan)
            current = table["read"][position][port]
            if current is not None and current != (half, entry):
                errors.append(f"position {position}: port {port} is asked for {current} and {(half, entry)}")
            table["read"][position][port] = (half, entry)
        ports = dict(file_reads_by_operand(op, plan))
        for operand, source in op.sources():
            if source is None:
                operands[operand] = None
            elif operand in ports:
                operands[operand] = ("port", ports[operand])
            else:
                operands[operand] = ("word", word_index(source))
        result = TEMPORARY_BASE + plan.temporary[op.name] if op.writes_file() else None
        table[op.unit][position] = {
            "name": op.name,
            "half": half,
            "subtract": op.subtract,
            "role": op.role,
            "a": operands["a"],
            "b": operands["b"],
            "result": result,
        }
    return table, errors


def file_reads_by_operand(op, plan):
    reads = []
    for operand, source in file_sources(op):
        if op.unit == "cmp":
            reads.append((operand, plan.compare_ports[op.name][0 if operand == "a" else 1]))
        else:
            reads.append((operand, PORT_OF[(op.unit, operand)]))
    return reads


def word_index(source):
    """Particle words by format index, then the constants 2.0 and 1.0."""
    if source[0] == "particle":
        return source[1]
    return len(PARTICLE_WORDS) + list(CONSTANTS).index(source[1])


def replay(ops, table, tests):
    """Issue the table for tests started every period on ray slot 0 while ray slot 1 loads.

    Every operand must be the value the operation graph names, so a result written
    too late, a temporary overwritten early or a port given to two reads shows up here.
    """
    errors = []
    by_name = {op.name: op for op in ops}
    contents = {word: ("ray", 0, word) for word in range(len(RAY_WORDS))}
    pending = {}
    ray_word = 0
    issued = {}
    for cycle in range(tests * PERIOD + LATENCY):
        position = cycle % PERIOD
        period = cycle // PERIOD

        def running(half):
            return 0 <= period - half < tests

        # reads through the four ports
        port_values = {}
        for port, row in enumerate(table["read"][position]):
            if row is not None and running(row[0]):
                half, entry = row
                if not 0 <= entry < ENTRIES:
                    errors.append(f"cycle {cycle}: port {port} reads entry {entry}")
                    continue
                port_values[port] = (half, contents.get(entry))

        # operands of each unit
        writes = pending.pop(cycle, [])
        for unit in ("mul", "add", "cmp"):
            row = table[unit][position]
            if row is None or not running(row["half"]):
                continue
            test = period - row["half"]
            op = by_name[row["name"]]
            issued[(test, op.name)] = cycle
            for operand, source in op.sources():
                where = row[operand]
                if source is None:
                    continue
                if where[0] == "word":
                    if source[0] not in ("particle", "const") or where[1] != word_index(source):
                        errors.append(f"cycle {cycle}: {op.name} takes word {where[1]} for {source}")
                    continue
                if source[0] == "ray":
                    expected = ("ray", 0, source[1])
                elif source[0] == "temp":
                    expected = (test, source[1])
                else:
                    errors.append(f"cycle {cycle}: {op.name} reads {source} from the file")
                    continue
                found = port_values.get(where[1])
                if found is None or found[0] != row["half"] or found[1] != expected:
                    errors.append(f"cycle {cycle}: {op.name} of test {test} reads {found} on port {where[1]}, not {expected}")
            if unit != "cmp":
                pending.setdefault(cycle + WRITE_DELAY[unit], []).append(
                    (WRITE_PORT[unit], row["result"], (test, op.name)))
            elif op.role == "seed":
                writes.append((2, row["result"], (test, op.name)))
            elif op.role == "check":
                writes.append((2, RAY_WORDS.index("t_max"), ("ray", 0, RAY_WORDS.index("t_max"))))

        # ray load into slot 1 and the writes at the end of the cycle
        if position in table["ray_load"]:
            writes.append((2, len(RAY_WORDS) + ray_word, ("ray", 1, ray_word)))
            ray_word = (ray_word + 1) % len(RAY_WORDS)
        used_ports = [port for port, _, _ in writes]
        if len(used_ports) != len(set(used_ports)):
            errors.append(f"cycle {cycle}: two writes on one port")
        entries = [entry for _, entry, _ in writes]
        if len(entries) != len(set(entries)):
            errors.append(f"cycle {cycle}: two writes into one entry")
        for port, entry, value in writes:
            if port != 2 and not TEMPORARY_BASE <= entry < ENTRIES:
                errors.append(f"cycle {cycle}: port {port} writes entry {entry} outside the temporaries")
            contents[entry] = value

    # every test ran every operation
    for test in range(tests):
        for op in ops:
            if (test, op.name) not in issued:
                errors.append(f"{op.name} of test {test} never issued")
    return errors


def entry_of(source, plan):
    if source[0] == "ray":
        return source[1]
    return TEMPORARY_BASE + plan.temporary[source[1]]


def describe(op):
    def text(source):
        kind, value = source
        if kind == "ray":
            return RAY_WORDS[value]
        if kind == "particle":
            return PARTICLE_WORDS[value]
        return str(value)

    if op.unit == "cmp":
        if op.role == "seed":
            return f"{op.name} = seed({text(op.a)})"
        if op.role.startswith("tex"):
            return f"{op.name} = convert({text(op.a)})"
        return f"{text(op.a)} <= {text(op.b)}"
    symbol = {"mul": "*", "add": "-" if op.subtract else "+"}[op.unit]
    return f"{op.name} = {text(op.a)} {symbol} {text(op.b)}"


def emit_package(ops, plan):
    table, _ = build_table(ops, plan)
    by_name = {op.name: op for op in ops}
    lines = [
        "// Generated by model/scheduler.py from the test's operation graph; do not edit.",
        "package psi_schedule_pkg;",
        "",
        f"  localparam int POSITIONS = {PERIOD};",
        f"  localparam int TEMPORARY_BASE = {TEMPORARY_BASE};",
        f"  localparam int CHECK_OFFSET = {plan.offset['check']};",
        "",
        "  // wheel positions of the ray load writes",
        "  localparam logic [23:0] RAY_LOAD_SLOT = 24'h%06x;" % sum(1 << position for position in table["ray_load"]),
        "",
        "  // entries each read port can select, ray words of both slots, port 0 lowest",
    ]
    masks = [0] * 4
    for row in table["read"]:
        for port, read in enumerate(row):
            if read is not None:
                masks[port] |= 1 << read[1]
                if read[1] < TEMPORARY_BASE:
                    masks[port] |= 1 << (read[1] + len(RAY_WORDS))
    cells = ", ".join("24'h%06x" % mask for mask in reversed(masks))
    lines.append(f"  localparam logic [95:0] READ_ENTRIES = {{{cells}}};")
    lines.append("")
    lines.append("  // ports the compare unit's operands can come from")
    for operand in ("a", "b"):
        mask = 0
        for row in table["cmp"]:
            if row is not None and row[operand] is not None and row[operand][0] == "port":
                mask |= 1 << row[operand][1]
        lines.append("  localparam logic [3:0] COMPARE_%s_PORTS = 4'b%s;" % (operand.upper(), format(mask, "04b")))
    lines.append("")
    lines.extend(STRUCTS)

    def result(row):
        return row["result"] - TEMPORARY_BASE if row["result"] is not None else 0

    def note(position, row, unit):
        if row is None:
            return f"{position}"
        op = by_name[row["name"]]
        return f"{row['half'] * PERIOD + position}  {describe(op)}"

    lines.append("  function automatic read_port_t read_port(input logic [4:0] position, input logic [1:0] port);")
    lines.append("    case (position)")
    for position, row in enumerate(table["read"]):
        reads = [(port, read) for port, read in enumerate(row) if read is not None]
        if not reads:
            continue
        lines.append(f"      5'd{position}: begin")
        lines.append("        case (port)")
        for port, read in reads:
            lines.append("          2'd%d: read_port = {1'b1, 1'b%d, 5'd%d};" % (port, read[0], read[1]))
        lines.append("          default: read_port = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("      default: read_port = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    body = []
    for position, row in enumerate(table["mul"]):
        if row is None:
            body.append(("{1'b0, 1'b0, 1'b0, 4'd0, 3'd0}", note(position, row, "mul")))
            continue
        b_file = row["b"][0] == "port"
        body.append(("{1'b1, 1'b%d, 1'b%d, 4'd%d, 3'd%d}" % (
            row["half"], b_file, 0 if b_file else row["b"][1], result(row)), note(position, row, "mul")))
    lines.extend(table_lines("multiply_row_t", "multiply_issue", body))

    body = []
    for position, row in enumerate(table["add"]):
        if row is None:
            body.append(("{1'b0, 1'b0, 1'b0, 1'b0, 4'd0, 3'd0}", note(position, row, "add")))
            continue
        a_file = row["a"][0] == "port"
        body.append(("{1'b1, 1'b%d, 1'b%d, 1'b%d, 4'd%d, 3'd%d}" % (
            row["half"], row["subtract"], a_file, 0 if a_file else row["a"][1], result(row)),
            note(position, row, "add")))
    lines.extend(table_lines("add_row_t", "add_issue", body))

    body = []
    for position, row in enumerate(table["cmp"]):
        if row is None:
            roles = ", ".join(["1'b0"] * len(COMPARE_ROLES))
            body.append(("{1'b0, 1'b0, %s, 2'd0, 1'b0, 2'd0, 3'd0}" % roles, note(position, row, "cmp")))
            continue
        roles = ", ".join("1'b1" if row["role"] == role else "1'b0" for role in COMPARE_ROLES)
        b_file = row["b"] is not None and row["b"][0] == "port"
        body.append(("{1'b1, 1'b%d, %s, 2'd%d, 1'b%d, 2'd%d, 3'd%d}" % (
            row["half"], roles, row["a"][1], b_file, row["b"][1] if b_file else 0, result(row)),
            note(position, row, "cmp")))
    lines.extend(table_lines("compare_row_t", "compare_issue", body))

    lines.append("endpackage")
    return "\n".join(lines) + "\n"


STRUCTS = [
    "  // one read port in one cycle",
    "  typedef struct packed {",
    "    logic valid;",
    "    logic half;",
    "    logic [4:0] entry;",
    "  } read_port_t;",
    "",
    "  // multiplier issue; operand a is read port 0",
    "  typedef struct packed {",
    "    logic valid;",
    "    logic half;",
    "    logic b_file;",
    "    logic [3:0] b_word;",
    "    logic [2:0] result;",
    "  } multiply_row_t;",
    "",
    "  // adder issue; operand b is read port 3",
    "  typedef struct packed {",
    "    logic valid;",
    "    logic half;",
    "    logic subtract;",
    "    logic a_file;",
    "    logic [3:0] a_word;",
    "    logic [2:0] result;",
    "  } add_row_t;",
    "",
    "  // compare issue",
    "  typedef struct packed {",
    "    logic valid;",
    "    logic half;",
    "    logic seed;",
    "    logic minimum;",
    "    logic radius;",
    "    logic check;",
    "    logic tex_u;",
    "    logic tex_v;",
    "    logic [1:0] a_port;",
    "    logic b_file;",
    "    logic [1:0] b_port;",
    "    logic [2:0] result;",
    "  } compare_row_t;",
    "",
]


def table_lines(type_name, name, body):
    # A case per position maps to a small ROM and elaborates in every simulator.
    lines = [f"  function automatic {type_name} {name}(input logic [4:0] position);", "    case (position)"]
    for position, (value, note) in enumerate(body):
        if note == str(position):
            continue
        lines.append(f"      5'd{position}: {name} = {value};  // {note}")
    lines.append(f"      default: {name} = '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    return lines


def emit_table(ops, plan):
    """The schedule as a reStructuredText table, one line per operation."""
    ordered = sorted(ops, key=lambda op: (plan.offset[op.name], op.unit))
    lines = [".. Generated by model/scheduler.py; do not edit.", "", "Schedule", "========", ""]
    lines.append("Offsets count from the test's first cycle, positions are offsets modulo 24,")
    lines.append("and entries 16 to 23 hold the temporaries of both tests in flight.")
    lines.append("")
    header = ("offset", "position", "unit", "operation", "result entry")
    widths = [8, 8, 4, 32, 12]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for op in ordered:
        entry = str(TEMPORARY_BASE + plan.temporary[op.name]) if op.writes_file() else ""
        cells = (str(plan.offset[op.name]), str(plan.offset[op.name] % PERIOD), op.unit, describe(op), entry)
        lines.append(" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    loads = ", ".join(str(position) for position in plan.ray_load)
    lines.append(f"The ray load writes at positions {loads}.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", type=pathlib.Path, help="write the SystemVerilog package here")
    parser.add_argument("--table", type=pathlib.Path, help="write the reStructuredText table here")
    arguments = parser.parse_args()

    ops, plan = schedule()
    errors = check(ops, plan)
    if errors:
        print("\n".join(errors), file=sys.stderr)
        return 1
    if arguments.package:
        arguments.package.write_text(emit_package(ops, plan))
    if arguments.table:
        arguments.table.write_text(emit_table(ops, plan))
    spans = lifetimes(ops, plan.offset)
    print(f"latency {plan.offset['check'] + 1} cycles, peak live temporaries {max(occupancy(spans))}, "
          f"ray load positions {plan.ray_load}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
