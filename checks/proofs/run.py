#!/usr/bin/env python3
"""Equivalence proofs of lane mutant 14 and top mutants 91 and 19, their runs on bad inputs and top mutant 4's cover."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import copies  # noqa: E402
import pair  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

TOP_91 = {"exclude": r"^u_intake\.start_pointer$", "invariant": HERE / "top_91_invariant.sv"}
LANE_14 = {"exclude": r"^u_sequencer\.(compare_context|minimum_flag|radius_flag|tex_u_held|tex_v_held)",
           "invariant": HERE / "lane_14_invariant.sv"}
LANE_14_FIRST = dict(LANE_14, first_state=HERE / "lane_14_first_state.sv")

# From any reset state the first cycle can leave the t_max entries and the
# queue's stored hits different, and nothing else.
LANE_14_ANY = dict(LANE_14, unchecked=r"^u_regfile\.g_entry\[(7|15)\]\.word$|^u_hit_queue\.entry$")


@dataclass
class Check:
    name: str
    variant: str
    check: str
    expect: str
    options: dict = field(default_factory=dict)


# A proof must pass. Every other run must find a counterexample. The vacuity
# runs show that the assumptions can be met, and the caught mutants (top 102,
# lane 1) and the first state without its assumption show that the checks can fail.
CHECKS = [
    Check("m91_init", "m91", "init", "pass", TOP_91),
    Check("m91_step", "m91", "step", "pass", TOP_91),
    Check("m14_init", "m14", "init", "pass", LANE_14_FIRST),
    Check("m14_step", "m14", "step", "pass", LANE_14),
    Check("m14_init_any", "m14", "init", "pass", LANE_14_ANY),
    Check("m91_init_vacuity", "m91", "init", "fail", dict(TOP_91, vacuity=True)),
    Check("m91_step_vacuity", "m91", "step", "fail", dict(TOP_91, vacuity=True)),
    Check("m14_init_vacuity", "m14", "init", "fail", dict(LANE_14_FIRST, vacuity=True)),
    Check("m14_step_vacuity", "m14", "step", "fail", dict(LANE_14, vacuity=True)),
    Check("m91x102_step", "m91x102", "step", "fail", TOP_91),
    Check("m102_step", "m102", "step", "fail", TOP_91),
    Check("l1_step", "l1", "step", "fail", LANE_14),
    Check("m14_init_plain", "m14", "init", "fail", LANE_14),
]

# Top mutant 19 against the ray intake with the kit's clock gates, the clock
# toggling at every solver step. Besides the proof, the mutant's tag must be
# seen to differ from the design's, and the check must fail when any context
# may be released or when the mutant's register loads every cycle.
GATE_CHECKS = [
    ("m19_prove", [], "pass"),
    ("m19_acts", ["ACTS"], "fail"),
    ("m19_any_release", ["ANY_RELEASE"], "fail"),
    ("m19_every_cycle", ["EVERY_CYCLE"], "fail"),
]
GATE_TOP = HERE / "top_19_tag_gate.sv"
GATE_CELL = ROOT / "tb" / "cells" / "ICGx2_ASAP7_75t_L.sv"

# top mutant 4's adder inputs, from reset at the lane's ports
COVER_DEPTH = 60
COVER_WIRES = ["u_fadd.a", "u_fadd.b_sign", "u_fadd.a_infinite", "u_fadd.b_infinite", "u_fadd.valid"]


def call(command, log, timeout, cwd=None):
    """Run a command into its log and return its exit status, or None after a time-out."""
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def prepare(variant, out, timeout):
    """Flatten one formal copy of the lane into lane_<variant>.il."""
    whole = variant == "whole"
    module = f"lane_{variant}"
    files = copies.write_copy("gold" if whole else variant, out / "rtl" / variant, cut=not whole)
    exposed = "expose " + " ".join(f"psi_lane/w:{wire}" for wire in COVER_WIRES) if whole else ""
    script = out / f"{module}.ys"
    script.write_text(f"""read_slang --top psi_lane -j 1 --single-unit --ignore-timing --ignore-assertions --unroll-limit 100000 {" ".join(str(path) for path in files)}

hierarchy -top psi_lane
proc
flatten
memory -nordff
opt_clean
techmap -map +/techmap.v t:$shiftx
setundef -undriven -zero
opt_clean
{exposed}

rename psi_lane {module}
write_rtlil {out / module}.il
""")
    status = call(["yosys", "-q", "-s", str(script)], out / f"{module}.log", timeout)
    if status != 0:
        raise pair.PairError(f"yosys could not read {variant} (see {out / module}.log)")
    return out / f"{module}.il"


def prepare_intake(out, timeout):
    """Flatten the ray intake with its clock gates into ray_intake.il."""
    files = [ROOT / "rtl" / "psi_pkg.sv", GATE_CELL, ROOT / "rtl" / "psi_clock_gate.sv",
             ROOT / "rtl" / "psi_ray_intake.sv"]
    script = out / "ray_intake.ys"
    script.write_text(f"""read_slang --top psi_ray_intake -j 1 --single-unit --ignore-timing --ignore-assertions {" ".join(str(path) for path in files)}

hierarchy -top psi_ray_intake
proc
flatten
opt_clean
setundef -undriven -zero
setundef -zero -init
expose w:ray_checked w:reused

