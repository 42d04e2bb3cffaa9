"""Structural Verilog netlists and the scan chains traced through them."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb or None)
        self.wires = {}        # name -> (msb, lsb or None)
        self.instances = []    # (cell, name, {pin bit: net bit})
        self.assigns = []      # (target bit, source bit)

    def bits(self, name):
        """The bits of a named port or wire, most significant first."""
        if name in self.ports:
            _, msb, lsb = self.ports[name]
        elif name in self.wires:
            msb, lsb = self.wires[name]
        else:
            return [name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Modules of a netlist as written by OpenROAD or Yosys."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}' near token {position}: "
                               + " ".join(tokens[max(0, position - 5):position + 5]))
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None, None
        if tokens[position + 2] != ":":
            raise NetlistError(f"{path}: unsupported range near token {position}")
        msb = int(tokens[position + 1])
        lsb = int(tokens[position + 3])
        position += 5
        return msb, lsb

    def parse_bits(module):
        """One connection expression, as a list of bits, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += parse_bits(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            width, value = token.split("'")
            base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
            digits = value[1:] if value[0].lower() in "bodh" else value[2:]
            digits = digits.replace("_", "")
            if base != "b":
                number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
                digits = format(number, "b")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        name = identifier(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == "]":
                position += 3
                return [f"{name}[{first}]"]
            last = int(tokens[position + 3])
            position += 5
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return module.bits(name)

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected a module near token {position}")
        position += 1
        module = Module(identifier(tokens[position]))
        modules[module.name] = module
        position += 1
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                msb, lsb = parse_range()
                while True:
                    name = identifier(tokens[position])
                    position += 1
                    if keyword == "wire":
                        module.wires[name] = (msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                target = parse_bits(module)
                expect("=")
                source = parse_bits(module)
                expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(target, source))
            else:
                cell = identifier(keyword)
                position += 1
                if tokens[position] == "#":
                    raise NetlistError(f"{path}: parameterised instance of {cell} is not supported")
                name = identifier(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = identifier(tokens[position])
                    position += 1
                    expect("(")
                    bits = parse_bits(module) if tokens[position] != ")" else []
                    expect(")")
                    pins[pin] = bits
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
    return modules


class Chain:
    def __init__(self, output):
        self.output = output
        self.input = None
        self.flops = []        # scan flip-flops from scan_in to scan_out
        self.inversions = 0
        self.lockups = 0
        self.through = []      # (instance, its chain) for chains of a block below
        self.error = None

    @property
    def length(self):
        return len(self.flops)


def pin_bits(cell_pins, pin, width_of):
    """Connection bits of an instance pin, keyed by pin bit name."""
    bits = cell_pins[pin]
    width = width_of(pin)
    if width is None:
        return {pin: bits[0]} if bits else {}
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
    if len(bits) != len(names):
        raise NetlistError(f"pin {pin} has {len(bits)} bits connected, {len(names)} expected")
    return dict(zip(names, bits))


def trace_chains(modules, top, cells, scan_ins, scan_outs, blocks=None):
    """Trace each scan_out back to its scan_in.

    blocks maps a module name to its own traced chains and scan flip-flops
    ({"chains": {output port bit: Chain}, "flops": set}), so a chain is
    followed through each instance of that block.
    """
    blocks = blocks or {}
    module = modules[top]
    drivers = {}
    scan_flops = set()
    plain_flops = 0

    def add_driver(net, driver):
        if net.startswith("1'b"):
            return
        if net in drivers:
            raise NetlistError(f"{top}: net {net} has two drivers")
        drivers[net] = driver

    for name, (direction, _, _) in module.ports.items():
        if direction == "input":
            for bit in module.bits(name):
                add_driver(bit, ("port", bit))
    for target, source in module.assigns:
        add_driver(target, ("assign", source))

    for cell, name, pins in module.instances:
        if cell in blocks:
            block = modules[cell]
            scan_flops.update(f"{name}/{flop}" for flop in blocks[cell]["flops"])

            def width_of(pin, block=block):
                _, msb, lsb = block.ports[pin]
                return None if msb is None else (msb, lsb)

            connected = {}
            for pin in pins:
                if pin not in block.ports:
                    raise NetlistError(f"{name}: {cell} has no port {pin}")
                connected.update(pin_bits(pins, pin, width_of))
            for pin in pins:
                if block.ports[pin][0] == "output":
                    for pin_bit, net in pin_bits(pins, pin, width_of).items():
                        add_driver(net, ("block", cell, name, pin_bit, connected))
            continue
        if cell not in cells:
            raise NetlistError(f"{top}: cell {cell} of {name} is not in the kit's cell table")
        info = cells[cell]
        roles = {output: (kind, source, inverts) for kind, source, output, inverts in info["roles"]}
        for output in info["outputs"]:
            if output in pins and pins[output]:
                add_driver(pins[output][0], ("cell", cell, name, output, roles.get(output), pins))
        if any(role[0] == "scan_flop" for role in info["roles"]):
            scan_flops.add(name)
        elif info["sequential"] and not info["clock_gate"] and not any(role[0] == "latch" for role in info["roles"]):
            plain_flops += 1

    chains = {}
    for output in scan_outs:
        chain = Chain(output)
        chains[output] = chain
        if output.split("[")[0] not in module.ports:
            chain.error = f"{output} is not a port of {top}"
            continue
        net = output
        seen = set()
        steps = 0
        while True:
            steps += 1
            if steps > 10 ** 6 or net in seen:
                chain.error = f"{output}: loop in the chain at net {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                chain.error = f"{output}: net {net} has no driver, the chain is cut"
                break
            kind = driver[0]
            if kind == "port":
                chain.input = driver[1]
                break
            if kind == "assign":
                net = driver[1]
                if net.startswith("1'b"):
                    chain.error = f"{output}: tied to a constant"
                    break
                continue
            if kind == "block":
                _, cell, name, pin_bit, connected = driver
                inner = blocks[cell]["chains"].get(pin_bit)
                if inner is None or inner.error or inner.input is None:
                    chain.error = f"{output}: {name}/{pin_bit} is no traced chain of {cell}"
                    break
                chain.through.append((name, inner))
                chain.flops += [f"{name}/{flop}" for flop in inner.flops]
                chain.inversions += inner.inversions
                chain.lockups += inner.lockups
                net = connected.get(inner.input)
                if net is None:
                    chain.error = f"{output}: {name}/{inner.input} is not connected"
                    break
                continue
            _, cell, name, pin, role, pins = driver
            if role is None:
                chain.error = f"{output}: reaches {name} ({cell}) pin {pin}, which is no scan path"
                break
            role_kind, source, inverts = role
            if role_kind == "scan_flop":
                chain.flops.append(name)
            elif role_kind == "latch":
                chain.lockups += 1
            if inverts:
                chain.inversions += 1
            if source not in pins or not pins[source]:
                chain.error = f"{output}: {name} ({cell}) has {source} open, the chain is cut"
                break
            net = pins[source][0]
            if net.startswith("1'b"):
                chain.error = f"{output}: {name} ({cell}) has {source} tied to a constant, the chain is cut"
                break
        chain.flops.reverse()

    for output, scan_in in zip(scan_outs, scan_ins):
        chain = chains[output]
        if chain.error is None and chain.input != scan_in:
            chain.error = f"{output} is reached from {chain.input}, expected {scan_in}"
        elif chain.error is None and not chain.flops:
            chain.error = f"{output} holds no scan flip-flop"
    return chains, scan_flops, plain_flops
