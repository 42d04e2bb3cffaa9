"""One-step check of two lane copies whose registers are cut into inputs (q) and outputs (d)."""

import json
import re
import subprocess
from pathlib import Path

LANE_OUTPUTS = {"credit", "test_done", "rec_request", "rec_valid", "rec_data", "scan_out"}


class PairError(Exception):
    pass


def ident(name):
    return re.sub(r"\W", "_", name)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# G(x) and M(x) name register x of the gold and the mutant copy, S(x) one that
# both share. On the d side a shared register is read from the gold copy.
def expand(text, side):
    def register(match):
        kind, port = match.group(1), f"{match.group(2)}.{side}"
        if kind == "S":
            return f"s_{ident(port)}" if side == "q" else f"g_{ident(port)}"
        return f"{kind.lower()}_{ident(port)}"
    text = re.sub(r"//[^\n]*\n", "", text).strip()
    return re.sub(r"\b([GMS])\(([^)]*)\)", register, text)


def evert(gold_il, gate_il, folder, log):
    """Both copies in one RTLIL file with every flip-flop turned into ports."""
    pair = folder / "pair.il"
    netlist = folder / "pair.json"
    script = f"""
read_rtlil {gold_il}
read_rtlil {gate_il}
opt_clean -purge
expose -evert-dff {gold_il.stem} {gate_il.stem}
write_rtlil {pair}
write_json {netlist}
"""
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode:
        raise PairError(f"yosys could not cut the pair (see {log})")
    return pair, json.loads(netlist.read_text())["modules"]


UNIT_RESULTS = ("cut_multiply_result", "cut_add_result")


def write_check(name, gold_il, gate_il, check, folder, exclude="", unchecked="", invariant=None,
                first_state=None, vacuity=False, timeout=600, unit_model=None):
    """Write the pair, its checking top and name.sby into folder, and return the pair's figures."""
    folder.mkdir(parents=True, exist_ok=True)
    pair, modules = evert(gold_il, gate_il, folder, folder / "pair.log")
    gold, gate = gold_il.stem, gate_il.stem
    gold_ports, gate_ports = ports(modules[gold]), ports(modules[gate])

    # registers
    registers = sorted({port[:-2] for port in list(gold_ports) + list(gate_ports) if port.endswith(".q")})
    pattern = re.compile(exclude) if exclude else None
    apart = [register for register in registers if pattern and pattern.search(register)]
    for register in registers:
        if register not in apart and gold_ports.get(register + ".q") != gate_ports.get(register + ".q"):
            raise PairError(f"register {register} differs between the copies")

    # ports of the checking top
    # With a unit model each copy has its own unit results, which the model
    # relates to the operands both copies last issued.
    own_results = UNIT_RESULTS if unit_model else ()
    shared = {}
    for port, (direction, width) in sorted(gold_ports.items()):
        if port in own_results:
            continue
        if direction == "input" and port != "clk" and not (port.endswith(".q") and port[:-2] in apart):
            if gate_ports.get(port) != (direction, width):
                raise PairError(f"input {port} differs between the copies")
            shared[port] = width
    declarations = [f"  input wire [{width - 1}:0] s_{ident(port)}" for port, width in shared.items()]
    for copy, table in (("g", gold_ports), ("m", gate_ports)):
        for port, (direction, width) in sorted(table.items()):
            if (port.endswith(".q") and port[:-2] in apart) or port in own_results:
                declarations.append(f"  input wire [{width - 1}:0] {copy}_{ident(port)}")
    lines = ["`default_nettype none", "module top (", "  input wire clk,", ",\n".join(declarations), ");"]

    # both copies
    for copy, module, table in (("g", gold, gold_ports), ("m", gate, gate_ports)):
        connections = [".clk(clk)"]
        for port, (direction, width) in sorted(table.items()):
            if direction == "input" and port != "clk":
                source = f"s_{ident(port)}" if port in shared else f"{copy}_{ident(port)}"
                connections.append(f".{escaped(port)}({source})")
            elif direction == "output":
                lines.append(f"  wire [{width - 1}:0] {copy}_{ident(port)};")
                connections.append(f".{escaped(port)}({copy}_{ident(port)})")
        lines.append(f"  {module} {copy}_lane (\n    " + ",\n    ".join(connections) + "\n  );")

    # Next states, lane outputs and unit operands must agree. The other
    # outputs are internal wires that the cut exposed.
    left_out = re.compile(unchecked) if unchecked else None
    asserts = []
    for port, (direction, width) in sorted(gold_ports.items()):
        if direction != "output" or port.endswith(".c"):
            continue
        if port.endswith(".d"):
            if port[:-2] in apart or (left_out and left_out.search(port[:-2])):
                continue
        elif port not in LANE_OUTPUTS and (unit_model or not port.startswith("cut_")):
            continue
        asserts.append(f"    assert (g_{ident(port)} == m_{ident(port)});")

    assumes = ["    assume (!s_scan_en);"]
    if unit_model:
        assumes.append(f"    assume ({expand(unit_model.read_text(), 'q')});")
    if check == "init":
        assumes.append(f"    assume (s_{ident('rst_n_q.q')} == 1'b0);")
        for register in apart:
            if register + ".q" in gold_ports and register + ".q" in gate_ports:
                assumes.append(f"    assume (g_{ident(register + '.q')} == m_{ident(register + '.q')});")
        if first_state:
            assumes.append(f"    assume ({expand(first_state.read_text(), 'q')});")
    if invariant:
        text = invariant.read_text()
        if check == "step":
            assumes.append(f"    assume ({expand(text, 'q')});")
        asserts.append(f"    assert ({expand(text, 'd')});")

    # Only a false assertion, which must fail, to show the assumptions can be met.
    if vacuity:
        asserts = ["    assert (1'b0);"]

    lines += ["  always @* begin"] + assumes + asserts + ["  end", "endmodule"]
    top = folder / "top.v"
    top.write_text("\n".join(lines) + "\n")

    (folder / f"{name}.sby").write_text(f"""[options]
mode bmc
depth 1
timeout {timeout}

[engines]
smtbmc yices

[script]
read_rtlil pair.il
read_verilog -formal top.v
prep -flatten -top top

[files]
{pair.resolve()}
{top.resolve()}
""")
    return f"{len(registers)} registers, {len(apart)} apart, {len(asserts)} assertions"
