#!/usr/bin/env python3
"""Equivalence proofs of the surviving mutants, with their runs on bad inputs."""

import argparse
import json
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
import top_4_invariant  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent

TOP_91 = {"exclude": r"^u_intake\.start_pointer$", "invariant": HERE / "top_91_invariant.sv"}
LANE_14 = {"exclude": r"^u_sequencer\.(compare_context|minimum_flag|radius_flag|tex_u_held|tex_v_held)",
           "invariant": HERE / "lane_14_invariant.sv"}
LANE_14_FIRST = dict(LANE_14, first_state=HERE / "lane_14_first_state.sv")

# From any reset state the first cycle can leave the t_max entries and the
# queue's stored hits different, and nothing else.
LANE_14_ANY = dict(LANE_14, unchecked=r"^u_regfile\.g_entry\[(7|15)\]\.word$|^u_hit_queue\.entry$")

# Top mutant 4 on two equal cut copies, whose unit results the unit model
# relates to the operands each copy last issued. The invariant is written from
# the schedule table at run time, and its equal form keeps every value of a
# running test equal in both copies.
GENERATED = "generated"
EQUAL = "equal"
TOP_4 = {"exclude": r"^u_regfile\.g_entry\[(1[6-9]|2[0-3])\]\.word$|^shadow_|"
                    r"^u_sequencer\.(minimum_flag|radius_flag|tex_u_held|tex_v_held)",
         "invariant": GENERATED, "unit_model": HERE / "top_4_units.sv"}


@dataclass
class Check:
    name: str
    variant: str
    check: str
    expect: str
    options: dict = field(default_factory=dict)
    gold: str = "gold"


# A proof must pass. Every other run must find a counterexample. The vacuity
# runs show that the assumptions can be met, and the caught mutants (top 102,
# lane 1) and the first state without its assumption show that the checks can fail.
# Top mutant 4's step must also fail without the sign of a square, and with the
# equal invariant, which shows that the mutant's sum does reach a test.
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
    Check("m4_init", "m4", "init", "pass", TOP_4, "m4_design"),
    Check("m4_step", "m4", "step", "pass", TOP_4, "m4_design"),
    Check("m4_init_vacuity", "m4", "init", "fail", dict(TOP_4, vacuity=True), "m4_design"),
    Check("m4_step_vacuity", "m4", "step", "fail", dict(TOP_4, vacuity=True), "m4_design"),
    Check("m4_step_no_square", "m4", "step", "fail", dict(TOP_4, unit_model_without="multiplier sign of a square"),
          "m4_design"),
    Check("m4_step_l1", "m4_l1", "step", "fail", TOP_4, "m4_design"),
    Check("m4_step_equal", "m4", "step", "fail", dict(TOP_4, invariant=EQUAL), "m4_design"),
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

# Top mutant 4's unit lemmas on the adder, the mutant's adder, the multiplier and
# the compare unit, with the stage registers made transparent. The last four are
# false statements that must fail: the mutant seen to differ from the design, a
# finite sum that overflows, a product with a negative sign and -inf <= 1.
LEMMA_CHECKS = [
    ("m4_add_same", "ADD_SAME", "pass"),
    ("m4_add_acts", "ADD_ACTS", "pass"),
    ("m4_add_nonfinite", "ADD_NONFINITE", "pass"),
    ("m4_add_sign", "ADD_SIGN", "pass"),
    ("m4_mul_nonfinite", "MUL_NONFINITE", "pass"),
    ("m4_mul_square", "MUL_SQUARE", "pass"),
    ("m4_seed_nonfinite", "SEED_NONFINITE", "pass"),
    ("m4_radius_nonfinite", "RADIUS_NONFINITE", "pass"),
    ("m4_add_same_always", "ADD_SAME_ALWAYS", "fail"),
    ("m4_add_finite", "ADD_FINITE", "fail"),
    ("m4_mul_any_sign", "MUL_ANY_SIGN", "fail"),
    ("m4_radius_negative", "RADIUS_NEGATIVE", "fail"),
]
LEMMA_TOP = HERE / "top_4_lemmas.sv"

