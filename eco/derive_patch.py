#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# derive_patch.py  Netlist edits of a functional change
# -----------------------------------------------------------------------------
"""Derives the edits that turn a layout's netlist into a new synthesis.

Registers, latches, clock gates, macro outputs and ports are cut points, named
alike in both netlists. Both netlists are simulated from the same random
cut-point values. A register input, clock gate enable, macro input or output
port whose values differ is a changed point. Its cone in the new netlist is
copied down to nets whose values the old netlist already has, and old gates
that drive nothing once the changed points are rewired are removed. The
equivalence proof of the result, not this simulation, is what shows the
edits right.

A change that the RTL confines to a named signal in front of unchanged logic
can be given as a substitution instead: a small module, synthesized on its
own, that computes the signal from registers of the old netlist. Its copy
then drives every load of that signal inside the cone of the changed points,
and the old cone stays as it is.

usage: derive_patch.py OLD.v NEW.v LEF_LIST LIB_LIST OUT_PREFIX EXPECTED_POINTS
                       [SUBSTITUTION.json MODULE.v]
"""
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 16384
CANDIDATES = 400
PASSES = 8
SEED = 20261221
PREFIX = "eco_dmwr"
HELD_LOW = ("scan_en", "test_mode")

# Clocks are left to the equivalence proof, because the tree builder clones
# clock gates under new names
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")

MASK = (1 << PATTERNS) - 1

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
        self.parse(tokens)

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


# =============================================================================
# Derivation
# =============================================================================


