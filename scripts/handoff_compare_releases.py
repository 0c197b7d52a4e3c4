#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_compare_releases.py  Two releases' hand-off sets at the block boundary
# -----------------------------------------------------------------------------
import argparse
import bisect
import filecmp
import os
import re
import sys
from decimal import Decimal

CORNERS = ["ss", "tt", "ff"]
MODES = ["func", "shift"]
LISTED_ARCS = 10
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
COPIED = ["thermal_process_monitor.lef", "thermal_process_monitor.v"] + \
         [f"thermal_process_monitor_{corner}.lib" for corner in CORNERS]

parser = argparse.ArgumentParser()
parser.add_argument("old", help="hand-off folder of the earlier release")
parser.add_argument("new", help="hand-off folder of the later release")
parser.add_argument("--top", default="acanthus_tlp")
args = parser.parse_args()

# The boundary items pass or fail. Timing items are listed as SAME or CHANGED
# and never fail, because any change of the routed block moves them.
verdicts = []


def verdict(word, item, message):
    verdicts.append(word)
    print(f"{word} {item}: {message}")


def path_of(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ValueError(f"no {name} in {folder}")
    return path


def ps(value):
    return f"{value:+.2f}"


# =============================================================================
# Abstract
# =============================================================================

def read_lef(path):
    header = []
    comments = []
    macro = {}
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = "header"
    for number, raw in enumerate(open(path), 1):
        text, _, comment = raw.partition("#")
        if comment.strip():
            comments.append(comment.strip())
        words = text.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if section == "header":
            if keyword == "MACRO":
                if words[1:] != [args.top]:
                    raise ValueError(f"{path} line {number}: macro {words[1:]}, not {args.top}")
                section = "macro"
            else:
                header.append(" ".join(words))
        elif section == "macro":
            if keyword == "PIN":
                pin = pins.setdefault(words[1], {"DIRECTION": None, "USE": None, "shapes": set()})
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END":
                section = "done"
            else:
                macro[keyword] = " ".join(words[1:])
        elif section == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE"):
                pin[keyword] = " ".join(words[1:])
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                pin["shapes"].add((layer, keyword, tuple(Decimal(value) for value in words[1:])))
            elif keyword == "END" and len(words) == 2:
                section = "macro"
            elif keyword not in ("PORT", "END"):
                raise ValueError(f"{path} line {number}: cannot read '{raw.strip()}'")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, set())
            elif keyword in ("RECT", "POLYGON"):
                obstructions[layer].add((keyword, tuple(Decimal(value) for value in words[1:])))
            elif keyword == "END":
                section = "macro"
            else:
                raise ValueError(f"{path} line {number}: cannot read '{raw.strip()}'")
        elif keyword != "END":
            raise ValueError(f"{path} line {number}: '{raw.strip()}' after the macro")
    if section != "done" or not pins:
        raise ValueError(f"{path}: no complete macro {args.top}")
    return {"header": header, "comments": comments, "macro": macro, "pins": pins, "obstructions": obstructions}


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare_abstract():
    try:
        old = read_lef(path_of(args.old, f"{args.top}.lef"))
        new = read_lef(path_of(args.new, f"{args.top}.lef"))
    except (OSError, ValueError) as error:
        verdict("FAIL", "abstract", f"cannot be compared: {error}")
        return

    # Size and macro statements
    old_size = old["macro"].get("SIZE", "none").replace(" BY ", " x ")
    new_size = new["macro"].get("SIZE", "none").replace(" BY ", " x ")
    if old_size != new_size:
        verdict("FAIL", "abstract_size", f"{old_size} um in {args.old}, {new_size} um in {args.new}")
    else:
        verdict("PASS", "abstract_size", f"{old_size} um in both")
    statements = [f"{key} {old['macro'].get(key)} against {new['macro'].get(key)}"
                  for key in sorted(set(old["macro"]) | set(new["macro"]))
                  if key != "SIZE" and old["macro"].get(key) != new["macro"].get(key)]
    statements += [f"header '{line}' in one set only" for line in set(old["header"]) ^ set(new["header"])]
    changed_comments = len(set(old["comments"]) ^ set(new["comments"]))
    if statements:
        verdict("FAIL", "abstract_macro", f"{len(statements)} statements differ, first {'; '.join(statements[:3])}")
    else:
        verdict("PASS", "abstract_macro", f"{', '.join(sorted(old['macro']))} and {len(old['header'])} header "
                f"statements equal; {changed_comments} comment lines differ and are not compared")

    # Pins
    problems = []
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            problems.append(f"{name} only in {args.old}")
            continue
        if name not in old["pins"]:
            problems.append(f"{name} only in {args.new}")
            continue
        before, after = old["pins"][name], new["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if before.get(key) != after.get(key):
                problems.append(f"{name} {key} {before.get(key)} against {after.get(key)}")
        if before["shapes"] != after["shapes"]:
            gone = sorted(shape_text(shape) for shape in before["shapes"] - after["shapes"])
            added = sorted(shape_text(shape) for shape in after["shapes"] - before["shapes"])
            problems.append(f"{name} {', '.join(gone[:2])} in {args.old}, {', '.join(added[:2])} in {args.new}")
    shapes = sum(len(pin["shapes"]) for pin in old["pins"].values())
    if problems:
        verdict("FAIL", "abstract_pins", f"{len(problems)} pins differ, first {'; '.join(problems[:3])}")
    else:
        verdict("PASS", "abstract_pins", f"{len(old['pins'])} pins with {shapes} shapes, equal in name, "
                "direction, use, layer and shape")

    # Obstructions
    problems = []
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"])):
        before = old["obstructions"].get(layer, set())
        after = new["obstructions"].get(layer, set())
        if before != after:
            problems.append(f"{layer} {len(before - after)} rectangles only in {args.old}, "
                            f"{len(after - before)} only in {args.new}")
    boxes = sum(len(boxes) for boxes in old["obstructions"].values())
    if problems:
        verdict("FAIL", "abstract_obstructions", f"{len(problems)} layers differ, {'; '.join(problems)}")
    else:
        verdict("PASS", "abstract_obstructions", f"{boxes} rectangles on {', '.join(sorted(old['obstructions']))}"
                " equal")


# =============================================================================
# Liberty
# =============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def statements(group):
        while position < len(tokens):
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(unquote(take()))
                if tokens[position] == ";":
                    take()
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                values = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        values.append(unquote(token))
                take()
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, values)
                    group.groups.append(child)
                    statements(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take()
                    group.attributes[name] = values
            else:
                raise ValueError(f"{path}: unexpected '{mark}' after '{name}'")

    root = Group("file", [])
    try:
        statements(root)
    except IndexError:
        raise ValueError(f"{path}: ends inside a group")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_of(group, templates):
    if group.names and group.names[0] != "scalar" and group.names[0] not in templates:
        raise ValueError(f"no template {group.names[0]}")
    template = templates.get(group.names[0] if group.names else "scalar", {})
    index_1 = numbers(group.get("index_1", [template.get("index_1", "0")])[0])
    index_2 = numbers(group.get("index_2", [template.get("index_2", "0")])[0])
    rows = [numbers(row) for row in group.get("values", [])]
    if not rows:
        raise ValueError(f"{group.kind} without values")
    if len(rows) == 1 and len(rows[0]) == len(index_1) and len(index_1) > 1:
        rows = [[value] for value in rows[0]]
        index_2 = [0.0]
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise ValueError(f"{group.kind} of {len(rows)} rows does not fit its {len(index_1)} x {len(index_2)} index")
    return index_1, index_2, rows


def along(index, value):
    # Neighbours and weight on one axis, extrapolated past either end
    if len(index) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def look_up(table, first, second):
    index_1, index_2, rows = table
    low_1, high_1, weight_1 = along(index_1, first)
    low_2, high_2, weight_2 = along(index_2, second)
    near = rows[low_1][low_2] + (rows[low_1][high_2] - rows[low_1][low_2]) * weight_2
    far = rows[high_1][low_2] + (rows[high_1][high_2] - rows[high_1][low_2]) * weight_2
    return near + (far - near) * weight_1


def read_model(path):
    library = read_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.names[0]] = {key: value[0] for key, value in group.attributes.items()
                                         if key.startswith("index_")}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].names != [args.top]:
        raise ValueError(f"{path}: expected the one cell {args.top}")
    pins = {}
    arcs = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else [child for child in group.groups if child.kind == "pin"] \
            if group.kind == "bus" else []
        for pin in members:
            name = pin.names[0]
            pins[name] = {key: value for key, value in pin.attributes.items()
                          if "capacitance" in key or key == "direction"}
            for timing in (child for child in pin.groups if child.kind == "timing"):
                key = (name, timing.get("related_pin", "-"), timing.get("timing_type", "combinational"),
                       timing.get("timing_sense", "-"), timing.get("sdf_cond", "-"), timing.get("when", "-"))
                if key in arcs:
                    raise ValueError(f"{path}: two timing groups for {key}")
                try:
                    arcs[key] = {table.kind: table_of(table, templates) for table in timing.groups
                                 if table.kind in TABLES}
                except ValueError as error:
                    raise ValueError(f"{path}: {name} from {key[1]}: {error}")
    if not arcs:
        raise ValueError(f"{path}: no timing arcs")
    return pins, arcs