# The unit model of the lane proof takes each unit's result as the transparent
# copy's on the operands it last took. On each registered unit, with its stage
# register cut into inputs and outputs, we check that the register holds while
# valid is low, that the result reads only the register, and that the register
# loaded with valid high gives the transparent copy's result. The last run
# lets valid rise in the first check and must fail.
STAGE_CHECKS = [
    ("m4_stage_adder", "psi_fadd", "pass"),
    ("m4_stage_mutant", "psi_fadd_mutant", "pass"),
    ("m4_stage_multiplier", "psi_fmul", "pass"),
    ("m4_stage_valid_free", "psi_fadd", "fail"),
]
MUTANT_4 = ("(a_infinite && b_infinite && a[31] != b_sign)", "(a_infinite && b_infinite && 1'b0 != b_sign)")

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


# The stage register becomes a combinational copy of its inputs, so a check at
# one step covers every operand.
def transparent(text):
    gate = re.compile(r"  logic stage_clk;\n\n  psi_clock_gate u_stage_gate \(.*?\);\n", re.S)
    if len(gate.findall(text)) != 1:
        raise pair.PairError("expected one stage clock gate")
    text = gate.sub("", text)
    start = text.find("  always_ff @(posedge stage_clk) begin\n")
    if start < 0 or text.count("always_ff") != 1:
        raise pair.PairError("expected one stage register block")
    end = text.index("  end\n", start)
    block = text[start:end].replace("always_ff @(posedge stage_clk)", "always_comb").replace(" <= ", " = ")
    return text[:start] + block + text[end:]


def prepare_units(out):
    """Transparent copies of the adder, top mutant 4's adder and the multiplier."""
    folder = out / "units"
    folder.mkdir(parents=True, exist_ok=True)
    adder = transparent((ROOT / "rtl" / "psi_fadd.sv").read_text())
    mutant = copies.replace_once(adder, *MUTANT_4)
    mutant = copies.replace_once(mutant, "module psi_fadd (", "module psi_fadd_mutant (")
    files = {
        "psi_fadd.sv": adder,
        "psi_fadd_mutant.sv": mutant,
        "psi_fmul.sv": transparent((ROOT / "rtl" / "psi_fmul.sv").read_text()),
    }

    # registered copies, with the stage clock gate as an enable
    staged_adder = (ROOT / "rtl" / "psi_fadd.sv").read_text()
    staged_mutant = copies.replace_once(staged_adder, *MUTANT_4)
    staged = {
        "psi_fadd_staged.sv": (staged_adder, "psi_fadd"),
        "psi_fadd_mutant_staged.sv": (staged_mutant, "psi_fadd"),
        "psi_fmul_staged.sv": ((ROOT / "rtl" / "psi_fmul.sv").read_text(), "psi_fmul"),
    }
    for name, (text, module) in staged.items():
        text, count = copies.ungate(text)
        if count != 1:
            raise pair.PairError(f"expected one stage clock gate in {module}")
        files[name] = copies.replace_once(text, f"module {module} (", f"module {name[:-3]} (")
    for name, text in files.items():
        (folder / name).write_text(text)
    return [ROOT / "rtl" / "psi_seed_pkg.sv"] + [folder / name for name in files] + [ROOT / "rtl" / "psi_fcmp.sv"]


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


def without_block(text, label):
    """The unit model less the block under one label."""
    blocks = text.split("\n\n")
    kept = [block for block in blocks if not block.startswith(f"// {label}\n")]
    if len(kept) != len(blocks) - 1:
        raise pair.PairError(f"no single block labelled {label}")
    return "\n\n".join(kept)


