#!/usr/bin/env python3
"""Simulation models and a cell table of the ASAP7 kit, built from its Liberty at run time."""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LOGIC_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
LOGIC_DATES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
SEQUENTIAL_DATE = "220123"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]


def kit_liberty(kit, corner, flavours):
    folder = kit / "lib" / "NLDM"
    files = []
    for flavour in flavours:
        for group in LOGIC_GROUPS:
            files.append(folder / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{LOGIC_DATES[group]}.lib.gz")
        files.append(folder / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_{SEQUENTIAL_DATE}.lib")
    return files


def unpack(files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    plain = []
    for path in files:
        if not path.exists():
            sys.exit(f"kit_cells: missing Liberty {path}")
        if path.suffix == ".gz":
            target = folder / path.stem
            if not target.exists() or target.stat().st_mtime < path.stat().st_mtime:
                with gzip.open(path, "rb") as source, open(target, "wb") as sink:
                    shutil.copyfileobj(source, sink)
            plain.append(target)
        else:
            plain.append(path)
    return plain


# Liberty reading
# Only the cell, pin, ff and latch groups and a few of their attributes are read.
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


def read_liberty(path, cells):
    depth = 0
    cell = None
    group = None
    with open(path) as lines:
        for line in lines:
            opened = GROUP.match(line)
            if opened:
                kind, name = opened.groups()
                if depth == 1 and kind == "cell":
                    cell = {"pins": {}, "ff": None, "latch": None, "clock_gate": False}
                    cells[name] = cell
                    group = None
                elif depth == 2 and cell is not None:
                    if kind == "pin":
                        group = {"direction": None}
                        cell["pins"][name] = group
                    elif kind in ("ff", "latch"):
                        variables = [part.strip() for part in name.split(",")]
                        group = {"variables": variables}
                        cell[kind] = group
                    else:
                        group = None
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.groups()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["clock_gate"] = value.strip()
                    elif depth == 3 and group is not None:
                        group[key] = value.strip()
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                group = None
    return cells


# Liberty boolean expressions: ! and ' negate, * & and a space are AND, + | OR, ^ XOR.
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    return disjunction()


def chain_role(name, cell):
    """How a scan chain may pass through a cell: (kind, input pin, output pin, inverts)."""
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    roles = []
    if cell["ff"] and "SI" in inputs and "SE" in inputs:
        state, state_inverse = (cell["ff"]["variables"] + [None])[:2]
        for output in outputs:
            function = cell["pins"][output].get("function")
            if not function:
                continue
            seen = []
            for shifted in (False, True):
                values = {pin: False for pin in inputs}
                values.update(SE=True, SI=shifted)
                next_state = evaluate(cell["ff"]["next_state"], values)
                state_values = {state: next_state}
                if state_inverse:
                    state_values[state_inverse] = not next_state
                seen.append(evaluate(function, state_values))
            if seen[0] != seen[1]:
                roles.append(("scan_flop", "SI", output, seen[1] is False))
    elif cell["latch"] and "D" in inputs:
        state, state_inverse = (cell["latch"]["variables"] + [None])[:2]
        for output in outputs:
            function = cell["pins"][output].get("function")
            if not function:
                continue
            seen = []
            for data in (False, True):
                values = {state: data}
                if state_inverse:
                    values[state_inverse] = not data
                seen.append(evaluate(function, values))
            if seen[0] != seen[1]:
                roles.append(("latch", "D", output, seen[1] is False))
    elif not cell["ff"] and not cell["latch"] and len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]].get("function")
        if function:
            seen = [evaluate(function, {inputs[0]: value}) for value in (False, True)]
            if seen[0] != seen[1]:
                kind = "inverter" if seen[1] is False else "buffer"
                roles.append((kind, inputs[0], outputs[0], seen[1] is False))
    return roles


def physical_macros(lef_paths, known):
    """Macros with no signal pin, such as taps and fillers, which Liberty leaves out."""
    macros = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = []
            elif words[0] == "PIN" and name:
                macros[name].append(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sorted(name for name, pins in macros.items()
                  if name not in known and set(pins) <= {"VDD", "VSS"})


# The kit's gates latch the enable while CLK is low and pass CLK and the
# latch, with the test pin ORed into the enable.
CLOCK_GATE_MODEL = """module {name} ({clock}, {enable}, {test}, {output});
  input {clock};
  input {enable};
  input {test};
  output {output};
  reg enable_latch;
  always @* if (!{clock}) enable_latch = {enable} | {test};
  assign {output} = {clock} & enable_latch;
endmodule
"""


def clock_gate_model(name, cell):
    roles = {}
    for pin, data in cell["pins"].items():
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if data.get(role) == "true":
                roles[role] = pin
    if len(roles) != 4 or cell["clock_gate"] != "latch_posedge_precontrol":
        return None
    return CLOCK_GATE_MODEL.format(name=name, clock=roles["clock_gate_clock_pin"],
                                   enable=roles["clock_gate_enable_pin"],
                                   test=roles["clock_gate_test_pin"],
                                   output=roles["clock_gate_out_pin"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--flavours", nargs="+", default=["LVT", "SLVT"])
    options = parser.parse_args()

    out = options.out
    out.mkdir(parents=True, exist_ok=True)
    liberty = unpack(kit_liberty(options.kit, options.corner, options.flavours), out / "lib")

    # logic and flip-flops from Liberty
    script = "read_liberty -ignore_miss_func " + " ".join(str(path) for path in liberty)
    script += f"; write_verilog -noattr {out / 'kit_cells.v'}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        sys.exit("kit_cells: yosys failed\n" + result.stdout + result.stderr)

    cells = {}
    for path in liberty:
        read_liberty(path, cells)

    # clock gates
    models = []
    for name, cell in sorted(cells.items()):
        if cell["clock_gate"]:
            model = clock_gate_model(name, cell)
            if model is None:
                sys.exit(f"kit_cells: clock gate {name} has pins or a type this model does not cover")
            models.append(model)
    (out / "clock_gates.v").write_text("".join(models))

    # taps, fillers and decaps
    lefs = [options.kit / "lef" / lef for lef in CELL_LEFS]
    physical = physical_macros(lefs, cells)
    (out / "physical_cells.v").write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))

    table = {}
    for name, cell in cells.items():
        table[name] = {
            "inputs": sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "input"),
            "outputs": sorted(pin for pin, data in cell["pins"].items() if data.get("direction") == "output"),
            "sequential": bool(cell["ff"] or cell["latch"] or cell["clock_gate"]),
            "clock_gate": bool(cell["clock_gate"]),
            "roles": chain_role(name, cell),
        }
    for name in physical:
        table[name] = {"inputs": [], "outputs": [], "sequential": False, "clock_gate": False, "roles": []}
    (out / "cells.json").write_text(json.dumps(table, indent=1, sort_keys=True))

    scan = sum(1 for cell in table.values() if any(role[0] == "scan_flop" for role in cell["roles"]))
    print(f"kit_cells: {len(table)} cells, {len(models)} clock gates, {len(physical)} physical, "
          f"{scan} scan flip-flops, in {out}")


if __name__ == "__main__":
    main()
