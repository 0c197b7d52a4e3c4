#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# derive_spares.py  Spare-cell edits of a metal-only change
# -----------------------------------------------------------------------------
"""Derives a metal-only change from a layout's netlist and a new synthesis.

cone    finds the changed points by simulation and copies the new cone of each
        down to nets whose values (or their complements) the layout already
        has, as a module of its own for the spare-cell mapping
assign  gives each gate of the mapped module a free spare of its type, the
        most critical first and each nearest to its neighbours, and checks
        the edited netlist against the new synthesis by simulation

The equivalence proof of the final netlist, not this simulation, is what
shows the edits right.

usage: derive_spares.py cone OLD.v NEW.v LEFS LIBS EXPECTED OUT_DIR
       derive_spares.py constraints OUT_DIR PERIOD_PS WIRE_ALLOWANCE_PS
       derive_spares.py assign OLD.v NEW.v LEFS LIBS OLD.def SLACKS OUT_DIR
"""
import hashlib
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import MASK, PATTERNS, Design, Library, Netlist  # noqa: E402

PASSES = 4
SEED = 20261222
HELD_LOW = ("scan_en", "test_mode")
BUFFER_LIKE = re.compile(r"^(BUF|HB)")
SPARE_PREFIX = "spare_"


# =============================================================================
# Simulation of both netlists
# =============================================================================

def draw(keys, number):
    generator = random.Random(SEED + number)
    drawn = {}
    for key in keys:
        held = key[0] == "port" and key[1] in HELD_LOW
        drawn[key] = 0 if held else generator.getrandbits(PATTERNS)
    return drawn


