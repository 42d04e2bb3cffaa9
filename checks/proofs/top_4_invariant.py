"""Invariant of the top mutant 4 proof, written from the schedule table."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
from model import scheduler  # noqa: E402

PERIOD = scheduler.PERIOD
BASE = scheduler.TEMPORARY_BASE
CONSTANT_WORDS = {len(scheduler.PARTICLE_WORDS) + index: value
                  for index, value in enumerate(scheduler.CONSTANTS.values())}

# held compare results of a context, by the compare that writes them
FLAGS = {"minimum": "minimum_flag", "tex_u": "tex_u_held", "tex_v": "tex_v_held", "radius": "radius_flag"}
RUNNING = ("S(u_sequencer.young_valid)", "S(u_sequencer.old_valid)")


class Schedule:
    def __init__(self):
        self.ops, self.plan = scheduler.schedule()
        errors = scheduler.check(self.ops, self.plan)
        if errors:
            raise ValueError("the schedule does not check: " + errors[0])
        committed = (ROOT / "rtl" / "psi_schedule_pkg.sv").read_text()
        if scheduler.emit_package(self.ops, self.plan) != committed:
            raise ValueError("the committed schedule package is not the scheduler's")
        self.table, errors = scheduler.build_table(self.ops, self.plan)
        if errors:
            raise ValueError("the schedule table does not build: " + errors[0])
        self.offset = self.plan.offset
        self.by_name = {op.name: op for op in self.ops}
        self.last = max(self.offset.values())

        # value name -> (entry, first offset it can be read, last read)
        readers = {}
        for op in self.ops:
            for _, source in op.sources():
                if source and source[0] == "temp":
                    readers.setdefault(source[1], []).append(op.name)
        self.readers = readers
        self.values = {}
        for op in self.ops:
            if op.writes_file():
                written = self.offset[op.name] + scheduler.WRITE_DELAY[op.unit]
                last_read = max(self.offset[reader] for reader in readers[op.name])
                self.values[op.name] = (BASE + self.plan.temporary[op.name], written + 1, last_read)

        # the cone of q, whose results all reach the radius comparison
        cone = set()
        pending = ["q"]
        while pending:
            name = pending.pop()
            if name in cone:
                continue
            cone.add(name)
            pending += [source[1] for _, source in self.by_name[name].sources() if source and source[0] == "temp"]
        self.cone = cone

    def live(self, offset):
        return {name: value for name, value in self.values.items() if value[1] <= offset <= value[2]}

    def in_flight(self, unit, offset):
        for op in self.ops:
            if op.unit == unit and self.offset[op.name] == offset - 1:
                return op
        return None

    def frontier(self, offset):
        """Live cone values with a reader in the cone (or the radius compare) still to issue."""
        consumers = self.cone | {"radius"}
        names = []
        for name in self.live(offset):
            if name in self.cone and any(self.offset[reader] >= offset for reader in self.readers[name]
                                         if reader in consumers):
                names.append(name)
        return names


def nonfinite(word):
    return f"({word}[30:23] == 8'hFF)"


def entry(copy, number):
    return f"{copy}(u_regfile.g_entry[{number}].word)"


def flag(copy, name, half):
    register = FLAGS[name]
    return (f"((S(u_sequencer.phase) ^ 1'b{half}) ? {copy}(u_sequencer.{register}[1]) : "
            f"{copy}(u_sequencer.{register}[0]))")


SHADOW = {"add": ("shadow_add_a", "shadow_add_b", "shadow_add_subtract"),
          "mul": ("shadow_multiply_a", "shadow_multiply_b")}


def test_terms(schedule, offset, half, doomed=True):
    """Relation, doom and sign facts of the running test at an offset."""
    locations = [entry("{c}", value[0]) for value in schedule.live(offset).values()]
    for unit in ("add", "mul"):
        if schedule.in_flight(unit, offset):
            locations += [f"{{c}}({name})" for name in SHADOW[unit]]
    for name, register in FLAGS.items():
        if offset > schedule.offset[name]:
            locations.append(flag("{c}", name, half))
    equal = " && ".join(f"{text.format(c='G')} == {text.format(c='M')}" for text in locations) or "1'b1"

    def doom(copy):
        terms = [nonfinite(entry(copy, schedule.values[name][0])) for name in schedule.frontier(offset)]
        for unit in ("add", "mul"):
            op = schedule.in_flight(unit, offset)
            if op and op.name in schedule.cone:
                terms += [nonfinite(f"{copy}({SHADOW[unit][0]})"), nonfinite(f"{copy}({SHADOW[unit][1]})")]
        if offset > schedule.offset["radius"]:
            terms.append(f"!{flag(copy, 'radius', half)}")
        return "(" + " || ".join(terms) + ")" if terms else "1'b0"

    facts = []
    for copy in ("G", "M"):
        for name in ("uu", "vv"):
            if name in schedule.live(offset):
                facts.append(f"!{entry(copy, schedule.values[name][0])}[31]")
        multiply = schedule.in_flight("mul", offset)
        if multiply and multiply.name in ("uu", "vv"):
            facts.append(f"{copy}(shadow_multiply_a) == {copy}(shadow_multiply_b)")
        add = schedule.in_flight("add", offset)
        if add and add.name == "q":
            facts.append(f"!{copy}(shadow_add_a)[31] && !{copy}(shadow_add_b)[31] && !{copy}(shadow_add_subtract)")
        if add and add.a[0] == "const":
            facts.append(f"{copy}(shadow_add_a) == 32'h{scheduler.CONSTANTS[add.a[1]]:08X}")
        if "q" in schedule.live(offset):
            facts.append(f"!{entry(copy, schedule.values['q'][0])}[31]")
    return equal, f"{doom('G')} && {doom('M')}" if doomed else "1'b0", facts


def onehot(number, width=24):
    return f"{width}'h{1 << number:0{(width + 3) // 4}X}" if number is not None else f"{width}'h0"


# The four selects are packed with port 0 in the top bits.
def select(port, high, low):
    base = 24 * (3 - port)
    return f"S(read_select)[{base + high}:{base + low}]"


def control_terms(schedule, position):
    """Registered selects of the issue cycle at a wheel position."""
    table = schedule.table
    terms = []

    def running(half):
        return RUNNING[half]

    # read ports
    for port in range(4):
        row = table["read"][position][port]
        temporaries = select(port, 23, 16)
        rays = select(port, 15, 0)
        if row is None:
            terms += [f"{temporaries} == 8'h0", f"{rays} == 16'h0"]
            continue
        half, number = row
        if number >= BASE:
            terms += [f"{temporaries} == ({running(half)} ? {onehot(number - BASE, 8)} : 8'h0)", f"{rays} == 16'h0"]
        else:
            terms += [f"{temporaries} == 8'h0",
                      f"({running(half)} ? ({rays} == {onehot(number, 16)} || {rays} == {onehot(number + 8, 16)}) "
                      f": {rays} == 16'h0)"]

    # unit issue and writes of the op issued one cycle earlier
    previous = (position - 1) % PERIOD
    for unit, valid, result, write in (("mul", "cut_multiply_valid", "u_sequencer.multiply_result", "multiply_write"),
                                       ("add", "cut_add_valid", "u_sequencer.add_result", "add_write")):
        row = table[unit][position]
        if row is None:
            terms += [f"!S({valid})", f"S({result}) == 24'h0"]
        else:
            issued = running(row["half"])
            terms += [f"S({valid}) == {issued}", f"S({result}) == ({issued} ? {onehot(row['result'])} : 24'h0)"]
            file_operand = "b" if unit == "mul" else "a"
            selector = "multiply_b_file" if unit == "mul" else "add_a_file"
            from_file = row[file_operand] is not None and row[file_operand][0] == "port"
            terms.append(f"(!{issued} || S({selector}) == 1'b{int(from_file)})")
            if unit == "add":
                terms.append(f"(!{issued} || S(cut_add_subtract) == 1'b{int(row['subtract'])})")
                if row["a"][0] == "word" and row["a"][1] in CONSTANT_WORDS:
                    terms.append(f"(!{issued} || S(u_operands.add_word) == 32'h{CONSTANT_WORDS[row['a'][1]]:08X})")
        earlier = table[unit][previous]
        if earlier is None:
            terms.append(f"S({write}) == 24'h0")
        else:
            if position == 0:
                if earlier["half"] != 0:
                    raise ValueError(f"{earlier['name']} at position {previous} has no later half")
                issued = running(1)
            else:
                issued = running(earlier["half"])
            terms.append(f"S({write}) == ({issued} ? {onehot(earlier['result'])} : 24'h0)")

    # compare issue
    row = table["cmp"][position]
    roles = {"seed": "compare_seed", "minimum": "u_sequencer.compare_minimum", "radius": "u_sequencer.compare_radius",
             "check": "check", "tex_u": "u_sequencer.compare_tex_u", "tex_v": "u_sequencer.compare_tex_v"}
    if row is None:
        terms += [f"!S({register})" for register in roles.values()]
        terms.append("S(compare_write) == 24'h0")
    else:
        issued = running(row["half"])
        for role, register in roles.items():
            terms.append(f"S({register}) == {issued}" if role == row["role"] else f"!S({register})")
        seed = row["role"] == "seed"
        terms.append(f"S(compare_write) == ({issued} ? {onehot(row['result'] if seed else None)} : 24'h0)")
        a_port = row["a"][1]
        terms.append(f"(!{issued} || S(compare_a_select) == {onehot(a_port, 4)})")
        operation = 0 if seed else 2 if row["role"] in ("tex_u", "tex_v") else 1
        terms.append(f"(!{issued} || S(compare_op) == 2'd{operation})")
        terms.append(f"(!{issued} || S(u_sequencer.compare_context) == (S(u_sequencer.phase) ^ 1'b{row['half']}))")
        if row["b"] is not None:
            if row["b"][0] == "port":
                terms.append(f"(!{issued} || (S(compare_b_select) == {onehot(row['b'][1], 4)} && !S(compare_b_one)))")
            else:
                terms.append(f"(!{issued} || (S(compare_b_select) == 4'h0 && S(compare_b_one)))")
    return terms


def invariant(schedule=None, doomed=True):
    """The invariant; without doom a test's values must stay equal in both copies."""
    schedule = schedule or Schedule()
    lines = ["// wheel and lookahead",
             "S(u_intake.wheel) < 5'd24 &&",
             "S(u_sequencer.ahead) == ((S(u_intake.wheel) == 5'd23) ? 5'd0 : S(u_intake.wheel) + 5'd1) &&"]
    for position in range(PERIOD):
        lines.append(f"// position {position}")
        body = control_terms(schedule, position)
        for half in (0, 1):
            offset = position + PERIOD * half
            if offset > schedule.last:
                continue
            equal, doom, facts = test_terms(schedule, offset, half, doomed)
            test = f"({equal}) || ({doom})"
            if facts:
                test = f"(({test}) && {' && '.join(facts)})"
            else:
                test = f"({test})"
            body.append(f"(!{RUNNING[half]} || {test})")
        lines.append(f"(S(u_intake.wheel) != 5'd{position} || (" + " &&\n  ".join(body) + ")) &&")
    lines[-1] = lines[-1][:-len(" &&")]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.stdout.write(invariant())
