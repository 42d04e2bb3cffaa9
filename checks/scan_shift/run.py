#!/usr/bin/env python3
"""Scan shift through every chain of a level's netlist, traced and simulated."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402

HERE = Path(__file__).parent
ROOT = HERE.parent.parent


def fail(level, message):
    print(f"scan-shift {level} FAIL: {message}")
    sys.exit(1)


def package_value(name):
    text = (ROOT / "rtl" / "psi_pkg.sv").read_text()
    values = {}
    for key, expression in re.findall(r"localparam int (\w+) = ([^;]+);", text):
        values[key] = eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(values)) if "$" not in expression else None
    return values[name]


def routed_or_placed(level, level_build, out):
    """The routed netlist when it is newer than the placed database, else one written from that database."""
    final = level_build / "6_final.v"
    placed = level_build / "3_2_place.odb"
    if final.exists() and (not placed.exists() or final.stat().st_mtime >= placed.stat().st_mtime):
        return final, "6_final"
    if not placed.exists():
        fail(level, f"no netlist: neither {final} nor {placed} exists")
    written = out / f"{level}_3_2_place.v"
    if not written.exists() or written.stat().st_mtime < placed.stat().st_mtime:
        log = out / f"{level}_write_netlist.log"
        command = ["openroad", "-exit", "-no_init", "-threads", "1", "-log", str(log), str(HERE / "write_netlist.tcl")]
        result = subprocess.run(command, env=dict(os.environ, NETLIST_DB=str(placed), NETLIST_OUT=str(written)),
                                capture_output=True, text=True)
        if result.returncode or not written.exists():
            fail(level, f"openroad could not write a netlist from {placed} (see {log})")
    return written, "3_2_place"


def kit_cells(out):
    cells = out / "cells"
    table = cells / "cells.json"
    generator = HERE.parent / "kit_cells.py"
    if not table.exists() or table.stat().st_mtime < generator.stat().st_mtime:
        result = subprocess.run([sys.executable, str(generator), "--out", str(cells)], capture_output=True, text=True)
        if result.returncode:
            fail("cells", result.stdout + result.stderr)
    models = [cells / "kit_cells.v", cells / "clock_gates.v", cells / "physical_cells.v"]
    return json.loads(table.read_text()), models


def port_bits(module, name):
    if name not in module.ports:
        return []
    return list(reversed(module.bits(name)))


def trace(level, modules, top, cells, blocks=None):
    module = modules[top]
    scan_ins = port_bits(module, "scan_in")
    scan_outs = port_bits(module, "scan_out")
    if not scan_outs or len(scan_ins) != len(scan_outs):
        fail(level, f"{top} has {len(scan_ins)} scan_in and {len(scan_outs)} scan_out bits")
    try:
        chains, flops, plain = netlist.trace_chains(modules, top, cells, scan_ins, scan_outs, blocks)
    except netlist.NetlistError as error:
        fail(level, str(error))

    problems = [chain.error for chain in chains.values() if chain.error]
    on_chains = [flop for chain in chains.values() if not chain.error for flop in chain.flops]
    if not problems:
        if len(set(on_chains)) != len(on_chains):
            problems.append(f"{len(on_chains) - len(set(on_chains))} scan flip-flops sit on two chains")
        missing = flops - set(on_chains)
        if missing:
            example = ", ".join(sorted(missing)[:3])
            problems.append(f"{len(missing)} scan flip-flops are on no chain (for example {example})")
    return chains, flops, plain, problems


def simulate(level, out, bench, sources, chains, cycles, seed, jobs):
    build = out / "obj"
    top = bench.stem
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", top,
               f"-GCHAINS={chains}", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", str(build), "-o", top] + [str(path) for path in sources]
    started = time.time()
    with open(out / "verilator.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(level, f"Verilator failed (see {out / 'verilator.log'})")
    built = time.time() - started

    started = time.time()
    run = [str(build / top), f"+cycles={cycles}", f"+seed={seed}",
           "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(out / "shift.log", "w") as log:
        result = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    ran = time.time() - started
    text = (out / "shift.log").read_text()
    if result.returncode or f"SHIFT DONE {cycles}" not in text:
        fail(level, f"the shift simulation did not finish (see {out / 'shift.log'})")

    sent = [[] for _ in range(chains)]
    seen = [[] for _ in range(chains)]
    expected = 0
    for cycle, outputs, inputs in re.findall(r"^SHIFT (\d+) ([01]+) ([01]+)$", text, flags=re.M):
        if int(cycle) != expected or len(outputs) != chains or len(inputs) != chains:
            fail(level, f"unreadable line for cycle {cycle} in {out / 'shift.log'}")
        expected += 1
        for chain in range(chains):
            seen[chain].append(outputs[chains - 1 - chain])
            sent[chain].append(inputs[chains - 1 - chain])
    if expected != cycles:
        fail(level, f"{expected} of {cycles} cycles in {out / 'shift.log'}")
    streams = {}
    for chain in range(chains):
        streams[(chain, "IN")] = "".join(sent[chain])
        streams[(chain, "OUT")] = "".join(seen[chain])
    return streams, built, ran


def latency(sent, seen, shortest):
    """Every (delay, inverted) under which the output repeats the input."""
    found = []
    inverse = sent.translate(str.maketrans("01", "10"))
    for delay in range(len(seen) - shortest + 1):
        window = len(seen) - delay
        if seen[delay:] == sent[:window]:
            found.append((delay, False))
        if seen[delay:] == inverse[:window]:
            found.append((delay, True))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["psi_lane", "psi_top"])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--out", type=Path, help="default: BUILD/checks/scan_shift/LEVEL")
    parser.add_argument("--netlist", type=Path, help="the level's netlist, instead of the flow's")
    parser.add_argument("--lane-netlist", type=Path, help="psi_lane's netlist for the top, instead of the flow's")
    parser.add_argument("--extra", type=int, default=256,
                        help="shift cycles beyond the longest chain, each one a compared bit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    level = options.level
    checks = options.build / "checks"
    out = options.out or checks / "scan_shift" / level
    out.mkdir(parents=True, exist_ok=True)
    netlists = checks / "netlists"
    netlists.mkdir(parents=True, exist_ok=True)
    started = time.time()

    cells, models = kit_cells(checks)

    # the netlists
    if level == "psi_lane":
        top_netlist, stage = (options.netlist, "given") if options.netlist else \
            routed_or_placed("psi_lane", options.build / "psi_lane", netlists)
        sources = [top_netlist]
    else:
        top_netlist, stage = (options.netlist, "given") if options.netlist else \
            routed_or_placed("psi_top", options.build / "psi_top", netlists)
        lane_netlist, lane_stage = (options.lane_netlist, "given") if options.lane_netlist else \
            routed_or_placed("psi_lane", options.build / "psi_lane", netlists)
        stage = f"{stage}, lanes {lane_stage}"
        sources = [lane_netlist, top_netlist]
    for path in sources:
        if not path.exists():
            fail(level, f"no netlist {path}")

    # chains from the netlist
    modules = {}
    try:
        for path in sources:
            modules.update(netlist.read_netlist(path))
    except netlist.NetlistError as error:
        fail(level, str(error))
    if level not in modules:
        fail(level, f"no module {level} in {sources[-1]}")

    blocks = None
    lane_chains = package_value("LANE_CHAINS")
    expected = lane_chains
    if level == "psi_top":
        if "psi_lane" not in modules:
            fail(level, f"no module psi_lane in {sources[0]}")
        chains, flops, _, problems = trace(level, modules, "psi_lane", cells)
        if problems:
            fail(level, "in psi_lane: " + "; ".join(problems))
        blocks = {"psi_lane": {"chains": chains, "flops": flops}}
        expected = package_value("CHAINS")
    chains, flops, plain, problems = trace(level, modules, level, cells, blocks)
    if len(chains) != expected:
        problems.insert(0, f"{len(chains)} chains in the netlist, {expected} expected")
    if problems:
        fail(level, "; ".join(problems))
    traced = time.time() - started

    # shift
    ordered = [chains[output] for output in port_bits(modules[level], "scan_out")]
    longest = max(chain.length for chain in ordered)
    cycles = longest + options.extra
    bench = HERE / ("scan_shift_lane_tb.sv" if level == "psi_lane" else "scan_shift_top_tb.sv")
    streams, built, ran = simulate(level, out, bench, models + sources + [HERE / "scan_pattern.sv", bench],
                                   len(ordered), cycles, options.seed, options.jobs)

    # judgement
    misses = []
    for index, chain in enumerate(ordered):
        sent = streams.get((index, "IN"))
        seen = streams.get((index, "OUT"))
        if sent is None or seen is None or len(sent) != cycles or len(seen) != cycles:
            misses.append(f"chain {index}: no complete record in the simulation's output")
            continue
        inverted = chain.inversions % 2 == 1
        expect = sent.translate(str.maketrans("01", "10")) if inverted else sent
        window = cycles - chain.length
        if seen[chain.length:] == expect[:window]:
            continue
        found = latency(sent, seen, 64)
        measured = ", ".join(f"{delay} cycles{' inverted' if flip else ''}" for delay, flip in found) or "no delay"
        first = next(bit for bit in range(window) if seen[chain.length + bit] != expect[bit])
        misses.append(f"chain {index} ({chain.output}): traced {chain.length} flip-flops"
                      f"{', inverted' if inverted else ''}; first wrong bit at cycle {chain.length + first};"
                      f" the output repeats the input after {measured}")

    lengths = sorted(chain.length for chain in ordered)
    inverted = sum(1 for chain in ordered if chain.inversions % 2)
    lockups = sum(chain.lockups for chain in ordered)
    figures = (f"{len(ordered)} chains, {lengths[0]} to {lengths[-1]} flip-flops, {len(flops)} scan flip-flops"
               f" ({plain} without scan), {inverted} chains inverting, {lockups} lockup latches,"
               f" {cycles} shift cycles, netlist {stage}; trace {traced:.0f} s, build {built:.0f} s, run {ran:.0f} s")
    for miss in misses:
        print(miss)
    if misses:
        fail(level, f"{len(misses)} of {len(ordered)} chains wrong; {figures}")
    print(f"scan-shift {level} PASS: {figures}")


if __name__ == "__main__":
    main()