def run_check(check, lanes, out, timeout):
    started = time.time()
    folder = out / check.name
    options = dict(check.options)
    folder.mkdir(parents=True, exist_ok=True)
    if options.get("invariant") == GENERATED:
        options["invariant"] = out / "top_4_invariant.sv"
    elif options.get("invariant") == EQUAL:
        options["invariant"] = out / "top_4_invariant_equal.sv"
    label = options.pop("unit_model_without", None)
    try:
        if label:
            model = folder / "units.sv"
            model.write_text(without_block(options["unit_model"].read_text(), label))
            options["unit_model"] = model
        figures = pair.write_check(check.name, lanes[check.gold], lanes[check.variant], check.check, folder,
                                   timeout=timeout, **options)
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


# The lemmas have no state, so a check at depth 1 covers every input; the
# script stops if any register or latch is left.
def run_lemma(name, define, expect, units, out, timeout):
    started = time.time()
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    sources = " ".join(path.name for path in units + [LEMMA_TOP])
    listed = "\n".join(str(path.resolve()) for path in units + [LEMMA_TOP])
    (folder / f"{name}.sby").write_text(f"""[options]
mode bmc
depth 1
timeout {timeout}

[engines]
smtbmc yices

[script]
read_slang --top top -j 1 --single-unit --ignore-timing -D{define} {sources}
prep -flatten -top top
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$dlatch t:$adlatch

[files]
{listed}
""")
    word, text = solve(folder, name, timeout)
    seconds = time.time() - started
    if expect == "pass":
        good = word == "PASS"
        result = "proved" if good else f"not proved ({word})"
    else:
        match = re.search(rf"failed assertion \S+ at {re.escape(LEMMA_TOP.name)}:(\d+)", text)
        line = LEMMA_TOP.read_text().splitlines()[int(match.group(1)) - 1].strip() if match else ""
        good = word == "FAIL" and bool(line)
        result = f"fails as expected on {line}" if good else f"does not fail ({word})"
    return good, f"{name}: {result} ({seconds:.0f} s)"


def cut_stage(unit, units, folder, timeout):
    """The registered unit with its stage register cut, as RTLIL, and its ports."""
    staged = next(path for path in units if path.name == f"{unit}_staged.sv")
    netlist = folder / "staged.json"
    script = folder / "staged.ys"
    script.write_text(f"""read_slang --top {unit}_staged -j 1 --single-unit --ignore-timing {staged}
hierarchy -top {unit}_staged
proc
flatten
opt_clean
dffunmap
expose -evert-dff {unit}_staged
rename {unit}_staged staged
write_rtlil {folder / "staged.il"}
write_json {netlist}
""")
    status = call(["yosys", "-q", "-s", str(script)], folder / "staged.log", timeout)
    if status != 0:
        raise pair.PairError(f"yosys could not cut {unit} (see {folder / 'staged.log'})")
    return pair.ports(json.loads(netlist.read_text())["modules"]["staged"])


def stage_top(unit, ports, bad):
    """Three copies of the cut unit against the transparent copy."""
    registers = sorted(port[:-2] for port in ports if port.endswith(".q"))
    subtract = "subtract" in ports
    lines = ["`default_nettype none", "module top (",
             "  input wire [31:0] a,", "  input wire [31:0] b,", "  input wire subtract,",
             "  input wire [31:0] other_a,", "  input wire [31:0] other_b,", "  input wire other_subtract,",
             "  input wire valid,", "  input wire other_valid,"]
    lines.append(",\n".join(f"  input wire [{ports[register + '.q'][1] - 1}:0] q_{pair.ident(register)}"
                             for register in registers))
    lines.append(");")

    def instance(name, operands, valid, source):
        connections = [".clk(1'b0)", ".scan_en(1'b0)", f".valid({valid})", f".a({operands}a)", f".b({operands}b)"]
        if subtract:
            connections.append(f".subtract({operands}subtract)")
        connections.append(f".result({name}_result)")
        for register in registers:
            width = ports[register + ".q"][1]
            lines.append(f"  wire [{width - 1}:0] {name}_{pair.ident(register)};")
            connections.append(f".{pair.escaped(register + '.q')}({source(register)})")
            connections.append(f".{pair.escaped(register + '.d')}({name}_{pair.ident(register)})")
        lines.append(f"  wire [31:0] {name}_result;")
        lines.append(f"  staged {name} (" + ", ".join(connections) + ");")

    # hold, one copy on any register contents
    instance("held", "", "valid" if bad else "1'b0", lambda register: f"q_{pair.ident(register)}")
    # result from the register alone, two copies on the same contents and other operands
    instance("other", "other_", "other_valid", lambda register: f"q_{pair.ident(register)}")
    # a load, then the loaded register's result
    instance("load", "", "1'b1", lambda register: f"q_{pair.ident(register)}")
    instance("loaded", "other_", "other_valid", lambda register: f"load_{pair.ident(register)}")
    operands = ".a(a), .b(b)" + (", .subtract(subtract)" if subtract else "")
    lines.append("  wire [31:0] expected;")
    lines.append(f"  {unit} u_transparent (.clk(1'b0), .scan_en(1'b0), .valid(1'b1), {operands}, .result(expected));")

    lines.append("  always @* begin")
    for register in registers:
        lines.append(f"    assert (held_{pair.ident(register)} == q_{pair.ident(register)});")
    lines.append("    assert (other_result == held_result);")
    lines.append("    assert (loaded_result == expected);")
    lines += ["  end", "endmodule"]
    return "\n".join(lines) + "\n"


