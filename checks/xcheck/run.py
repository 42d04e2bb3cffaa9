#!/usr/bin/env python3
"""Four-state reset check of psi_top in Icarus, on the RTL or the synthesized netlists."""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).parent
ROOT = HERE.parent.parent
BENCH = ROOT / "tb" / "psi_top_xcheck_tb.sv"


def fail(source, message):
    print(f"xcheck {source} FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", choices=["rtl", "netlist"])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--rtl", type=Path, help="a folder that replaces rtl/ in the file list")
    parser.add_argument("--netlist", type=Path, help="psi_top's netlist, instead of the flow's 1_synth.v")
    parser.add_argument("--lane-netlist", type=Path, help="psi_lane's netlist, instead of the flow's 1_synth.v")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    source = options.source
    out = options.build / "checks" / "xcheck" / source
    out.mkdir(parents=True, exist_ok=True)

    # clock gate models, and the kit's cells for the netlists
    cells = options.build / "checks" / "cells"
    generator = HERE.parent / "kit_cells.py"
    if not (cells / "cells.json").exists() or (cells / "cells.json").stat().st_mtime < generator.stat().st_mtime:
        result = subprocess.run([sys.executable, str(generator), "--out", str(cells)], capture_output=True, text=True)
        if result.returncode:
            fail(source, "cell models: " + result.stdout + result.stderr)

    # The RTL file list is the design's own, read at every run.
    if source == "rtl":
        design = json.loads((ROOT / "designs" / "psi_top.json").read_text())
        files = [ROOT / name for name in design["files"]]
        if options.rtl:
            files = [options.rtl / path.name if (options.rtl / path.name).exists() else path for path in files]
        files = [cells / "clock_gates.v"] + files
    else:
        top = options.netlist or options.build / "psi_top" / "1_synth.v"
        lane = options.lane_netlist or options.build / "psi_lane" / "1_synth.v"
        files = [cells / "kit_cells.v", cells / "clock_gates.v", cells / "physical_cells.v", lane, top,
                 ROOT / "rtl" / "psi_pkg.sv"]
    for path in files:
        if not path.exists():
            fail(source, f"missing {path}")

    started = time.time()
    program = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "psi_top_xcheck_tb"] + \
        [str(path) for path in files] + [str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        fail(source, f"Icarus could not compile the design (see {out / 'iverilog.log'})")
    compiled = time.time() - started

    started = time.time()
    try:
        with open(out / "xcheck.log", "w") as log:
            result = subprocess.run(["vvp", "-n", str(program), f"+cycles={options.cycles}"],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(source, f"the simulation did not finish in {options.timeout} s")
    ran = time.time() - started

    lines = (out / "xcheck.log").read_text().splitlines()
    for line in lines:
        if line.startswith("XCHECK MISS"):
            print(line[len("XCHECK "):])
    verdicts = [line for line in lines if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL")]
    figures = f"compile {compiled:.0f} s, run {ran:.0f} s"
    if result.returncode or len(verdicts) != 1:
        fail(source, f"no verdict from the bench (see {out / 'xcheck.log'}); {figures}")
    verdict = verdicts[0].split(" ", 2)
    if verdict[1] != "PASS":
        fail(source, f"{verdict[2]}; {figures}")
    print(f"xcheck {source} PASS: {verdict[2]}, both resets held 14 core cycles; {figures}")


if __name__ == "__main__":
    main()