def main():
    old_path, new_path, lef_list, lib_list, out_prefix, expected_path = sys.argv[1:7]
    library = Library(lef_list.split(), lib_list.split())
    substitution = None
    if len(sys.argv) > 7:
        with open(sys.argv[7]) as handle:
            substitution = json.load(handle)
        module = Design(Netlist(sys.argv[8]), library, "module")
    old = Design(Netlist(old_path), library, "old")
    new = Design(Netlist(new_path), library, "new")

    # Same random values for a cut point of the same name in both netlists.
    # Each net keeps a digest of its values over every pass, and a flag for
    # a net that never left 0 or 1.
    keys = sorted(set(old.cut_points().values()) | set(new.cut_points().values()))
    old_values, new_values = {}, {}
    old_seen, new_seen = defaultdict(int), defaultdict(int)

    def accumulate(digests, seen, values):
        for net, value in values.items():
            digests[net] = hashlib.blake2b(digests.get(net, b"") + value.to_bytes(PATTERNS // 8, "little"),
                                           digest_size=16).digest()
            seen[net] |= (1 if value != 0 else 0) | (2 if value != MASK else 0)

    for number in range(PASSES):
        generator = random.Random(SEED + number)
        drawn = {}
        for key in keys:
            if key[0] == "port" and key[1] in HELD_LOW:
                drawn[key] = 0
            else:
                drawn[key] = generator.getrandbits(PATTERNS)
        accumulate(old_values, old_seen, old.simulate(drawn.__getitem__))
        accumulate(new_values, new_seen, new.simulate(drawn.__getitem__))

    # Changed points of the new netlist
    old_points = old.compare_points()
    new_points = new.compare_points()
    changed = []
    added_state = sorted({key[1] for key in new_points if key[0] == "in" and key[1] not in old.kind})

    # Every point that an added register reaches counts as changed, however
    # rarely the simulation shows it
    reached = set()
    frontier = [net for name in added_state for net in new.outputs_of[name].values()]
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in new.loads.get(net, []):
            if name in new.kind and new.kind[name] == "logic":
                frontier.extend(new.outputs_of[name].values())

    for key, net in sorted(new_points.items()):
        if key[0] == "in" and key[1] in added_state:
            continue
        if key not in old_points:
            raise ValueError(f"{key} is in the new netlist only")
        if new_values[net] != old_values[old_points[key]] or net in reached:
            changed.append(key)
    # The change must reach exactly the points that its description names
    found = {f"changed {key[1]} {key[2]}" if key[0] == "in" else f"changed port {key[1]}" for key in changed}
    found |= {f"added {name}" for name in added_state}
    with open(expected_path) as handle:
        expected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if found != expected:
        for line in sorted(found - expected):
            print(f"derive_patch: not expected: {line}")
        for line in sorted(expected - found):
            print(f"derive_patch: missing: {line}")
        sys.exit("derive_patch: the changed points differ from the expected ones")

    dropped = sorted(key for key in old_points if key not in new_points and key[1] in new.kind)
    if dropped:
        raise ValueError(f"points of the old netlist missing in the new: {dropped[:5]}")

    # Nets of the old netlist by value, nearest to their source first
    buffer_like = re.compile(r"^(BUF|HB)")

    def depth(net):
        steps = 0
        while net in old.driver and old.driver[net][0] != "assign":
            name = old.driver[net][0]
            master = old.netlist.instances[name][0]
            if not buffer_like.match(master):
                break
            net = next(iter(old.inputs_of[name].values()))
            steps += 1
        return steps

    # Substituted signals: the old nets that carry each input of the module
    # (family of the register output through buffers and inverters, with
    # polarity), and the loads of those nets inside the changed points' cone
    change_set = set(changed)
    covered = set()
    plans = []

    def reach(name):
        points = set()
        seen = set()
        frontier = [name]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if old.kind[current] != "logic":
                continue
            for net in old.outputs_of[current].values():
                for load, pin in old.loads.get(net, []):
                    if load == "port":
                        points.add(("port", pin))
                    elif load == "assign":
                        continue
                    elif old.kind[load] == "logic":
                        frontier.append(load)
                    else:
                        points.add(("in", load, pin))
        return points

    # An output that only buffers its own input leaves that signal as it is
    def passes_through(output_port, input_port):
        net = output_port
        while net in module.driver:
            name, _ = module.driver[net]
            if name == "assign":
                net = module.driver[net][1]
                continue
            if not buffer_like.match(module.netlist.instances[name][0]):
                break
            net = next(iter(module.inputs_of[name].values()))
        return net == input_port

    for instance in (substitution or {}).get("instances", []):
        prefix = instance["points"]
        mine = {key for key in changed if key[1].startswith(prefix)}
        covered |= mine
        plan = {"instance": instance, "redrive": {}}
        for output_port, input_port in sorted(instance["outputs"].items()):
            register = instance["inputs"][input_port]
            if register not in old.kind:
                continue
            if passes_through(output_port, input_port):
                continue
            family = {old.outputs_of[register]["QN"]: 1}
            frontier = list(family)
            loads = []
            while frontier:
                net = frontier.pop()
                for load, pin in old.loads.get(net, []):
                    if load in ("port", "assign"):
                        raise ValueError(f"{register} reaches a port directly")
                    master = old.netlist.instances[load][0]
                    flip = 1 if master.startswith("INV") else 0 if buffer_like.match(master) else None
                    if flip is None or old.kind[load] != "logic":
                        loads.append((load, pin, family[net]))
                        continue
                    output = next(iter(old.outputs_of[load].values()))
                    if output not in family:
                        family[output] = family[net] ^ flip
                        frontier.append(output)
            redrive = []
            for load, pin, polarity in loads:
                points = reach(load) if old.kind[load] == "logic" else {("in", load, pin)}
                if points and points <= mine:
                    redrive.append((load, pin, old.inputs_of[load][pin], polarity))
                elif points & mine:
                    raise ValueError(f"{load}/{pin} feeds changed and unchanged points; no substitution there")
            plan["redrive"][output_port] = (input_port, family, redrive)
        plans.append(plan)

    # Rewired pins of the old netlist: each changed point, through any chain
    # of single-load buffers in front of it. Nets behind those pins change
    # value and may not stand in for any new net.
    sinks = []
    for key in changed:
        if key in covered:
            continue
        if key[0] == "in":
            name, pin = key[1], key[2]
            sink = (name, pin)
            net = old.inputs_of[name][pin]
        else:
            net = key[1]
            sink = ("port", net)
        while net in old.driver and old.driver[net][0] != "assign":
            driver_name = old.driver[net][0]
            master = old.netlist.instances[driver_name][0]
            if not buffer_like.match(master) or len(old.loads[net]) != 1:
                break
            sink = (driver_name, next(iter(old.inputs_of[driver_name])))
            net = old.inputs_of[driver_name][sink[1]]
        if sink[0] == "port":
            raise ValueError(f"output {key[1]} has no buffer to rewire")
        sinks.append((key, sink, net))

    behind = set()
    frontier = [sink[0] for _, sink, _ in sinks]
    for plan in plans:
        for _, _, redrive in plan["redrive"].values():
            frontier += [load for load, _, _, _ in redrive]
    while frontier:
        name = frontier.pop()
        if old.kind.get(name) != "logic":
            continue
        for net in old.outputs_of[name].values():
            if net not in behind:
                behind.add(net)
                frontier.extend(load for load, _ in old.loads.get(net, []) if load not in ("port", "assign"))

    # Every old net of a value is a candidate, and the change stage picks the
    # one nearest to the cell that reads it
    by_value = defaultdict(list)
    clock_nets = set()
    for name, kind in old.kind.items():
        if kind in ("state", "macro"):
            master = old.netlist.instances[name][0]
            for pin, net in old.inputs_of[name].items():
                if pin in ("CLK", "rclk", "wclk", "clk") or (master.startswith("ICG") and pin == "CLK"):
                    clock_nets.add(net)
    for net, value in old_values.items():
        if net.startswith("1'b") or net in clock_nets or net in HELD_LOW or net in behind:
            continue
        if old_seen[net] != 3:
            continue
        by_value[value].append((net in old.netlist.inputs, depth(net), net))
    for value in by_value:
        by_value[value] = [net for _, _, net in sorted(by_value[value])[:CANDIDATES]]

    choices = {}

    def choose(nets):
        if len(nets) == 1:
            return nets[0]
        key = tuple(nets)
        if key not in choices:
            choices[key] = f"choice:{len(choices) + 1}"
        return choices[key]

    # New state elements keep their names and take the old netlist's scan flop
    new_cells = []
    new_nets = []
    connections = []
    mapped = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{PREFIX}_{kind}_{counter[0]}"

    state_nets = {}
    for name in added_state:
        master, _ = new.netlist.instances[name]
        outputs = new.outputs_of[name]
        for pin, net in outputs.items():
            state_nets[net] = name

    new_cuts = new.cut_points()

    def copy(net):
        if net in mapped:
            return mapped[net]
        if net in state_nets:
            target = new_name("net")
            new_nets.append(target)
            mapped[net] = target
            return target
        value = new_values[net]
        driver = new.driver.get(net)
        master = None
        if driver and driver[0] != "assign":
            master = new.netlist.instances[driver[0]][0]
        if value in by_value and not (master and master.startswith("TIE")):
            mapped[net] = choose(by_value[value])
            return mapped[net]
        cut = new_cuts.get(net)
        if cut is not None:
            if cut[0] == "port":
                mapped[net] = net
                return net
            name, pin = cut[1], cut[2]
            if name not in old.kind:
                raise ValueError(f"cut point {name} is in the new netlist only")
            mapped[net] = old.outputs_of[name][pin]
            return mapped[net]
        if driver is None:
            raise ValueError(f"{net} has no driver in the new netlist")
        if driver[0] == "assign":
            mapped[net] = copy(driver[1])
            return mapped[net]
        name = driver[0]
        cell = new_name("cell")
        new_cells.append((cell, master, name))
        for pin, output_net in sorted(new.outputs_of[name].items()):
            target = new_name("net")
            new_nets.append(target)
            mapped[output_net] = target
            connections.append((cell, pin, target))
        for pin, input_net in sorted(new.inputs_of[name].items()):
            connections.append((cell, pin, copy(input_net)))
        return mapped[net]

    sys.setrecursionlimit(100000)

    rewired = [(sink[0], sink[1], net, copy(new_points[key])) for key, sink, net in sinks]

    def plan_family(register):
        family = {old.outputs_of[register]["QN"]: 1}
        frontier = list(family)
        while frontier:
            net = frontier.pop()
            for load, _ in old.loads.get(net, []):
                if load in ("port", "assign") or old.kind[load] != "logic":
                    continue
                master = old.netlist.instances[load][0]
                if master.startswith("INV"):
                    flip = 1
                elif buffer_like.match(master):
                    flip = 0
                else:
                    continue
                output = next(iter(old.outputs_of[load].values()))
                if output not in family:
                    family[output] = family[net] ^ flip
                    frontier.append(output)
        return family

    def add_cell(master, pins, output_pin):
        cell = new_name("cell")
        target = new_name("net")
        new_cells.append((cell, master, "-"))
        new_nets.append(target)
        for pin, net in pins.items():
            connections.append((cell, pin, net))
        connections.append((cell, output_pin, target))
        return target

    # Each substitution: a copy of the module per instance, on the true
    # polarity of its inputs, and its outputs on the loads found above
    for plan in plans:
        instance = plan["instance"]
        bound = {}
        for port, register in sorted(instance["inputs"].items()):
            if register in old.kind:
                family = {old.outputs_of[register]["QN"]: 1}
                true_nets = sorted(net for net, polarity in plan_family(register).items() if polarity == 0)
                bound[port] = choose(true_nets) if true_nets else add_cell(
                    "INVx1_ASAP7_75t_R", {"A": old.outputs_of[register]["QN"]}, "Y")
            else:
                inverted = copy(new.outputs_of[register]["QN"])
                bound[port] = add_cell("INVx1_ASAP7_75t_R", {"A": inverted}, "Y")
        module_map = {port: net for port, net in bound.items()}

        def copy_module(net):
            if net in module_map:
                return module_map[net]
            name, out_pin = module.driver[net]
            master = module.netlist.instances[name][0]
            cell = new_name("cell")
            new_cells.append((cell, master, name))
            for pin, output_net in sorted(module.outputs_of[name].items()):
                target = new_name("net")
                new_nets.append(target)
                module_map[output_net] = target
                connections.append((cell, pin, target))
            for pin, input_net in sorted(module.inputs_of[name].items()):
                connections.append((cell, pin, copy_module(input_net)))
            return module_map[net]

        for output_port, (input_port, family, redrive) in sorted(plan["redrive"].items()):
            if passes_through(output_port, input_port):
                continue
            if not redrive:
                raise ValueError(f"{output_port} of {instance['points']} changes but has no load to drive")
            true_net = copy_module(output_port)
            inverted_net = None
            for load, pin, old_net, polarity in redrive:
                if polarity and inverted_net is None:
                    inverted_net = add_cell("INVx1_ASAP7_75t_R", {"A": true_net}, "Y")
                rewired.append((load, pin, old_net, inverted_net if polarity else true_net))

    # Added state elements: the old netlist's scan flop for each
    added = []
    for name in added_state:
        master, _ = new.netlist.instances[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if not match:
            raise ValueError(f"added register {name} is a {master}, which has no scan twin here")
        scan_master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        output_net = copy(new.outputs_of[name]["QN"])
        data_net = copy(new.inputs_of[name]["D"])
        added.append({"name": name, "master": scan_master, "QN": output_net, "D": data_net})

    # Old gates that drive nothing once the changed points are rewired
    choice_nets = {token: list(nets) for nets, token in choices.items()}
    loads = {net: list(items) for net, items in old.loads.items()}
    for name, pin, net, target in rewired:
        loads[net].remove((name, pin))
        for candidate in choice_nets.get(target, [target]):
            loads.setdefault(candidate, []).append((name, pin))
    for cell, pin, net in connections:
        for candidate in choice_nets.get(net, [net]):
            loads.setdefault(candidate, []).append((cell, pin))
    for flop in added:
        for candidate in choice_nets.get(flop["D"], [flop["D"]]):
            loads.setdefault(candidate, []).append((flop["name"], "D"))
    removed = []
    queue = [net for _, _, net, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net):
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] == "assign":
            continue
        name = driver[0]
        if old.kind[name] != "logic" or name in removed:
            continue
        if any(loads.get(out) for out in old.outputs_of[name].values()):
            continue
        removed.append(name)
        for pin, input_net in old.inputs_of[name].items():
            loads[input_net].remove((name, pin))
            queue.append(input_net)

    # =========================================================================
    # Check of the edits
    # =========================================================================

    # The edited old netlist against the new synthesis, on patterns that the
    # derivation did not see
    patched = Netlist.__new__(Netlist)
    patched.inputs = old.netlist.inputs
    patched.outputs = old.netlist.outputs
    patched.assigns = old.netlist.assigns
    patched.escaped = old.netlist.escaped
    patched.instances = {}
    removed_set = set(removed)
    for name, (master, pins) in old.netlist.instances.items():
        if name not in removed_set:
            patched.instances[name] = (master, {pin: list(bits) for pin, bits in pins.items()})
    def first(net):
        return choice_nets[net][0] if net in choice_nets else net

    for name, pin, net, target in rewired:
        target = first(target)
        master, pins = patched.instances[name]
        if pin in pins:
            pins[pin] = [target]
        else:
            bus, index = re.match(r"(.*)\[(\d+)\]$", pin).groups()
            bits = pins[bus]
            bits[len(bits) - 1 - int(index)] = target
    for cell, master, _ in new_cells:
        patched.instances[cell] = (master, {})
    for cell, pin, net in connections:
        patched.instances[cell][1][pin] = [first(net)]
    for flop in added:
        patched.instances[flop["name"]] = (flop["master"], {"D": [first(flop["D"])], "QN": [flop["QN"]]})
    check = Design(patched, library, "patched")
    for number in range(2):
        generator = random.Random(SEED + 1000 + number)
        drawn = {}
        for key in sorted(set(check.cut_points().values()) | set(new.cut_points().values())):
            held = key[0] == "port" and key[1] in HELD_LOW
            drawn[key] = 0 if held else generator.getrandbits(PATTERNS)
        check_values = check.simulate(drawn.__getitem__)
        new_check = new.simulate(drawn.__getitem__)
        check_points = check.compare_points()
        wrong = [key for key, net in new_points.items() if new_check[net] != check_values[check_points[key]]]
        if wrong:
            for key in wrong[:20]:
                print(f"derive_patch: edited netlist differs at {key}")
            sys.exit(f"derive_patch: the edits leave {len(wrong)} points different from the new synthesis")
    print(f"derive_patch: the edited netlist matches the new synthesis at all {len(new_points)} points "
          f"on {2 * PATTERNS} further patterns")

    # =========================================================================
    # Outputs
    # =========================================================================

    def odb_inst(name):
        return re.sub(r"([\[\]])", r"\\\1", name) if name in old.netlist.escaped or name in new.netlist.escaped else name

    def odb_net(net):
        return odb_inst(net)

    with open(out_prefix + ".tcl", "w") as out:
        out.write("# Generated by eco/derive_patch.py from the old layout's netlist and the new synthesis\n")
        out.write(f"set eco_new_nets {{{' '.join('{' + net + '}' for net in new_nets)}}}\n")
        out.write("set eco_new_cells {\n")
        for cell, master, source in new_cells:
            out.write(f"    {{{cell} {master} {{{odb_inst(source)}}}}}\n")
        out.write("}\n")
        out.write("set eco_new_pins {\n")
        for cell, pin, net in connections:
            out.write(f"    {{{cell} {pin} {{{odb_net(net)}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewired_pins {\n")
        for name, pin, net, target in rewired:
            out.write(f"    {{{{{odb_inst(name)}}} {pin} {{{odb_net(net)}}} {{{odb_net(target)}}}}}\n")
        out.write("}\n")
        out.write("set eco_added_flops {\n")
        for flop in added:
            out.write(f"    {{{{{odb_inst(flop['name'])}}} {flop['master']} {{{odb_net(flop['QN'])}}} "
                      f"{{{odb_net(flop['D'])}}}}}\n")
        out.write("}\n")
        out.write("set eco_choices {\n")
        for token, nets in sorted(choice_nets.items()):
            out.write(f"    {{{token} {{{' '.join('{' + odb_net(net) + '}' for net in nets)}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed_cells {\n")
        for name in removed:
            out.write(f"    {{{odb_inst(name)}}}\n")
        out.write("}\n")

    summary = {
        "patterns": PATTERNS,
        "compare_points": len(new_points),
        "changed_points": [list(key) for key in changed],
        "added_registers": added_state,
        "removed_cells": removed,
        "cells_added": len(new_cells) + len(added),
        "cells_removed": len(removed),
        "pins_rewired": len(rewired),
        "added_cells_by_master": {},
    }
    for _, master, _ in new_cells:
        summary["added_cells_by_master"][master] = summary["added_cells_by_master"].get(master, 0) + 1
    with open(out_prefix + ".json", "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    print(f"derive_patch: {len(new_points)} compare points, {len(changed)} changed, "
          f"{len(added_state)} registers added")
    print(f"derive_patch: {len(new_cells) + len(added)} cells added, {len(removed)} removed, "
          f"{len(rewired)} pins rewired")


if __name__ == "__main__":
    main()
