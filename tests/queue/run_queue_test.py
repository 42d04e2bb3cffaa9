#!/usr/bin/env python3
"""Hit queue test: consecutive inserts on one ray through the real t_max path."""

import argparse
import random
import shutil
import subprocess
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402
from model.psi_model import Entry, HitQueue, pack_record  # noqa: E402

CASES = ROOT / "tests" / "cases" / "hit_queue_consecutive.txt"
BENCH = ROOT / "tests" / "queue" / "queue_bench.sv"
CELLS = ROOT / "tb" / "cells" / "ICGx2_ASAP7_75t_L.sv"
TMAX_WORD = 7
SLOT_BIT = 19


@dataclass
class Cycle:
    check: int = 0
    check_slot: int = 0
    t: int = 0
    pass_flags: int = 1
    ident: int = 0
    tex_u: int = 0
    tex_v: int = 0
    clear: int = 0
    clear_slot: int = 0
    read_slot: int = 0
    read_beat: int = 0
    read_tag: int = 0
    load: int = 0
    load_slot: int = 0
    load_value: int = 0
    source: str = ""

    def stimulus(self):
        fields = (self.check, self.check_slot, self.t, self.pass_flags, self.ident,
                  self.tex_u, self.tex_v, self.clear, self.clear_slot, self.read_slot,
                  self.read_beat, self.read_tag, self.load,
                  8 * self.load_slot + TMAX_WORD, self.load_value)
        return " ".join(f"{value:x}" for value in fields)


def value(text):
    if text.lower().startswith("0x"):
        return int(text, 16)
    return fp32.from_float(float(text))


def parse_cases(path):
    cycles = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        cycle = Cycle(source=f"{path.name}:{number}")
        for action in line.split(";"):
            words = action.split()
            if words == ["idle"]:
                continue
            if words[0] == "load" and len(words) == 3:
                cycle.load = 1
                cycle.load_slot = int(words[1])
                cycle.load_value = value(words[2])
            elif words[0] == "check" and len(words) in (3, 4):
                cycle.check = 1
                cycle.check_slot = int(words[1])
                cycle.t = value(words[2])
                if len(words) == 4:
                    if words[3] != "fail":
                        raise SystemExit(f"FAIL: {cycle.source}: unknown flag {words[3]}")
                    cycle.pass_flags = 0
            elif words[0] == "clear" and len(words) == 2:
                cycle.clear = 1
                cycle.clear_slot = int(words[1])
            else:
                raise SystemExit(f"FAIL: {cycle.source}: cannot parse '{action.strip()}'")
        cycles.append(cycle)
    return cycles


def random_cycles(generator, count):
    # a small pool of t, so that ties, signed zeros and subnormals come up often
    pool = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000,
            value("1.0"), value("1.5"), value("2.0"), value("2.0"), value("3.0"),
            value("-1.0"), value("-0.5"), value("1.0e30"), value("inf")]
    cycles = []
    slot = 0
    for index in range(count):
        cycle = Cycle(source=f"random cycle {index}")
        choice = generator.random()
        if choice < 0.7:
            # mostly runs on one slot, so inserts on one ray come back to back
            if generator.random() < 0.2:
                slot = 1 - slot
            cycle.check = 1
            cycle.check_slot = slot
            cycle.t = generator.choice(pool)
            cycle.pass_flags = int(generator.random() < 0.9)
        elif choice < 0.78:
            cycle.load = 1
            cycle.load_slot = generator.randrange(2)
            cycle.load_value = generator.choice(pool)
        if generator.random() < 0.03:
            cycle.clear = 1
            cycle.clear_slot = generator.randrange(2)
        cycles.append(cycle)
    return cycles