rename psi_ray_intake ray_intake
write_rtlil {out / "ray_intake.il"}
""")
    status = call(["yosys", "-q", "-s", str(script)], out / "ray_intake.log", timeout)
    if status != 0:
        raise pair.PairError(f"yosys could not read the ray intake (see {out / 'ray_intake.log'})")
    return out / "ray_intake.il"


def solve(folder, name, timeout):
    """Run SymbiYosys on name.sby in folder and return its status word and log."""
    shutil.rmtree(folder / name, ignore_errors=True)
    status = call(["sby", "-f", f"{name}.sby"], folder / "sby.log", timeout + 60, cwd=folder)
    if status is None:
        return "TIMEOUT", ""
    path = folder / name / "status"
    word = path.read_text().split()[0] if path.exists() else "ERROR"
    log = folder / name / "logfile.txt"
    return word, log.read_text() if log.exists() else ""


def failed_assertion(folder, text):
    match = re.search(r"failed assertion \S+ at top\.v:(\d+)", text)
    if not match:
        return ""
    line = (folder / "top.v").read_text().splitlines()[int(match.group(1)) - 1].strip().rstrip(";")
    return line if len(line) < 100 else line[:96] + " ..."


def run_check(check, lanes, out, timeout):
    started = time.time()
    folder = out / check.name
    try:
        figures = pair.write_check(check.name, lanes["gold"], lanes[check.variant], check.check, folder,
                                   timeout=timeout, **check.options)
    except (pair.PairError, OSError) as error:
        return False, f"{check.name}: could not be built: {error}"
    word, text = solve(folder, check.name, timeout)
    seconds = time.time() - started
    if check.expect == "pass":
        good = word == "PASS"
        result = "proved" if good else f"not proved ({word})"
    else:
        assertion = failed_assertion(folder, text)
        good = word == "FAIL" and bool(assertion)
        result = f"fails as expected on {assertion}" if good else f"does not fail ({word})"
    return good, f"{check.name}: {result} ({figures}, {seconds:.0f} s)"


# The -l turns off the anytime schedule that SymbiYosys gives PDR, so it runs plain.
def run_gate_check(name, defines, expect, intake, out, timeout):
    started = time.time()
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    flags = " ".join(f"-D{define}" for define in defines)
    (folder / f"{name}.sby").write_text(f"""[options]
mode prove
multiclock on
timeout {timeout}

[engines]
abc pdr -l

[script]
read_rtlil ray_intake.il
read_verilog -sv {GATE_CELL.name}
read_verilog -sv psi_clock_gate.sv
read_verilog -formal -sv {flags} {GATE_TOP.name}
prep -top top

[files]
{intake.resolve()}
{GATE_CELL}
{ROOT / "rtl" / "psi_clock_gate.sv"}
{GATE_TOP}
""")
    word, text = solve(folder, name, timeout)
    seconds = time.time() - started
    if expect == "pass":
        good = word == "PASS"
        result = "proved" if good else f"not proved ({word})"
    else:
        match = re.search(rf"failed assertion \S+ at {re.escape(GATE_TOP.name)}:(\d+)", text)
        line = GATE_TOP.read_text().splitlines()[int(match.group(1)) - 1].strip() if match else ""
        good = word == "FAIL" and bool(line)
        result = f"fails as expected on {line}" if good else f"does not fail ({word})"
    return good, f"{name}: {result} ({seconds:.0f} s)"


def run_cover(lanes, out, timeout):
    started = time.time()
    folder = out / "cover_4"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cover_4.sby").write_text(f"""[options]
mode cover
depth {COVER_DEPTH}
timeout {timeout}

[engines]
smtbmc yices

[script]
read_rtlil lane_whole.il
read_verilog -formal top_4_cover.sv
prep -flatten -top top

[files]
{lanes["whole"].resolve()}
{HERE / "top_4_cover.sv"}
""")
    word, text = solve(folder, "cover_4", timeout)
    seconds = time.time() - started
    reached = re.search(r"reached cover statement .* step (\d+)", text)
    if word == "PASS" and reached:
        return True, f"cover_4: reached in step {reached.group(1)} ({seconds:.0f} s)"
    return False, f"cover_4: not reached ({word}, {seconds:.0f} s)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    options = parser.parse_args()

    out = options.build / "checks" / "proofs"
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # lane copies
    variants = ["gold", "whole"] + sorted({check.variant for check in CHECKS})
    with ThreadPoolExecutor(options.jobs) as pool:
        futures = {variant: pool.submit(prepare, variant, out, options.timeout) for variant in variants}
    lanes = {}
    for variant, future in futures.items():
        try:
            lanes[variant] = future.result()
        except (pair.PairError, copies.CopyError, OSError) as error:
            print(f"mutant-proofs FAIL: {variant}: {error}")
            sys.exit(1)
    try:
        intake = prepare_intake(out, options.timeout)
    except (pair.PairError, OSError) as error:
        print(f"mutant-proofs FAIL: ray intake: {error}")
        sys.exit(1)

    # The cover takes longest, so it starts first.
    with ThreadPoolExecutor(options.jobs) as pool:
        futures = {"cover_4": pool.submit(run_cover, lanes, out, options.timeout)}
        for check in CHECKS:
            futures[check.name] = pool.submit(run_check, check, lanes, out, options.timeout)
        for name, defines, expect in GATE_CHECKS:
            futures[name] = pool.submit(run_gate_check, name, defines, expect, intake, out, options.timeout)
    results = []
    for name, future in futures.items():
        try:
            results.append(future.result())
        except OSError as error:
            results.append((False, f"{name}: could not run: {error}"))

    for good, line in results:
        print(line if good else "MISS " + line)
    misses = sum(1 for good, line in results if not good)
    seconds = time.time() - started
    if misses:
        print(f"mutant-proofs FAIL: {misses} of {len(results)} runs not as expected; {seconds:.0f} s")
        sys.exit(1)
    print(f"mutant-proofs PASS: {len(results)} of {len(results)} runs as expected; {seconds:.0f} s")


if __name__ == "__main__":
    main()
