# -----------------------------------------------------------------------------
# netlist.py  Flat netlists, cell functions and simulation
# -----------------------------------------------------------------------------
"""Structural Verilog of one flat module, read with the cells' Liberty
functions and LEF pin directions, and simulated bit-parallel from values
given at its cut points (ports, register and macro outputs)."""
import gzip
import re
from collections import defaultdict

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

# Clocks are left to the equivalence proof, because the tree builder clones
# clock gates under new names
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")

# =============================================================================
# Liberty functions and LEF directions
# =============================================================================


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_liberty_functions(paths):
    """Output functions of every cell, and the cells that hold state."""
    functions = {}
    stateful = set()
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                    stateful.add(cell)
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"\s*;", text)
                if match and pin:
                    functions[cell][pin] = match.group(1)
    return functions, stateful


def compile_function(text):
    """Python expression over the dict p of pin values, masked to PATTERNS bits."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        value = parse_primary()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if re.match(r"[A-Za-z_]", token):
            return f"p[{token!r}]"
        raise ValueError(f"unexpected {token!r} in function {text!r}")

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return eval(f"lambda p, M: {expression}")


# =============================================================================
# Structural Verilog
# =============================================================================

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bh][0-9a-fA-FxXzZ]+)|(\d+)|(/\*.*?\*/)|(//[^\n]*)|(\S)",
                   re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, block_comment, line_comment, symbol = match.groups()
        if block_comment or line_comment:
            continue
        if escaped is not None:
            yield ("name", escaped, True)
        elif name is not None:
            yield ("name", name, False)
        elif constant is not None:
            yield ("const", constant, False)
        elif number is not None:
            yield ("num", number, False)
        else:
            yield ("sym", symbol, False)


class Netlist:
    """One flat module: ports, instances and their pin connections."""

    def __init__(self, path):
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.escaped = set()
        self.assigns = []
        self.modules = {}
        self.parse(tokens)
        self.flatten()

    def flatten(self):
        """Modules that the last one instantiates are copied into it, their
        cells and inner nets named after the instance."""
        if len(self.modules) < 2:
            return
        top = list(self.modules)[-1]

        def expand(module, prefix, port_map, instances, assigns):
            record = self.modules[module]

            def net(bit):
                if bit.startswith("1'b"):
                    return bit
                if bit in port_map:
                    return port_map[bit]
                return prefix + bit

            for name, (master, pins) in record["instances"].items():
                connected = {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}
                if master in self.modules:
                    inner = {}
                    sub = self.modules[master]
                    for pin, bits in connected.items():
                        declared = sub["ports"].get(pin)
                        if declared is None or len(declared) != len(bits):
                            raise ValueError(f"{name}: pin {pin} of {master} does not match its ports")
                        inner.update(zip(declared, bits))
                    expand(master, prefix + name + ".", inner, instances, assigns)
                    self.escaped.add(prefix + name)
                else:
                    instances[prefix + name] = (master, connected)
            for left, right in record["assigns"]:
                assigns.append((net(left), net(right)))

        instances, assigns = {}, []
        expand(top, "", {bit: bit for bits in self.modules[top]["ports"].values() for bit in bits},
               instances, assigns)
        record = self.modules[top]
        self.inputs, self.outputs = record["inputs"], record["outputs"]
        self.instances, self.assigns = instances, assigns
        for name in list(instances):
            if "." in name:
                self.escaped.add(name)

    def parse(self, tokens):
        position = 0
        widths = {}

        def expect(symbol):
            nonlocal position
            kind, value, _ = tokens[position]
            if value != symbol:
                raise ValueError(f"expected {symbol}, found {value} at token {position}")
            position += 1

        def net_ref():
            nonlocal position
            kind, value, escaped = tokens[position]
            position += 1
            if kind == "const":
                bits = value.split("'")[1]
                if bits[0] not in "bB" or len(bits) != 2:
                    raise ValueError(f"constant {value} is not a single bit")
                return ["1'b" + bits[1]]
            if kind != "name":
                raise ValueError(f"net expected, found {value}")
            if escaped:
                self.escaped.add(value)
            if position < len(tokens) and tokens[position][1] == "[":
                index = tokens[position + 1][1]
                expect_at = position + 2
                if tokens[expect_at][1] == ":":
                    raise ValueError(f"part select of {value} is not read")
                position += 3
                return [f"{value}[{index}]"]
            if value in widths and widths[value] is not None:
                high, low = widths[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]

        def expression():
            nonlocal position
            if tokens[position][1] == "{":
                position += 1
                bits = []
                while True:
                    bits += expression()
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect("}")
                    return bits
            return net_ref()

        while position < len(tokens):
            kind, value, escaped = tokens[position]
            if kind == "name" and value == "module" and not escaped:
                self.inputs, self.outputs, self.instances, self.assigns = [], [], {}, []
                ports = {}
                self.modules[tokens[position + 1][1]] = {
                    "inputs": self.inputs, "outputs": self.outputs, "instances": self.instances,
                    "assigns": self.assigns, "ports": ports}
                widths.clear()
                position += 2
                while tokens[position][1] != ";":
                    position += 1
                position += 1
                continue
            if kind == "name" and value in ("input", "output", "wire", "inout") and not escaped:
                position += 1
                span = None
                if tokens[position][1] == "[":
                    high = int(tokens[position + 1][1])
                    low = int(tokens[position + 3][1])
                    span = (high, low)
                    position += 5
                while True:
                    name = tokens[position][1]
                    position += 1
                    widths[name] = span
                    if value in ("input", "output"):
                        if span:
                            step = -1 if span[0] >= span[1] else 1
                            bits = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
                        else:
                            bits = [name]
                        (self.inputs if value == "input" else self.outputs).extend(bits)
                        ports[name] = bits
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if kind == "name" and value == "assign" and not escaped:
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise ValueError("assign of unequal widths")
                self.assigns += list(zip(left, right))
                continue
            if kind == "name" and value == "endmodule" and not escaped:
                position += 1
                continue
            if kind == "name":
                master = value
                _, name, name_escaped = tokens[position + 1]
                if name_escaped:
                    self.escaped.add(name)
                position += 2
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    if tokens[position][1] == ")":
                        bits = []
                    else:
                        bits = expression()
                    expect(")")
                    pins[pin] = bits
                    if tokens[position][1] == ",":
                        position += 1
                expect(")")
                expect(";")
                self.instances[name] = (master, pins)
                continue
            raise ValueError(f"unexpected token {value!r} at {position}")


# =============================================================================
# Cell kinds and pin bits
# =============================================================================


class Library:
    def __init__(self, lef_paths, lib_paths):
        self.directions = read_lef_directions(lef_paths)
        self.functions, self.stateful = read_liberty_functions(lib_paths)
        self.compiled = {}

    def pin_bits(self, master, pin, bits):
        """Bit names of a connection, LSB last as in a concatenation."""
        if len(bits) == 1 and pin in self.directions.get(master, {}):
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]

    def direction(self, master, pin):
        found = self.directions.get(master, {}).get(pin)
        if found is None:
            raise KeyError(f"{master}/{pin} has no direction in the LEF views")
        return found

    def kind(self, master):
        if master not in self.functions or not self.functions[master]:
            return "macro"
        if master in self.stateful:
            return "state"
        return "logic"

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin])
        return self.compiled[key]


class Design:
    """Connectivity and simulation of one netlist."""

    def __init__(self, netlist, library, label):
        self.label = label
        self.netlist = netlist
        self.library = library
        self.inputs_of = {}
        self.outputs_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (master, pins) in netlist.instances.items():
            kind = library.kind(master)
            self.kind[name] = kind
            ins, outs = {}, {}
            for pin, bits in pins.items():
                for bit_pin, net in library.pin_bits(master, pin, bits):
                    if library.direction(master, bit_pin) == "output":
                        outs[bit_pin] = net
                        if net in self.driver:
                            raise ValueError(f"{label}: {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                    else:
                        ins[bit_pin] = net
                        self.loads[net].append((name, bit_pin))
            self.inputs_of[name] = ins
            self.outputs_of[name] = outs
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))
        for port in netlist.outputs:
            self.loads[port].append(("port", port))

    # Cut points: ports, state outputs and macro outputs
    def cut_points(self):
        points = {}
        for port in self.netlist.inputs:
            points[port] = ("port", port)
        for name, kind in self.kind.items():
            if kind in ("state", "macro"):
                for pin, net in self.outputs_of[name].items():
                    points[net] = ("out", name, pin)
        return points

    # Compare points: state and macro inputs, and output ports
    def compare_points(self):
        points = {}
        for name, kind in self.kind.items():
            if kind not in ("state", "macro"):
                continue
            master = self.netlist.instances[name][0]
            for pin, net in self.inputs_of[name].items():
                if master.startswith("SDF") and pin in ("SI", "SE"):
                    continue
                if pin in CLOCK_PINS:
                    continue
                points[("in", name, pin)] = net
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                points[("port", port)] = port
        return points

    def simulate(self, cut_values):
        values = {"1'b0": 0, "1'b1": MASK}
        for net, key in self.cut_points().items():
            values[net] = cut_values(key)
        pending = {}
        ready = []
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            count = sum(1 for net in self.inputs_of[name].values() if net not in values)
            pending[name] = count
            if count == 0:
                ready.append(name)
        waiting = defaultdict(list)
        for name in pending:
            for net in set(self.inputs_of[name].values()):
                if net not in values:
                    waiting[net].append(name)
        assigns = defaultdict(list)
        for left, right in self.netlist.assigns:
            assigns[right].append(left)

        def settle(net):
            for name in waiting.pop(net, []):
                pending[name] -= list(self.inputs_of[name].values()).count(net)
                if pending[name] == 0:
                    ready.append(name)
            for left in assigns.pop(net, []):
                values[left] = values[net]
                settle(left)

        for net in list(values):
            settle(net)
        while ready:
            name = ready.pop()
            master = self.netlist.instances[name][0]
            pins = {pin: values[net] for pin, net in self.inputs_of[name].items()}
            for pin, net in self.outputs_of[name].items():
                values[net] = self.library.evaluator(master, pin)(pins, MASK) & MASK
                settle(net)
        unsettled = [name for name, count in pending.items() if count > 0]
        if unsettled:
            raise ValueError(f"{self.label}: {len(unsettled)} gates never settle (a loop?), e.g. {unsettled[:3]}")
        return values