def arc_text(key):
    pin, related, timing_type, sense, condition, when = key
    text = f"{pin} {timing_type} from {related}"
    if sense != "-":
        text += f" {sense}"
    if condition != "-":
        text += f" sdf_cond {condition}"
    if when != "-":
        text += f" when {when}"
    return text


def table_difference(old, new):
    # Largest difference over the earlier release's index points, with the
    # later release's table read at each of them
    worst = (0.0, None, None, None)
    same_index = old[0] == new[0] and old[1] == new[1]
    for row, first in enumerate(old[0]):
        for column, second in enumerate(old[1]):
            before = old[2][row][column]
            after = new[2][row][column] if same_index else look_up(new, first, second)
            if worst[1] is None or abs(after - before) > abs(worst[0]):
                worst = (after - before, (first, second), before, after)
    return worst, same_index


def compare_models(corner):
    item = f"model_{corner}"
    try:
        old_pins, old_arcs = read_model(path_of(args.old, f"{args.top}_{corner}.lib"))
        new_pins, new_arcs = read_model(path_of(args.new, f"{args.top}_{corner}.lib"))
    except (OSError, ValueError) as error:
        verdict("FAIL", item, f"cannot be compared: {error}")
        return

    # Pins of the model
    directions = [f"{name} {old_pins.get(name, {}).get('direction')} against "
                  f"{new_pins.get(name, {}).get('direction')}"
                  for name in sorted(set(old_pins) | set(new_pins))
                  if old_pins.get(name, {}).get("direction") != new_pins.get(name, {}).get("direction")]
    if directions:
        verdict("FAIL", f"model_pins_{corner}", f"{len(directions)} pins differ, first {'; '.join(directions[:3])}")
    else:
        verdict("PASS", f"model_pins_{corner}", f"{len(old_pins)} pins equal in name and direction")

    # Arcs
    results = []
    regridded = 0
    tables = 0
    changed_tables = []
    for key in sorted(set(old_arcs) & set(new_arcs)):
        for kind in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            if kind not in old_arcs[key] or kind not in new_arcs[key]:
                changed_tables.append(f"{arc_text(key)} {kind}")
                continue
            (difference, point, before, after), same_index = table_difference(old_arcs[key][kind],
                                                                               new_arcs[key][kind])
            tables += 1
            regridded += not same_index
            results.append((abs(difference), difference, key, kind, point, before, after))
    only_old = sorted(set(old_arcs) - set(new_arcs))
    only_new = sorted(set(new_arcs) - set(old_arcs))
    results.sort(key=lambda result: (-result[0], result[2], result[3]))
    per_arc = {}
    for result in results:
        per_arc.setdefault(result[2], result)
    ranked = sorted(per_arc.values(), key=lambda result: (-result[0], result[2]))
    moved = [result for result in ranked if result[0] >= 0.005]
    large = [result for result in moved if result[0] >= 1.0]

    summary = (f"{len(per_arc)} arcs in both ({tables} tables, {regridded} on a changed index, read at the "
               f"earlier points), {len(moved)} arcs moved by 0.01 ps or more, {len(large)} of them by 1 ps or more")
    if only_old or only_new or changed_tables:
        summary += (f", {len(only_old)} arcs only in {args.old}, {len(only_new)} only in {args.new}, "
                    f"{len(changed_tables)} tables in one set only")
    if moved:
        summary += f", largest {ps(ranked[0][1])} ps at {arc_text(ranked[0][2])} {ranked[0][3]}"
    verdict("CHANGED" if moved or only_old or only_new or changed_tables else "SAME", item, summary)
    for key in only_old[:LISTED_ARCS]:
        print(f"  only in {args.old}: {arc_text(key)}")
    for key in only_new[:LISTED_ARCS]:
        print(f"  only in {args.new}: {arc_text(key)}")

    if moved:
        rows = [("Arc", "Table", "Index point", "Earlier (ps)", "Later (ps)", "Difference (ps)")]
        for _, difference, key, kind, point, before, after in moved[:LISTED_ARCS]:
            rows.append((arc_text(key), kind, f"{point[0]:g}, {point[1]:g}", f"{before:.2f}", f"{after:.2f}",
                         ps(difference)))
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        rule = "  " + "  ".join("=" * width for width in widths)
        print(f"  Largest arc differences, {corner}, later less earlier")
        print(rule)
        for number, row in enumerate(rows):
            print("  " + "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
            if number == 0:
                print(rule)
        print(rule)

    # Pin capacitance
    changes = []
    for name in sorted(set(old_pins) & set(new_pins)):
        largest = 0.0
        for attribute in set(old_pins[name]) | set(new_pins[name]):
            if "capacitance" not in attribute:
                continue
            before = old_pins[name].get(attribute, [])
            after = new_pins[name].get(attribute, [])
            before_values = numbers(before if isinstance(before, str) else ",".join(before))
            after_values = numbers(after if isinstance(after, str) else ",".join(after))
            if len(before_values) != len(after_values):
                largest = float("inf")
                continue
            largest = max([largest] + [abs(a - b) for a, b in zip(before_values, after_values)])
        if largest > 0:
            changes.append((largest, name, old_pins[name].get("capacitance"), new_pins[name].get("capacitance")))
    changes.sort(key=lambda change: (-change[0], change[1]))
    if changes:
        verdict("CHANGED", f"capacitance_{corner}",
                f"{len(changes)} of {len(old_pins)} pins differ, largest {changes[0][0]:.4f} fF at {changes[0][1]}")
        for largest, name, before, after in changes[:LISTED_ARCS]:
            print(f"  {name}: capacitance {before} against {after} fF, largest difference {largest:.4f} fF")
    else:
        verdict("SAME", f"capacitance_{corner}", f"{len(old_pins)} pins, every capacitance equal")


# =============================================================================
# Stand-alone SDCs
# =============================================================================

DELAY = re.compile(r"^set_(input|output)_delay\s+-clock\s+(\S+)\s+(-min|-max)\s+(-?[\d.]+)\s+(.*)$")
REFERENCE = re.compile(r"^#\s*(\S+) reaches (\S+) at (-?[\d.]+) ps early and (-?[\d.]+) ps late")


def read_sdc(path):
    delays = {}
    others = []
    references = {}
    for raw in open(path):
        line = raw.strip()
        match = REFERENCE.match(line)
        if match:
            references[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
            continue
        if not line or line.startswith("#"):
            continue
        match = DELAY.match(line)
        if match:
            kind, clock, edge, value, ports = match.groups()
            delays[(kind, clock, edge, ports)] = float(value)
        else:
            others.append(line)
    return delays, others, references


def compare_sdc(mode, corner):
    item = f"sdc_{mode}_{corner}"
    try:
        old_delays, old_others, old_references = read_sdc(path_of(args.old, f"{args.top}_{mode}_{corner}.sdc"))
        new_delays, new_others, new_references = read_sdc(path_of(args.new, f"{args.top}_{mode}_{corner}.sdc"))
    except (OSError, ValueError) as error:
        verdict("FAIL", item, f"cannot be compared: {error}")
        return
    lines = sorted(set(old_others) ^ set(new_others))
    unmatched = sorted(set(old_delays) ^ set(new_delays))
    shifts = {}
    for key in sorted(set(old_delays) & set(new_delays)):
        difference = new_delays[key] - old_delays[key]
        if abs(difference) >= 0.0005:
            shifts.setdefault(key[:3], []).append(difference)
    moved = sum(len(values) for values in shifts.values())
    summary = f"{moved} of {len(old_delays)} port delays differ"
    if unmatched:
        summary += f", {len(unmatched)} in one set only"
    if lines:
        summary += f", {len(lines)} other lines differ"
    verdict("CHANGED" if moved or unmatched or lines else "SAME", item, summary)
    for clock in sorted(set(old_references) | set(new_references)):
        before = old_references.get(clock)
        after = new_references.get(clock)
        if before != after:
            print(f"  {clock} reference: {before} in {args.old}, {after} in {args.new}")
    for (kind, clock, edge), values in sorted(shifts.items()):
        print(f"  {kind} delays of {clock} {edge}: {len(values)} differ, "
              f"{ps(min(values))} to {ps(max(values))} ps")
    for key in unmatched[:LISTED_ARCS]:
        print(f"  only in {args.old if key in old_delays else args.new}: set_{key[0]}_delay {key[1]} {key[2]} "
              f"{key[3]}")
    for line in lines[:LISTED_ARCS]:
        print(f"  only in {args.old if line in old_others else args.new}: {line}")


# =============================================================================
# Netlists
# =============================================================================

def read_ports(path):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no module {args.top}")
    order = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    if set(order) != set(ports):
        raise ValueError(f"{path}: header and declarations name different ports")
    return order, ports


def compare_netlist(suffix):
    item = f"ports_{suffix.split('.')[0]}"
    try:
        old_order, old_ports = read_ports(path_of(args.old, f"{args.top}.{suffix}"))
        new_order, new_ports = read_ports(path_of(args.new, f"{args.top}.{suffix}"))
    except (OSError, ValueError) as error:
        verdict("FAIL", item, f"cannot be compared: {error}")
        return
    problems = [f"{name} {old_ports.get(name)} against {new_ports.get(name)}"
                for name in sorted(set(old_ports) | set(new_ports)) if old_ports.get(name) != new_ports.get(name)]
    if old_order != new_order and not problems:
        problems.append("ports in another order")
    if problems:
        verdict("FAIL", item, f"{len(problems)} ports differ, first {'; '.join(problems[:3])}")
    else:
        verdict("PASS", item, f"{len(old_ports)} ports equal in order, direction and width")


def compare_copies():
    different = []
    for name in COPIED:
        try:
            if not filecmp.cmp(path_of(args.old, name), path_of(args.new, name), shallow=False):
                different.append(name)
        except (OSError, ValueError) as error:
            verdict("FAIL", "monitor_views", f"cannot be compared: {error}")
            return
    if different:
        verdict("CHANGED", "monitor_views", f"{len(different)} copied views differ: {', '.join(different)}")
    else:
        verdict("SAME", "monitor_views", f"{len(COPIED)} copied views equal byte for byte")


# =============================================================================
# Comparison
# =============================================================================

print(f"handoff_compare_releases: {args.old} against {args.new}")
compare_abstract()
compare_netlist("v")
compare_netlist("pg.v")
for corner in CORNERS:
    compare_models(corner)
for mode in MODES:
    for corner in CORNERS:
        compare_sdc(mode, corner)
compare_copies()

failed = verdicts.count("FAIL")
changed = verdicts.count("CHANGED")
print(f"handoff_compare_releases: {verdicts.count('PASS')} passed, {failed} failed, {changed} changed, "
      f"{verdicts.count('SAME')} same")
sys.exit(1 if failed else 0)