def fill_reads(cycles, generator):
    for index, cycle in enumerate(cycles):
        cycle.ident = generator.randrange(1 << 24)
        cycle.tex_u = generator.randrange(1 << 16)
        cycle.tex_v = generator.randrange(1 << 16)
        cycle.read_slot = (index // 3) % 2
        cycle.read_beat = index % 3
        cycle.read_tag = generator.randrange(1 << 16)


def expected_trace(cycles):
    """Cycle by cycle: le_flag, t_max write, beat view and both t_max words."""
    queues = [HitQueue(), HitQueue()]
    tmax = [None, None]
    replaced_tmax = [None, None]
    expected = []
    for cycle in cycles:
        queue = queues[cycle.check_slot]
        row = {}
        if cycle.check:
            if tmax[cycle.check_slot] is None:
                raise SystemExit(f"FAIL: {cycle.source}: check before the slot's t_max is loaded")
            row["le_flag"] = int(fp32.fle(cycle.t, tmax[cycle.check_slot]))
            # a comparison that the t_max from before the previous cycle's insert would decide wrongly
            stale = replaced_tmax[cycle.check_slot]
            row["stale_differs"] = stale is not None and fp32.fle(cycle.t, stale) != row["le_flag"]
        replaced_tmax = [None, None]
        accept = cycle.check and cycle.pass_flags and row.get("le_flag")
        row["tmax_write"] = int(bool(accept) and len(queue.entries) >= 3)

        read = queues[cycle.read_slot]
        record = pack_record(cycle.read_tag, read.entries) | (cycle.read_slot << SLOT_BIT)
        row["beat_data"] = (record >> (128 * cycle.read_beat)) & ((1 << 128) - 1)
        for slot in range(2):
            if tmax[slot] is not None:
                row[f"tmax{slot}"] = tmax[slot]

        # state at the end of the cycle
        if accept:
            new_tmax = queue.insert(Entry(cycle.ident, cycle.t, cycle.tex_u, cycle.tex_v))
            if row["tmax_write"]:
                row["tmax_addr"] = 8 * cycle.check_slot + TMAX_WORD
                row["tmax_value"] = new_tmax
                replaced_tmax[cycle.check_slot] = tmax[cycle.check_slot]
                tmax[cycle.check_slot] = new_tmax
        if cycle.load:
            tmax[cycle.load_slot] = cycle.load_value
        if cycle.clear:
            queues[cycle.clear_slot] = HitQueue()
        expected.append(row)
    return expected


def build(queue, build_dir):
    rtl = ROOT / "rtl"
    sources = [rtl / "psi_pkg.sv", rtl / "psi_schedule_pkg.sv", rtl / "psi_seed_pkg.sv",
               rtl / "psi_clock_gate.sv", CELLS, queue, rtl / "psi_fcmp.sv",
               rtl / "psi_regfile.sv", BENCH]
    for source in sources:
        if not source.exists():
            raise SystemExit(f"FAIL: missing {source}")
    if shutil.which("verilator") is None:
        raise SystemExit("FAIL: verilator not found")

    objects = build_dir / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal",
               "--top-module", "queue_bench", "--Mdir", str(objects)]
    command += [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("FAIL: bench did not build")
    return objects / "Vqueue_bench"


def compare(cycles, expected, trace_lines):
    names = ("le_flag", "tmax_write", "tmax_addr", "tmax_value", "beat_data", "tmax0", "tmax1")
    misses = 0
    if len(trace_lines) != len(cycles):
        print(f"trace has {len(trace_lines)} lines for {len(cycles)} cycles")
        misses += 1
    for cycle, row, line in zip(cycles, expected, trace_lines):
        words = line.split()
        if len(words) != len(names):
            print(f"{cycle.source}: unreadable trace line '{line}'")
            misses += 1
            continue
        for name, word in zip(names, words):
            if name not in row:
                continue
            try:
                seen = int(word, 16)
            except ValueError:
                seen = None
            if seen != row[name]:
                misses += 1
                if misses <= 10:
                    print(f"{cycle.source}: {name} is {word}, expected {row[name]:x}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--queue", type=Path, default=ROOT / "rtl" / "psi_hit_queue.sv",
                        help="hit queue source to test")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "tests" / "queue")
    parser.add_argument("--cycles", type=int, default=4000, help="random cycles after the cases")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    cycles = parse_cases(CASES) + random_cycles(generator, arguments.cycles)
    fill_reads(cycles, generator)
    expected = expected_trace(cycles)

    arguments.build.mkdir(parents=True, exist_ok=True)
    stimulus = arguments.build / "stimulus.txt"
    trace = arguments.build / "trace.txt"
    stimulus.write_text("".join(cycle.stimulus() + "\n" for cycle in cycles))
    trace.unlink(missing_ok=True)

    binary = build(arguments.queue.resolve(), arguments.build.resolve())
    result = subprocess.run([str(binary), f"+stimulus={stimulus}", f"+trace={trace}"],
                            capture_output=True, text=True, timeout=120)
    if result.returncode != 0 or not trace.exists():
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit("FAIL: simulation did not finish")

    misses = compare(cycles, expected, trace.read_text().splitlines())
    accepted = sum(1 for cycle, row in zip(cycles, expected)
                   if row.get("le_flag") and cycle.pass_flags)
    updates = sum(row["tmax_write"] for row in expected)
    stale = sum(1 for row in expected if row.get("stale_differs"))
    print(f"{len(cycles)} cycles, {accepted} inserts, {updates} t_max updates, "
          f"{stale} comparisons decided by the previous cycle's update, "
          f"{misses} mismatches")
    if misses:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except subprocess.TimeoutExpired as timeout:
        print(f"FAIL: {timeout.cmd[0]} timed out after {timeout.timeout} s")
        sys.exit(1)