def digest(previous, value):
    return hashlib.blake2b(previous + value.to_bytes(PATTERNS // 8, "little"), digest_size=16).digest()


def signatures(designs, rename=None):
    """Digests of every net's values, and of their complements, over every pass."""
    rename = rename or {}
    keys = set()
    for design in designs:
        keys |= {rename.get(key, key) for key in design.cut_points().values()}
    keys = sorted(keys)
    result = [({}, {}, defaultdict(int)) for _ in designs]
    for number in range(PASSES):
        drawn = draw(keys, number)
        for design, (true, inverse, seen) in zip(designs, result):
            values = design.simulate(lambda key: drawn[rename.get(key, key)])
            for net, value in values.items():
                true[net] = digest(true.get(net, b""), value)
                inverse[net] = digest(inverse.get(net, b""), MASK ^ value)
                seen[net] |= (1 if value != 0 else 0) | (2 if value != MASK else 0)
    return result


def load_designs(argv):
    old_path, new_path, lefs, libs = argv
    library = Library(lefs.split(), libs.split())
    old = Design(Netlist(old_path), library, "old")
    new = Design(Netlist(new_path), library, "new")
    return library, old, new


# =============================================================================
# Cone stage
# =============================================================================

def verilog_function(text, pins):
    """A Liberty function as a Verilog expression over the given pin nets."""
    out = []
    previous = None
    for token in re.findall(r"[A-Za-z_][\w]*|[01]|[!*&+|^()']", text):
        operand = re.match(r"[A-Za-z_01(!]", token)
        if operand and previous is not None and (re.match(r"[A-Za-z_01)']", previous)):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token == "'":
            raise ValueError(f"postfix complement in {text!r} is not read")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        elif re.match(r"[A-Za-z_]", token):
            out.append(pins[token])
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def cone(argv):
    (old_path, new_path, lefs, libs, expected_path, out_dir) = argv
    library, old, new = load_designs([old_path, new_path, lefs, libs])
    (old_true, old_inverse, old_seen), (new_true, _, _) = signatures([old, new])

    # Changed points, and registers of the new synthesis only
    old_points = old.compare_points()
    new_points = new.compare_points()
    added_state = sorted({key[1] for key in new_points if key[0] == "in" and key[1] not in old.kind})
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
    changed = []
    for key, net in sorted(new_points.items()):
        if key[0] == "in" and key[1] in added_state:
            continue
        if key not in old_points:
            raise ValueError(f"{key} is in the new netlist only")
        if new_true[net] != old_true[old_points[key]] or net in reached:
            changed.append(key)
    dropped = sorted(key for key in old_points if key not in new_points and key[1] in new.kind)
    if dropped:
        raise ValueError(f"points of the old netlist missing in the new: {dropped[:5]}")

    found = {f"changed {key[1]} {key[2]}" if key[0] == "in" else f"changed port {key[1]}" for key in changed}
    found |= {f"added {name}" for name in added_state}
    with open(expected_path) as handle:
        expected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if found != expected:
        for line in sorted(found - expected):
            print(f"derive_spares: not expected: {line}")
        for line in sorted(expected - found):
            print(f"derive_spares: missing: {line}")
        sys.exit("derive_spares: the changed points differ from the expected ones")

    # Rewired pins: each changed point, through any chain of single-load
    # buffers in front of it, which then stay in the new path
    sinks = []
    for key in changed:
        if key[0] != "in":
            raise ValueError(f"output {key[1]} changes; only register and macro inputs are rewired")
        name, pin = key[1], key[2]
        net = old.inputs_of[name][pin]
        sink = (name, pin)
        while net in old.driver and old.driver[net][0] != "assign":
            driver_name = old.driver[net][0]
            master = old.netlist.instances[driver_name][0]
            if not BUFFER_LIKE.match(master) or len(old.loads[net]) != 1:
                break
            sink = (driver_name, next(iter(old.inputs_of[driver_name])))
            net = old.inputs_of[driver_name][sink[1]]
        sinks.append((key, sink, net))

    # Nets behind the rewired pins change value and stand in for nothing
    behind = set()
    frontier = [sink[0] for _, sink, _ in sinks]
    while frontier:
        name = frontier.pop()
        if old.kind.get(name) != "logic":
            continue
        for net in old.outputs_of[name].values():
            if net not in behind:
                behind.add(net)
                frontier.extend(load for load, _ in old.loads.get(net, []) if load not in ("port", "assign"))

    # Old nets by value, nearest to their source first
    def depth(net):
        steps = 0
        while net in old.driver and old.driver[net][0] != "assign":
            name = old.driver[net][0]
            if not BUFFER_LIKE.match(old.netlist.instances[name][0]):
                break
            net = next(iter(old.inputs_of[name].values()))
            steps += 1
        return steps

    clock_nets = set()
    for name, kind in old.kind.items():
        if kind in ("state", "macro"):
            master = old.netlist.instances[name][0]
            for pin, net in old.inputs_of[name].items():
                if pin in ("CLK", "rclk", "wclk", "clk") or master.startswith("ICG"):
                    clock_nets.add(net)
    by_value = defaultdict(list)
    for net in old_true:
        if net.startswith("1'b") or net in clock_nets or net in HELD_LOW or net in behind:
            continue
        if old_seen[net] != 3:
            continue
        driver = old.driver.get(net)
        if driver and driver[0] != "assign" and driver[0].startswith(SPARE_PREFIX):
            continue
        rank = (net in old.netlist.inputs, depth(net), net)
        by_value[old_true[net]].append((rank, net, False))
        by_value[old_inverse[net]].append((rank, net, True))
    for value in by_value:
        by_value[value] = sorted(by_value[value])[:64]

    # Copy of the new cones down to known values
    state_nets = {}
    for name in added_state:
        for pin, net in new.outputs_of[name].items():
            state_nets[net] = (name, pin)
    new_cuts = new.cut_points()
    inputs = {}
    input_of_value = {}
    assigns = []
    mapped = {}
    copied = []

    def tap(candidates):
        key = tuple(candidates)
        if key not in input_of_value:
            port = f"tap_{len(input_of_value)}"
            input_of_value[key] = port
            inputs[port] = {"candidates": list(key)}
        return input_of_value[key]

    def copy(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            return net
        if net in state_nets:
            name, pin = state_nets[net]
            port = f"state_{len([p for p in inputs if p.startswith('state_')])}"
            inputs[port] = {"register": name, "pin": pin}
            mapped[net] = port
            return port
        matches = by_value.get(new_true[net], [])
        true_nets = [name for _, name, inverted in matches if not inverted]
        inverse_nets = [name for _, name, inverted in matches if inverted]
        if true_nets:
            mapped[net] = tap(true_nets)
            return mapped[net]
        if inverse_nets:
            mapped[net] = f"~{tap(inverse_nets)}"
            return mapped[net]
        cut = new_cuts.get(net)
        if cut is not None:
            raise ValueError(f"cut point {cut} of the new netlist has no net of its value in the old one")
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError(f"{net} has no driver in the new netlist")
        if driver[0] == "assign":
            mapped[net] = copy(driver[1])
            return mapped[net]
        name = driver[0]
        master = new.netlist.instances[name][0]
        copied.append(name)
        pins = {pin: copy(input_net) for pin, input_net in new.inputs_of[name].items()}
        for pin, output_net in sorted(new.outputs_of[name].items()):
            target = f"node_{len(assigns)}"
            assigns.append((target, verilog_function(library.functions[master][pin], pins)))
            mapped[output_net] = target
        return mapped[net]

    sys.setrecursionlimit(100000)
    outputs = {}
    port_of_value = {}
    for key, sink, net in sinks:
        source = copy(new_points[key])
        if source not in port_of_value:
            port = f"out_{len(port_of_value)}"
            port_of_value[source] = port
            outputs[port] = {"source": source, "sinks": []}
        outputs[port_of_value[source]]["sinks"].append([sink[0], sink[1], net])
    for name in added_state:
        source = copy(new.inputs_of[name]["D"])
        port = f"next_{len([p for p in outputs if p.startswith('next_')])}"
        outputs[port] = {"source": source, "register": name, "master": new.netlist.instances[name][0]}

    # The module for the spare mapping
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "region.v"), "w") as out:
        out.write("// Generated by eco/derive_spares.py: the change's logic between nets of the layout\n")
        ports = sorted(inputs) + sorted(outputs)
        out.write(f"module eco_region ({', '.join(ports)});\n")
        for port in sorted(inputs):
            out.write(f"  input  wire {port};\n")
        for port in sorted(outputs):
            out.write(f"  output wire {port};\n")
        for target, expression in assigns:
            out.write(f"  wire {target} = {expression};\n")
        for port in sorted(outputs):
            out.write(f"  assign {port} = {outputs[port]['source']};\n")
        out.write("endmodule\n")
    summary = {
        "changed_points": [list(key) for key in changed],
        "added_registers": added_state,
        "copied_cells": sorted(copied),
        "inputs": inputs,
        "outputs": outputs,
    }
    with open(os.path.join(out_dir, "region.json"), "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")
    with open(os.path.join(out_dir, "sinks.txt"), "w") as out:
        for item in outputs.values():
            for name, pin, _ in item.get("sinks", []):
                out.write(f"{name}/{pin}\n")
    with open(os.path.join(out_dir, "taps.txt"), "w") as out:
        for item in inputs.values():
            for net in item.get("candidates", []):
                driver = old.driver.get(net)
                if driver and driver[0] != "assign":
                    out.write(f"{net}\t{driver[0]}/{driver[1]}\n")
    print(f"derive_spares: {len(new_points)} compare points, {len(changed)} changed, "
          f"{len(added_state)} registers added")
    print(f"derive_spares: {len(copied)} cells of the new synthesis copied, {len(inputs)} inputs, "
          f"{len(outputs)} outputs")


# =============================================================================
# Constraints of the module
# =============================================================================

def read_table(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields[1:]
    return rows


def constraints(argv):
    """Input delays at the earliest candidate's arrival and output delays from
    the sinks' required times, so that the mapping puts late inputs last."""
    (out_dir, period, allowance) = argv
    period = float(period)
    allowance = float(allowance)
    with open(os.path.join(out_dir, "region.json")) as handle:
        region = json.load(handle)
    arrivals = read_table(os.path.join(out_dir, "arrivals.tsv"))
    slacks = read_table(os.path.join(out_dir, "slacks.tsv"))
    with open(os.path.join(out_dir, "region.sdc"), "w") as out:
        out.write("# Generated by eco/derive_spares.py from the release layout's arrival and required times (ps)\n")
        out.write(f"create_clock -name virtual -period {period:.0f}\n")
        for port, item in sorted(region["inputs"].items()):
            if "register" in item:
                arrival = float(arrivals["@registers"][0])
            else:
                times = [float(arrivals[net][0]) for net in item["candidates"] if net in arrivals]
                if not times:
                    raise ValueError(f"no arrival time of {port}")
                arrival = min(times)
            # An arrival of more than one and a half periods comes from a path
            # of another clock or an unbounded input, and counts as a late one
            if arrival > 1.5 * period:
                arrival = period - 100.0
            out.write(f"set_input_delay -clock virtual {arrival:.0f} [get_ports {port}]\n")
        for port, item in sorted(region["outputs"].items()):
            if "register" in item:
                required = float(arrivals["@registers"][1])
            else:
                required = min(float(slacks[f"{name}/{pin}"][2]) for name, pin, _ in item["sinks"])
            # The wires to and from the spares come on top of the gates
            out.write(f"set_output_delay -clock virtual {period - required + allowance:.0f} [get_ports {port}]\n")


# =============================================================================
# Assign stage
# =============================================================================

def read_def_places(path):
    """Origin of every component, and the master of each."""
    places, masters = {}, {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line.rstrip("\n") + " "
            if not line.rstrip().endswith(";"):
                continue
            match = pattern.match(pending)
            pending = ""
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
                masters[name] = match.group(2)
    return places, masters


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            pin, setup = line.rstrip("\n").split("\t")[:2]
            slacks[pin] = float(setup)
    return slacks


def forms_of(library, gate_master, spare_masters):
    """Spare types that compute a gate's function, with the gate's inputs and
    tie levels on their pins, fewest ties first."""
    import itertools
    gate_inputs = sorted(p for p, d in library.directions[gate_master].items() if d == "input")
    gate_output = next(p for p in library.functions[gate_master])
    gate_function = library.evaluator(gate_master, gate_output)
    rows = list(itertools.product((0, 1), repeat=len(gate_inputs)))
    truth = [gate_function(dict(zip(gate_inputs, row)), 1) & 1 for row in rows]
    found = []
    for spare_master in sorted(spare_masters):
        functions = library.functions.get(spare_master, {})
        if len(functions) != 1 or library.kind(spare_master) != "logic":
            continue
        spare_output = next(iter(functions))
        spare_inputs = sorted(p for p, d in library.directions[spare_master].items() if d == "input")
        if len(spare_inputs) < len(gate_inputs):
            continue
        evaluate = library.evaluator(spare_master, spare_output)
        best = None
        choices = gate_inputs + ["1'b0", "1'b1"]
        for assignment in itertools.product(choices, repeat=len(spare_inputs)):
            if sorted(a for a in assignment if not a.startswith("1'b")) != gate_inputs:
                continue
            ties = sum(1 for a in assignment if a.startswith("1'b"))
            if best is not None and ties >= best[0]:
                continue
            good = True
            for row, expected in zip(rows, truth):
                values = dict(zip(gate_inputs, row))
                pins = {pin: (int(a[-1]) if a.startswith("1'b") else values[a])
                        for pin, a in zip(spare_inputs, assignment)}
                if evaluate(pins, 1) & 1 != expected:
                    good = False
                    break
            if good:
                best = (ties, dict(zip(spare_inputs, assignment)), spare_output)
        if best is not None:
            found.append((best[0], spare_master, best[1], best[2]))
    return sorted(found, key=lambda item: (item[0], item[1]))


def assign(argv):
    (old_path, new_path, lefs, libs, def_path, slacks_path, out_dir) = argv
    library, old, new = load_designs([old_path, new_path, lefs, libs])
    with open(os.path.join(out_dir, "region.json")) as handle:
        region = json.load(handle)
    mapped = Design(Netlist(os.path.join(out_dir, "region_mapped.v")), library, "mapped")
    places, masters = read_def_places(def_path)
    slacks = read_slacks(slacks_path)

    # Free spares by type: spare cells whose outputs drive nothing
    free = defaultdict(list)
    ties = {"1'b0": [], "1'b1": []}
    for name in old.kind:
        if not name.startswith(SPARE_PREFIX):
            continue
        master = old.netlist.instances[name][0]
        functions = library.functions.get(master, {})
        outputs = old.outputs_of[name]
        if not old.inputs_of[name] and functions:
            level = next(iter(functions.values())).strip()
            if level in ("0", "1") and outputs:
                ties[f"1'b{level}"].append(next(iter(outputs.values())))
            continue
        if any(old.loads.get(net) for net in outputs.values()):
            continue
        free[master].append(name)
    if not free:
        raise ValueError("no free spare cell in the layout")

    def spare_master(name):
        return old.netlist.instances[name][0]

    def position(name):
        if name not in places:
            raise ValueError(f"{name} has no place in the DEF")
        return places[name]

    def driver_place(net):
        driver = old.driver.get(net)
        if driver is None or driver[0] == "assign":
            return None
        return position(driver[0])

    # Gates of the mapped module; each may take any spare type that computes
    # its function with tie levels on the pins it leaves over. The added
    # registers take spare flops.
    gates = {}
    forms = {}
    for name, (master, _) in mapped.netlist.instances.items():
        if master not in forms:
            forms[master] = forms_of(library, master, list(free))
            if not forms[master]:
                raise ValueError(f"no free spare type computes {master}")
        gates[name] = master
    registers = {}
    for port, item in region["outputs"].items():
        if "register" in item:
            flop_masters = [m for m in free if library.kind(m) == "state"]
            if not flop_masters:
                raise ValueError("no free spare flop")
            registers[item["register"]] = flop_masters[0]
    for register, master in registers.items():
        gates[register] = master
        forms[master] = [(0, master, None, None)]

    def spare_types(name):
        return [form[1] for form in forms[gates[name]]]

    # Neighbours of each gate: fixed places (taps' drivers, sinks) and gates
    fixed = defaultdict(list)
    links = defaultdict(set)
    port_register = {}
    for port, item in region["inputs"].items():
        if "register" in item:
            port_register[port] = item["register"]

    def endpoint(net):
        """A gate or a fixed place that a mapped net stands for."""
        if net in port_register:
            return ("gate", port_register[net])
        if net in region["inputs"]:
            place = driver_place(region["inputs"][net]["candidates"][0])
            return ("place", place) if place else None
        driver = mapped.driver.get(net)
        if driver and driver[0] not in ("assign",):
            return ("gate", driver[0])
        return None

    output_drivers = {}
    for port, item in region["outputs"].items():
        net = port
        while mapped.driver.get(net, ("", ""))[0] == "assign":
            net = mapped.driver[net][1]
        output_drivers[port] = net
        source = endpoint(net)
        targets = []
        if "register" in item:
            targets.append(("gate", item["register"]))
        else:
            targets += [("place", position(sink[0])) for sink in item["sinks"]]
        if source is None:
            raise ValueError(f"output {port} is driven by no gate or input of the module")
        for target in targets:
            if source[0] == "gate":
                if target[0] == "gate":
                    links[source[1]].add(target[1])
                    links[target[1]].add(source[1])
                else:
                    fixed[source[1]].append(target[1])
            elif target[0] == "gate":
                fixed[target[1]].append(source[1])
    for name in mapped.netlist.instances:
        for pin, net in mapped.inputs_of[name].items():
            other = endpoint(net)
            if other is None:
                continue
            if other[0] == "gate":
                links[name].add(other[1])
                links[other[1]].add(name)
            else:
                fixed[name].append(other[1])

    # Criticality: slack of each gate in the module's own constraints, with
    # a fixed delay a gate, so that the gates after late inputs come first
    delays = {}
    with open(os.path.join(out_dir, "region.sdc")) as handle:
        for line in handle:
            match = re.match(r"set_(input|output)_delay -clock \S+ (-?[\d.]+) \[get_ports (\S+)\]", line)
            if match:
                delays[match.group(3)] = (match.group(1), float(match.group(2)))
    stage = 30.0
    arrival = {}

    def arrive(net):
        while mapped.driver.get(net, ("", ""))[0] == "assign":
            net = mapped.driver[net][1]
        if net in arrival:
            return arrival[net]
        driver = mapped.driver.get(net)
        if driver is None:
            value = delays.get(net, ("input", 0.0))[1]
        else:
            value = max([arrive(n) for n in mapped.inputs_of[driver[0]].values()] or [0.0]) + stage
        arrival[net] = value
        return value

    required = {}
    for port in region["outputs"]:
        net = output_drivers[port]
        limit = 1000.0 - delays.get(port, ("output", 0.0))[1]
        required[net] = min(required.get(net, 1e9), limit)
    for name in reversed(sorted(mapped.netlist.instances, key=lambda name: max(
            arrive(net) for net in mapped.outputs_of[name].values()))):
        for net in mapped.outputs_of[name].values():
            need = required.get(net, 1e9)
            for reader, _ in mapped.loads.get(net, []):
                if reader in mapped.netlist.instances:
                    for out_net in mapped.outputs_of[reader].values():
                        need = min(need, required.get(out_net, 1e9) - stage)
            required[net] = need
    critical = {name: 1e9 for name in gates}
    for name in mapped.netlist.instances:
        for net in mapped.outputs_of[name].values():
            critical[name] = min(critical[name], (required[net] - arrive(net)) / 1000.0)

    # Places: mean of neighbours, then each gate in order of criticality
    # takes the nearest free spare of its type and keeps its place
    place = {}
    all_fixed = [p for places_list in fixed.values() for p in places_list]
    centre = (sum(p[0] for p in all_fixed) // max(1, len(all_fixed)),
              sum(p[1] for p in all_fixed) // max(1, len(all_fixed)))
    for name in gates:
        place[name] = centre
    chosen = {}

    def relax():
        for _ in range(40):
            for name in gates:
                if name in chosen:
                    continue
                points = list(fixed[name]) + [place[other] for other in links[name]]
                if points:
                    place[name] = (sum(p[0] for p in points) // len(points),
                                   sum(p[1] for p in points) // len(points))

    order = sorted(gates, key=lambda name: (critical[name], name))
    for name in order:
        relax()
        options = [spare for kind in spare_types(name) for spare in free[kind]]
        if not options:
            raise ValueError(f"no free spare is left for {name} ({gates[name]})")
        x, y = place[name]
        best = min(options, key=lambda spare: (abs(position(spare)[0] - x) + abs(position(spare)[1] - y), spare))
        free[spare_master(best)].remove(best)
        chosen[name] = best
        place[name] = position(best)

    # Nets of the mapped module as gates and fixed places, weighted by the
    # criticality of the gates on them
    nets = []
    net_index = {}
    port_sinks = defaultdict(list)
    for port, item in region["outputs"].items():
        if "register" in item:
            port_sinks[output_drivers[port]].append(("gate", item["register"]))
        else:
            port_sinks[output_drivers[port]] += [("place", position(sink[0])) for sink in item["sinks"]]
    sources = set(mapped.driver) | set(region["inputs"])
    for net in sorted(sources):
        terms = []
        source = endpoint(net)
        if source is not None:
            terms.append(source)
        for reader, _ in mapped.loads.get(net, []):
            if reader in mapped.netlist.instances:
                terms.append(("gate", reader))
        terms += port_sinks.get(net, [])
        gate_terms = [term[1] for term in terms if term[0] == "gate"]
        if len(terms) < 2 or not gate_terms:
            continue
        worst = min(critical[name] for name in gate_terms)
        weight = 1.0 + max(0.0, 0.15 - worst) * 100.0
        net_index[net] = len(nets)
        nets.append((weight, terms))
    nets_of = defaultdict(list)
    for index, (_, terms) in enumerate(nets):
        for term in terms:
            if term[0] == "gate":
                nets_of[term[1]].append(index)

    def net_cost(index):
        weight, terms = nets[index]
        xs = [place[term[1]][0] if term[0] == "gate" else term[1][0] for term in terms]
        ys = [place[term[1]][1] if term[0] == "gate" else term[1][1] for term in terms]
        return weight * (max(xs) - min(xs) + max(ys) - min(ys))

    # Moves to free spares and swaps of gates of one type, while the
    # weighted wire length falls
    holder = {spare: name for name, spare in chosen.items()}
    radius = 60000
    for _ in range(30):
        gained = 0
        for name in sorted(gates):
            x, y = place[name]
            kinds = sorted(set(spare_types(name)))
            candidates = [spare for kind in kinds for spare in free[kind]]
            candidates += [chosen[other] for other in gates if other != name and spare_master(chosen[other]) in kinds
                           and spare_master(chosen[name]) in spare_types(other)]
            candidates = [spare for spare in candidates
                          if abs(position(spare)[0] - x) + abs(position(spare)[1] - y) <= radius]
            for spare in candidates:
                other = holder.get(spare)
                if other == name or (other is None and spare not in free[spare_master(spare)]):
                    continue
                if other and spare_master(chosen[name]) not in spare_types(other):
                    continue
                touched = set(nets_of[name]) | (set(nets_of[other]) if other else set())
                before = sum(net_cost(index) for index in touched)
                mine = chosen[name]
                place[name] = position(spare)
                if other:
                    place[other] = position(mine)
                after = sum(net_cost(index) for index in touched)
                if after < before - 1:
                    chosen[name] = spare
                    holder[spare] = name
                    if other:
                        chosen[other] = mine
                        holder[mine] = other
                    else:
                        del holder[mine]
                        free[spare_master(spare)].remove(spare)
                        free[spare_master(mine)].append(mine)
                    gained += before - after
                else:
                    place[name] = position(mine)
                    if other:
                        place[other] = position(spare)
        if gained == 0:
            break
    # Timing-driven moves and swaps. A gate's delay grows with the wire that
    # it drives and a tap's with the distance from its driver; the pins'
    # required times are those of the release layout.
    required_at = {pin: float(row[2]) for pin, row in read_table(slacks_path).items()}

    def unassign(net):
        while mapped.driver.get(net, ("", ""))[0] == "assign":
            net = mapped.driver[net][1]
        return net

    order_gates = sorted(mapped.netlist.instances, key=lambda name: max(
        arrive(net) for net in mapped.outputs_of[name].values()))
    gate_inputs = {name: [unassign(net) for net in mapped.inputs_of[name].values()] for name in order_gates}
    gate_output = {name: next(iter(mapped.outputs_of[name].values())) for name in order_gates}
    driver_gate = {net: name for name, net in gate_output.items()}
    checks = []
    for port, item in region["outputs"].items():
        net = output_drivers[port]
        if net not in driver_gate:
            continue
        if "register" in item:
            checks.append((driver_gate[net], 1000.0 - delays.get(port, ("output", 0.0))[1],
                           ("gate", item["register"])))
        else:
            for sink in item["sinks"]:
                checks.append((driver_gate[net], required_at[f"{sink[0]}/{sink[1]}"], ("place", position(sink[0]))))

    def span(a, b):
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000.0

    def timing():
        arrival_of = {}
        for name in order_gates:
            latest = 0.0
            for net in gate_inputs[name]:
                if net in driver_gate:
                    latest = max(latest, arrival_of[driver_gate[net]])
                elif net in port_register:
                    latest = max(latest, delays[net][1] + 2.0 * span(place[port_register[net]], place[name]))
                elif net in region["inputs"]:
                    source = endpoint(net)
                    wire = 2.0 * span(source[1], place[name]) if source else 0.0
                    latest = max(latest, delays.get(net, ("input", 0.0))[1] + wire)
            index = net_index.get(gate_output[name])
            wire = net_cost(index) / nets[index][0] / 1000.0 if index is not None else 0.0
            arrival_of[name] = latest + 20.0 + 3.0 * wire
        worst, total, soft = 1e9, 0.0, 0.0
        for name, need, _ in checks:
            slack = need - arrival_of[name]
            worst = min(worst, slack)
            total += max(0.0, -slack)
            soft += max(0.0, 40.0 - slack)
        return worst, total, soft

    def timing_cost():
        worst, total, soft = timing()
        return 10.0 * total + soft + 0.02 * sum(net_cost(index) / nets[index][0] for index in range(len(nets))) / 1000.0

    cost = timing_cost()
    print(f"derive_spares: estimated worst slack {timing()[0]:.0f} ps before the timing-driven moves")
    for _ in range(6):
        improved = False
        for name in sorted(gates):
            kinds = sorted(set(spare_types(name)))
            x, y = place[name]
            pool = [spare for kind in kinds for spare in free[kind]]
            pool += [chosen[other] for other in gates if other != name and spare_master(chosen[other]) in kinds]
            pool = sorted(pool, key=lambda spare: abs(position(spare)[0] - x) + abs(position(spare)[1] - y))[:16]
            for spare in pool:
                other = holder.get(spare)
                if other == name or (other is None and spare not in free[spare_master(spare)]):
                    continue
                if other and spare_master(chosen[name]) not in spare_types(other):
                    continue
                mine = chosen[name]
                place[name] = position(spare)
                if other:
                    place[other] = position(mine)
                trial = timing_cost()
                if trial < cost - 0.01:
                    cost = trial
                    improved = True
                    chosen[name] = spare
                    holder[spare] = name
                    if other:
                        chosen[other] = mine
                        holder[mine] = other
                    else:
                        del holder[mine]
                        free[spare_master(spare)].remove(spare)
                        free[spare_master(mine)].append(mine)
                else:
                    place[name] = position(mine)
                    if other:
                        place[other] = position(spare)
        if not improved:
            break
    print(f"derive_spares: estimated worst slack {timing()[0]:.0f} ps after the timing-driven moves")
    wire = sum(net_cost(index) / nets[index][0] for index in range(len(nets)))
    print(f"derive_spares: {wire / 1000.0:.0f} um of region wire by half perimeter")
    used = defaultdict(list)
    for name, spare in chosen.items():
        used[spare.split("_")[1]].append(spare_master(spare))

    # Connections of the chosen spares
    new_nets = {}

    def net_of(net, reader):
        """The layout net that a mapped net becomes at the given reader."""
        if net in ("1'b0", "1'b1"):
            if not ties[net]:
                raise ValueError(f"no tie net of {net}")
            x, y = position(reader)
            return min(ties[net], key=lambda tie: abs(driver_place(tie)[0] - x) + abs(driver_place(tie)[1] - y))
        if net in port_register:
            return new_nets.setdefault(("state", net), f"eco_{port_register[net]}_QN")
        if net in region["inputs"]:
            x, y = position(reader)
            candidates = region["inputs"][net]["candidates"]
            placed_candidates = [c for c in candidates if driver_place(c)]
            if not placed_candidates:
                return candidates[0]
            return min(placed_candidates,
                       key=lambda c: abs(driver_place(c)[0] - x) + abs(driver_place(c)[1] - y))
        while mapped.driver.get(net, ("", ""))[0] == "assign":
            net = mapped.driver[net][1]
            return net_of(net, reader)
        return new_nets.setdefault(("node", net), f"eco_net_{len(new_nets)}")

    spare_pins = []
    for name, (master, _) in sorted(mapped.netlist.instances.items()):
        spare = chosen[name]
        form = next(form for form in forms[master] if form[1] == spare_master(spare))
        _, _, pin_map, output_pin = form
        for pin, source in sorted(pin_map.items()):
            net = source if source.startswith("1'b") else mapped.inputs_of[name][source]
            spare_pins.append((spare, pin, net_of(net, spare)))
        for net in mapped.outputs_of[name].values():
            spare_pins.append((spare, output_pin, net_of(net, spare)))
    rewired = []
    added = []
    for port, item in sorted(region["outputs"].items()):
        if "register" in item:
            spare = chosen[item["register"]]
            data = net_of(output_drivers[port], spare)
            output = new_nets.setdefault(("state", next(p for p, r in port_register.items()
                                                        if r == item["register"])),
                                         f"eco_{item['register']}_QN")
            added.append((spare, item["register"], data, output))
            continue
        for sink_name, sink_pin, old_net in item["sinks"]:
            rewired.append((sink_name, sink_pin, old_net, net_of(output_drivers[port], sink_name)))

    # =========================================================================
    # Check of the edits
    # =========================================================================

    patched = Netlist.__new__(Netlist)
    patched.inputs = old.netlist.inputs
    patched.outputs = old.netlist.outputs
    patched.assigns = old.netlist.assigns
    patched.escaped = old.netlist.escaped
    patched.instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                         for name, (master, pins) in old.netlist.instances.items()}

    def connect(name, pin, net):
        master, pins = patched.instances[name]
        if pin in pins:
            pins[pin] = [net]
            return
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            bits[len(bits) - 1 - int(match.group(2))] = net
            return
        pins[pin] = [net]

    for spare, pin, net in spare_pins:
        connect(spare, pin, net)
    for name, pin, old_net, net in rewired:
        connect(name, pin, net)
    for spare, register, data, output in added:
        connect(spare, "D", data)
        connect(spare, "QN", output)
    check = Design(patched, library, "patched")
    rename = {}
    for spare, register, _, _ in added:
        for pin in new.outputs_of[register]:
            rename[("out", spare, pin)] = ("out", register, pin)
    new_points = new.compare_points()
    check_points = check.compare_points()
    for spare, register, _, _ in added:
        for key in list(check_points):
            if key[0] == "in" and key[1] == spare:
                check_points[("in", register, key[2])] = check_points.pop(key)
    keys = sorted({rename.get(key, key) for key in check.cut_points().values()} | set(new.cut_points().values()))
    wrong = set()
    for number in range(2):
        drawn = draw(keys, 1000 + number)
        check_values = check.simulate(lambda key: drawn[rename.get(key, key)])
        new_values = new.simulate(drawn.__getitem__)
        for key, net in new_points.items():
            if key not in check_points or new_values[net] != check_values[check_points[key]]:
                wrong.add(key)
    if wrong:
        for key in sorted(wrong)[:20]:
            print(f"derive_spares: edited netlist differs at {key}")
        sys.exit(f"derive_spares: the edits leave {len(wrong)} points different from the new synthesis")
    print(f"derive_spares: the edited netlist matches the new synthesis at all {len(new_points)} points "
          f"on {2 * PATTERNS} further patterns")

    # =========================================================================
    # Outputs
    # =========================================================================

    def tcl(name):
        name = re.sub(r"([\[\]])", r"\\\1", name) if name in old.netlist.escaped else name
        return "{" + name + "}"

    with open(os.path.join(out_dir, "patch.tcl"), "w") as out:
        out.write("# Generated by eco/derive_spares.py from the layout's netlist and the new synthesis\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(set(new_nets.values())):
            out.write(f"    {tcl(net)}\n")
        out.write("}\nset eco_spare_pins {\n")
        for spare, pin, net in spare_pins:
            out.write(f"    {{{tcl(spare)} {pin} {tcl(net)}}}\n")
        out.write("}\nset eco_rewired_pins {\n")
        for name, pin, old_net, net in rewired:
            out.write(f"    {{{tcl(name)} {pin} {tcl(old_net)} {tcl(net)}}}\n")
        out.write("}\nset eco_added_flops {\n")
        for spare, register, data, output in added:
            out.write(f"    {{{tcl(spare)} {tcl(register)} {tcl(data)} {tcl(output)}}}\n")
        out.write("}\n")

    by_group = {group: dict(sorted({m: masters_used.count(m) for m in masters_used}.items()))
                for group, masters_used in sorted(used.items())}
    left = defaultdict(lambda: defaultdict(int))
    for master, names in free.items():
        for name in names:
            left[name.split("_")[1]][master] += 1
    summary = {
        "patterns": PATTERNS,
        "changed_points": region["changed_points"],
        "added_registers": [{"register": register, "spare": spare} for spare, register, _, _ in added],
        "spares_used": len(chosen),
        "spares_used_by_group": by_group,
        "spares_left_by_group": {group: dict(sorted(counts.items())) for group, counts in sorted(left.items())},
        "gates": {name: {"function": gates[name], "spare": chosen[name], "master": spare_master(chosen[name]),
                         "slack_ns": None if critical[name] >= 1e9 else critical[name]}
                  for name in sorted(gates)},
        "pins_rewired": len(rewired),
        "new_nets": len(set(new_nets.values())),
    }
    with open(os.path.join(out_dir, "patch.json"), "w") as out:
        json.dump(summary, out, indent=1)
        out.write("\n")
    print(f"derive_spares: {len(chosen)} spares used in {len(used)} groups, {len(rewired)} pins rewired, "
          f"{len(set(new_nets.values()))} new nets")


if __name__ == "__main__":
    stages = {"cone": (cone, 6), "constraints": (constraints, 3), "assign": (assign, 7)}
    if len(sys.argv) < 2 or sys.argv[1] not in stages or len(sys.argv) != stages[sys.argv[1]][1] + 2:
        sys.exit(__doc__)
    stages[sys.argv[1]][0](sys.argv[2:])
