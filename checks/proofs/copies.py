"""Formal copies of the lane RTL, one folder per variant."""

import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CLOCK_GATES = 8

GATE = re.compile(r"psi_clock_gate\s+(\w+)\s*\(\s*\.clk\(clk\),\s*\.enable\((.*?)\),\s*"
                  r"\.test_enable\(scan_en\),\s*\.gated_clk\((\w+)\)\s*\);", re.S)


class CopyError(Exception):
    pass


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise CopyError(f"expected exactly one match, found {text.count(old)}: {old.strip()[:80]}")
    return text.replace(old, new)


# An ICG opens on the enable it latched while the clock was low, which at an
# ideal edge is a clock enable on the ungated register.
def ungate(text):
    count = 0
    for match in list(GATE.finditer(text)):
        enable, gated = match.group(2), match.group(3)
        text = text.replace(match.group(0), f"// {match.group(1)} modelled as an enable")
        text = replace_once(text, f"always_ff @(posedge {gated})",
                            f"always_ff @(posedge clk) if (({enable}) | scan_en)")
        count += 1
    return text, count


# units cut out
FMUL = """  psi_fmul u_fmul (
    .clk(clk),
    .scan_en(scan_en),
    .valid(multiply_valid),
    .a(multiply_a),
    .b(multiply_b),
    .result(multiply_result)
  );
"""

FADD = """  psi_fadd u_fadd (
    .clk(clk),
    .scan_en(scan_en),
    .valid(add_valid),
    .a(add_a),
    .b(add_b),
    .subtract(add_subtract),
    .result(add_result)
  );
"""

CUT_PORTS = """  output logic [3:0]   scan_out,
  output logic         cut_multiply_valid,
  output logic [31:0]  cut_multiply_a,
  output logic [31:0]  cut_multiply_b,
  input  logic [31:0]  cut_multiply_result,
  output logic         cut_add_valid,
  output logic [31:0]  cut_add_a,
  output logic [31:0]  cut_add_b,
  output logic         cut_add_subtract,
  input  logic [31:0]  cut_add_result
);"""


# The operands leave the lane as outputs that the pair compares, and the
# results come back as inputs that both copies share.
def cut_units(text):
    text = replace_once(text, FMUL, """  assign cut_multiply_valid = multiply_valid;
  assign cut_multiply_a = multiply_a;
  assign cut_multiply_b = multiply_b;
  assign multiply_result = cut_multiply_result;
""")
    text = replace_once(text, FADD, """  assign cut_add_valid = add_valid;
  assign cut_add_a = add_a;
  assign cut_add_b = add_b;
  assign cut_add_subtract = add_subtract;
  assign add_result = cut_add_result;
""")
    return replace_once(text, "  output logic [3:0]   scan_out\n);", CUT_PORTS)


# Top mutant 4 is inside the adder, so its proof cuts both units out of two
# equal lane copies and keeps each unit's operands as last issued beside the
# cut. The unit's result in the next cycle is a function of these alone. They
# have no reader, so they are kept by attribute.
SHADOWS = """
  (* keep *) logic [31:0] shadow_multiply_a;
  (* keep *) logic [31:0] shadow_multiply_b;
  (* keep *) logic [31:0] shadow_add_a;
  (* keep *) logic [31:0] shadow_add_b;
  (* keep *) logic shadow_add_subtract;

  always_ff @(posedge clk) if (multiply_valid | scan_en) begin
    shadow_multiply_a <= multiply_a;
    shadow_multiply_b <= multiply_b;
  end

  always_ff @(posedge clk) if (add_valid | scan_en) begin
    shadow_add_a <= add_a;
    shadow_add_b <= add_b;
    shadow_add_subtract <= add_subtract;
  end

endmodule
"""
SHADOWED = ("m4", "m4_design", "m4_l1")


def add_shadows(text):
    if not text.endswith("endmodule\n") or text.count("endmodule") != 1:
        raise CopyError("expected psi_lane.sv to end with its only endmodule")
    return text[:-len("endmodule\n")] + SHADOWS.lstrip("\n")


# start pointer mutants
START_POINTER = """  always_ff @(posedge clk) begin
    if (rst)
      start_pointer <= 2'd0;
    else if (test_start)
      start_pointer <= (start_pointer == 2'd2) ? 2'd0 : start_pointer + 2'd1;
  end
"""


def start_pointer(flip, increment_mask):
    return f"""  logic [1:0] start_pointer_next;
  logic [1:0] start_pointer_increment;

  assign start_pointer_increment = ((start_pointer == 2'd2) ? 2'd0 : start_pointer + 2'd1) & 2'b{increment_mask};

  always_comb begin
    if (rst)
      start_pointer_next = 2'd0;
    else if (test_start)
      start_pointer_next = start_pointer_increment;
    else
      start_pointer_next = start_pointer;
  end

  always_ff @(posedge clk)
    start_pointer <= start_pointer_next ^ 2'b{flip};
"""


def mutate(variant, files):
    if variant in ("gold", "m4", "m4_design"):
        return
    if variant == "m91":
        # top mutant 91, bit 0 inverted after the reset multiplexer
        files["psi_lane_intake.sv"] = replace_once(files["psi_lane_intake.sv"], START_POINTER,
                                                   start_pointer("01", "11"))
    elif variant == "m102":
        # top mutant 102, bit 1 of the increment stuck at 0
        files["psi_lane_intake.sv"] = replace_once(files["psi_lane_intake.sv"], START_POINTER,
                                                   start_pointer("00", "01"))
    elif variant == "m91x102":
        # mutants 91 and 102 together
        files["psi_lane_intake.sv"] = replace_once(files["psi_lane_intake.sv"], START_POINTER,
                                                   start_pointer("01", "01"))
    elif variant == "m14":
        # lane mutant 14, compare_context stuck at 0 for every reader
        text = files["psi_sequencer.sv"]
        text = replace_once(text, "  logic compare_context;\n",
                            "  logic compare_context;\n  logic compare_context_q;\n\n"
                            "  assign compare_context = 1'b0;\n")
        text = replace_once(text, "    compare_context <= compare_context_next;\n",
                            "    compare_context_q <= compare_context_next;\n")
        files["psi_sequencer.sv"] = text
    elif variant in ("l1", "m4_l1"):
        # lane mutant 1, half_running[1] inverted in compare_valid_next
        files["psi_sequencer.sv"] = replace_once(
            files["psi_sequencer.sv"],
            "assign compare_valid_next = compare_row.valid & half_running[compare_row.half];",
            "assign compare_valid_next = compare_row.valid & "
            "(compare_row.half ? ~half_running[1] : half_running[0]);")
    else:
        raise CopyError(f"unknown variant {variant}")


def source_files():
    design = json.loads((ROOT / "designs" / "psi_lane.json").read_text())
    return [ROOT / name for name in design["files"] if Path(name).name != "psi_clock_gate.sv"]


def write_copy(variant, out, cut=True):
    """Write one copy under out and return its file list in read order."""
    paths = source_files()
    files = {path.name: path.read_text() for path in paths}
    gates = 0
    for name in files:
        files[name], count = ungate(files[name])
        gates += count
    if gates != CLOCK_GATES:
        raise CopyError(f"found {gates} clock gates in the lane, expected {CLOCK_GATES}")
    mutate(variant, files)
    if cut:
        files["psi_lane.sv"] = cut_units(files["psi_lane.sv"])
    if variant in SHADOWED:
        files["psi_lane.sv"] = add_shadows(files["psi_lane.sv"])
    out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (out / name).write_text(text)
    return [out / path.name for path in paths]