def run_stage(name, unit, expect, units, out, timeout):
    started = time.time()
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    try:
        ports = cut_stage(unit, units, folder, timeout)
        (folder / "top.v").write_text(stage_top(unit, ports, expect == "fail"))
    except (pair.PairError, OSError, KeyError, StopIteration) as error:
        return False, f"{name}: could not be built: {error}"
    transparent = next(path for path in units if path.name == f"{unit}.sv")
    (folder / f"{name}.sby").write_text(f"""[options]
mode bmc
depth 1
timeout {timeout}

[engines]
smtbmc yices

[script]
read_rtlil staged.il
read_slang --top {unit} -j 1 --single-unit --ignore-timing {transparent.name}
read_verilog -formal top.v
prep -flatten -top top
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$dlatch t:$adlatch

[files]
{(folder / "staged.il").resolve()}
{transparent.resolve()}
{(folder / "top.v").resolve()}
""")
    word, text = solve(folder, name, timeout)
    seconds = time.time() - started
    if expect == "pass":
        good = word == "PASS"
        result = "proved" if good else f"not proved ({word})"
    else:
        assertion = failed_assertion(folder, text)
        good = word == "FAIL" and assertion.startswith("assert (held_")
        result = f"fails as expected on {assertion}" if good else f"does not fail ({word}, {assertion})"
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
    try:
        schedule = top_4_invariant.Schedule()
        (out / "top_4_invariant.sv").write_text(top_4_invariant.invariant(schedule))
        (out / "top_4_invariant_equal.sv").write_text(top_4_invariant.invariant(schedule, doomed=False))
    except (ValueError, OSError) as error:
        print(f"mutant-proofs FAIL: top mutant 4's invariant: {error}")
        sys.exit(1)
    variants = ["gold", "whole"] + sorted({check.variant for check in CHECKS} | {check.gold for check in CHECKS} - {"gold"})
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
        units = prepare_units(out)
    except (pair.PairError, copies.CopyError, OSError) as error:
        print(f"mutant-proofs FAIL: ray intake or units: {error}")
        sys.exit(1)

    # The cover takes longest, so it starts first.
    with ThreadPoolExecutor(options.jobs) as pool:
        futures = {"cover_4": pool.submit(run_cover, lanes, out, options.timeout)}
        for check in CHECKS:
            futures[check.name] = pool.submit(run_check, check, lanes, out, options.timeout)
        for name, defines, expect in GATE_CHECKS:
            futures[name] = pool.submit(run_gate_check, name, defines, expect, intake, out, options.timeout)
        for name, define, expect in LEMMA_CHECKS:
            futures[name] = pool.submit(run_lemma, name, define, expect, units, out, options.timeout)
        for name, unit, expect in STAGE_CHECKS:
            futures[name] = pool.submit(run_stage, name, unit, expect, units, out, options.timeout)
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
