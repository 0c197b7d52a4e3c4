#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_spares.py  Spare cell groups of a placed DEF
# -----------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys
from collections import defaultdict

MINIMUM_GROUPS = 30
SHARE_PERCENT = (0.5, 1.5)
LANDING_UM = 3.0
SPREAD_UM = 5.0

SPARE_CELL = re.compile(r"^spare_(g\d+|lane(\d+))_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(g\d+|lane\d+)_(high|low)_(\d+)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")


class Unreadable(Exception):
    pass


# =============================================================================
# Readers
# =============================================================================

def read_settings(path):
    values = {}
    lines = iter(open(path).read().splitlines())
    for line in lines:
        match = re.match(r"^set\s+(spare_\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value == "{":
            body = []
            for inner in lines:
                if inner.strip() == "}":
                    break
                body.append(inner)
            else:
                raise Unreadable(f"{path}: {name} is not closed")
            value = body
        elif value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        values[name] = value
    needed = ("spare_cells", "spare_tie_high", "spare_tie_low", "spare_tie_fanout", "spare_reach",
              "spare_pitch_x", "spare_pitch_y", "spare_offset_x", "spare_offset_y",
              "spare_lane_sources", "spare_lane_sinks")
    missing = [name for name in needed if name not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")

    composition = []
    for line in values["spare_cells"]:
        if not line.strip() or line.strip().startswith("#"):
            continue
        match = re.match(r"^\s*([a-z0-9]+)\s+(\S+)\s+(\d+)\s+\{([^}]*)\}\s*$", line)
        if not match:
            raise Unreadable(f"{path}: spare_cells line not understood: {line.strip()}")
        label, master, count, high = match.groups()
        composition.append((label, master, int(count), set(high.split())))
    if not composition:
        raise Unreadable(f"{path}: spare_cells is empty")
    values["spare_cells"] = composition
    return values


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "inputs": set(), "outputs": set()}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        macro["inputs"].add(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        macro["outputs"].add(pin["name"])
                pin = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [macro["name"]]:
                if macro["size"] is None:
                    raise Unreadable(f"{path}: macro {macro['name']} has no size")
                macro = None
    if not masters:
        raise Unreadable("no macro in the LEF files")
    return masters


def statements(stream, section):
    """Statements of a DEF section, each cut at its first '+' unless whole"""
    text = []
    cut = False
    for line in stream:
        if line.startswith(f"END {section}"):
            return
        stripped = line.strip()
        if not cut:
            if section == "NETS" and " + " in f" {stripped} ":
                text.append(stripped.split("+", 1)[0])
                cut = True
            else:
                text.append(stripped)
        if stripped.endswith(";"):
            statement = " ".join(text).rstrip(";").strip()
            text = []
            cut = False
            if statement.startswith("-"):
                yield statement
    raise Unreadable(f"no END {section}")


def read_def(path, masters):
    units = None
    rows = []
    cells = {}
    nets = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                for statement in statements(stream, "COMPONENTS"):
                    name, master = statement.split()[1:3]
                    name = name.replace("\\", "")
                    if master not in masters:
                        raise Unreadable(f"component {name} of unknown master {master}")
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    cells[name] = {"master": master, "placed": place is not None,
                                   "origin": (int(place.group(2)), int(place.group(3))) if place else None,
                                   "orient": place.group(4) if place else None}
            elif words[0] == "NETS":
                for statement in statements(stream, "NETS"):
                    name = statement.split()[1].replace("\\", "")
                    pins = [(cell.replace("\\", ""), pin)
                            for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
                    nets[name] = pins
    if units is None or not cells or not nets or not rows:
        raise Unreadable(f"{path}: no UNITS, ROW, COMPONENTS or NETS")
    for name, cell in cells.items():
        if not cell["placed"]:
            continue
        width, height = masters[cell["master"]]["size"]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = cell["origin"]
        cell["centre"] = (x / units + width / 2, y / units + height / 2)
    heights = sorted({y for x, y, count, step in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core_right = max(x + count * step for x, y, count, step in rows) / units
    core_top = (heights[-1] + row_height) / units
    return cells, nets, core_right, core_top


# =============================================================================
# Class decode of each lane
# =============================================================================

def class_decode_centres(cells, nets, masters, sources, sinks):
    pin_nets = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            pin_nets[(cell, pin)] = net

    def sequential(cell):
        master = masters[cells[cell]["master"]]
        return master["class"].startswith("BLOCK") or SEQUENTIAL.match(master["name"]) is not None

    def cone(starts, forward):
        seen = set()
        todo = []
        for cell in starts:
            master = masters[cells[cell]["master"]]
            pins = master["outputs"] if forward else {"D"}
            todo += [pin_nets[(cell, pin)] for pin in pins if (cell, pin) in pin_nets]
        while todo:
            for cell, pin in nets[todo.pop()]:
                if cell == "PIN" or cell not in cells or cell in seen or sequential(cell):
                    continue
                master = masters[cells[cell]["master"]]
                if pin not in (master["inputs"] if forward else master["outputs"]):
                    continue
                seen.add(cell)
                onward = master["outputs"] if forward else master["inputs"]
                todo += [pin_nets[(cell, other)] for other in onward if (cell, other) in pin_nets]
        return seen

    lane_sources = defaultdict(list)
    lane_sinks = defaultdict(list)
    for name in cells:
        match = re.match(sources, name)
        if match:
            lane_sources[int(match.group(1))].append(name)
        match = re.match(sinks, name)
        if match:
            lane_sinks[int(match.group(1))].append(name)
    centres = {}
    for lane in sorted(lane_sources):
        decode = cone(lane_sources[lane], True) & cone(lane_sinks[lane], False)
        if not any(cells[cell]["placed"] for cell in decode):
            centres[lane] = None
            continue
        points = [cells[cell]["centre"] for cell in decode if cells[cell]["placed"]]
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        centres[lane] = (xs[len(xs) // 2], ys[len(ys) // 2])
    return centres


# =============================================================================
# Checks
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="*", help="cell and macro LEFs, else CELL_LEFS and MACRO_LEFS")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    lefs = args.lefs or (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()
    if not lefs:
        raise Unreadable("no LEF files given and no CELL_LEFS or MACRO_LEFS")
    settings = read_settings(args.settings)
    masters = read_lefs(lefs)
    cells, nets, core_right, core_top = read_def(args.def_file, masters)
    reach = float(settings["spare_reach"])
    fanout_limit = int(settings["spare_tie_fanout"])
    tie_masters = {"high": settings["spare_tie_high"], "low": settings["spare_tie_low"]}
    kinds = {label: (master, count, high) for label, master, count, high in settings["spare_cells"]}
    for master, count, high in kinds.values():
        if master not in masters:
            raise Unreadable(f"spare master {master} is in no LEF")
    results = []

    def verdict(name, passed, figure):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name:<12} {figure}")

    # Groups and their expected members
    groups = defaultdict(dict)
    strays = []
    for name, cell in cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(name)
        if match:
            groups[match.group(1)][f"{match.group(3)}_{match.group(4)}"] = name
        else:
            strays.append(name)
    strays += [name for name in nets if name.startswith("spare_") and not TIE_NET.match(name)]

    inputs_by_level = {"high": 0, "low": 0}
    expected = {}
    for label, (master, count, high) in kinds.items():
        for index in range(1, count + 1):
            expected[f"{label}_{index}"] = master
            for pin in masters[master]["inputs"]:
                inputs_by_level["high" if pin in high else "low"] += 1
    for level, count in inputs_by_level.items():
        for index in range(1, math.ceil(count / fanout_limit) + 1):
            expected[f"tie{level[:2]}_{index}"] = tie_masters[level]

    grid = [name for name in groups if name.startswith("g")]
    lanes = [name for name in groups if name.startswith("lane")]
    verdict("groups", len(groups) >= MINIMUM_GROUPS and not strays,
            f"{len(groups)} groups ({len(grid)} on the grid, {len(lanes)} at decode lanes), "
            f"at least {MINIMUM_GROUPS}" + (f"; other spare_ names: {strays[:3]}" if strays else ""))

    faults = []
    for group in sorted(groups):
        members = groups[group]
        for label, master in expected.items():
            if label not in members:
                faults.append(f"{group} {label} missing")
            elif cells[members[label]]["master"] != master:
                faults.append(f"{group} {label} is {cells[members[label]]['master']}")
            elif not cells[members[label]]["placed"]:
                faults.append(f"{group} {label} not placed")
        faults += [f"{group} {label} not in the list" for label in members if label not in expected]
    exact = sum(1 for group in groups if not any(fault.startswith(f"{group} ") for fault in faults))
    verdict("composition", bool(groups) and not faults,
            f"{exact} of {len(groups)} groups hold exactly {len(expected)} cells as listed"
            + (f"; {', '.join(faults[:4])}" if faults else ""))

    # Inputs on the group's own tie cells, at the listed level
    pin_nets = {}
    for net, pins in nets.items():
        for cell, pin in pins:
            pin_nets[(cell, pin)] = net

    def drivers(net, reader):
        found = []
        for cell, pin in nets.get(net, []):
            if cell == "PIN":
                found.append(f"port {pin}")
            elif cell != reader and cell in cells and pin in masters[cells[cell]["master"]]["outputs"]:
                found.append(cell)
        return found

    tie_faults = []
    flop_faults = []
    output_faults = []
    outputs = 0
    tied = 0
    worst_fanout = 0
    flops = 0
    for group in sorted(groups):
        for label, name in groups[group].items():
            master = masters[cells[name]["master"]]
            kind = label.rsplit("_", 1)[0]
            if kind.startswith("tie"):
                net = next((pin_nets[(name, pin)] for pin in master["outputs"] if (name, pin) in pin_nets), None)
                loads = [pin for pin in nets.get(net, []) if pin[0] != name]
                worst_fanout = max(worst_fanout, len(loads))
                outsiders = [cell for cell, pin in loads if not cell.startswith(f"spare_{group}_")]
                if net is None or outsiders:
                    tie_faults.append(f"{name} drives {outsiders[:2] if outsiders else 'nothing'}")
                continue
            high = kinds[kind][2] if kind in kinds else set()
            is_flop = SEQUENTIAL.match(master["name"]) is not None
            flops += is_flop
            for pin in sorted(master["inputs"]):
                level = "high" if pin in high else "low"
                net = pin_nets.get((name, pin))
                source = drivers(net, name) if net else []
                good = (len(source) == 1 and source[0].startswith(f"spare_{group}_tie{level[:2]}_")
                        and cells[source[0]]["master"] == tie_masters[level])
                if good:
                    tied += 1
                else:
                    tie_faults.append(f"{name}/{pin} {'on ' + net if net else 'floating'}")
                    if is_flop:
                        flop_faults.append(tie_faults[-1])
            for pin in sorted(master["outputs"]):
                outputs += 1
                net = pin_nets.get((name, pin))
                if net and len(nets[net]) > 1:
                    output_faults.append(f"{name}/{pin} on {net}")
                    if is_flop:
                        flop_faults.append(f"{name}/{pin} on {net}")
    verdict("ties", bool(groups) and not tie_faults,
            f"{tied} spare inputs on their own group's tie cells at the listed level"
            + (f"; {', '.join(tie_faults[:4])}" if tie_faults else ""))
    verdict("tie_fanout", bool(groups) and worst_fanout <= fanout_limit,
            f"at most {worst_fanout} inputs a tie cell, limit {fanout_limit}")
    verdict("outputs", bool(groups) and not output_faults,
            f"{outputs - len(output_faults)} of {outputs} spare outputs open"
            + (f"; {', '.join(output_faults[:4])}" if output_faults else ""))
    verdict("scan", flops > 0 and not flop_faults,
            f"{flops} spare flops with CLK, D, SE and SI tied and QN open, off every chain and clock"
            if not flop_faults else ", ".join(flop_faults[:4]))

    # Group centres and landing
    centres = {}
    spread = 0.0
    for group, members in groups.items():
        points = [cells[name]["centre"] for name in members.values() if cells[name]["placed"]]
        if not points:
            continue
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(spread, max(max(abs(p[0] - centres[group][0]), abs(p[1] - centres[group][1]))
                                 for p in points))
    pitch = (float(settings["spare_pitch_x"]), float(settings["spare_pitch_y"]))
    offset = (float(settings["spare_offset_x"]), float(settings["spare_offset_y"]))
    columns = math.floor((core_right - offset[0]) / pitch[0] - 1e-9) + 1
    rows = math.floor((core_top - offset[1]) / pitch[1] - 1e-9) + 1
    landing = 0.0
    for index in range(columns * rows):
        group = f"g{index:02d}"
        point = (offset[0] + (index % columns) * pitch[0], offset[1] + (index // columns) * pitch[1])
        if group not in centres:
            landing = math.inf
            continue
        landing = max(landing, abs(centres[group][0] - point[0]), abs(centres[group][1] - point[1]))
    verdict("landing", len(grid) == columns * rows and landing <= LANDING_UM and spread <= SPREAD_UM,
            f"{len(grid)} of {columns * rows} grid points, worst group {landing:.2f} um from its point "
            f"(limit {LANDING_UM} um), worst cell {spread:.2f} um from its group's centre (limit {SPREAD_UM} um)")

    # Decode lanes
    decode = class_decode_centres(cells, nets, masters, settings["spare_lane_sources"],
                                  settings["spare_lane_sinks"])
    lane_faults = []
    worst_lane = 0.0
    for lane, point in decode.items():
        group = f"lane{lane}"
        if point is None or group not in centres:
            lane_faults.append(f"lane {lane} " + ("has no class decode" if point is None else "has no group"))
            continue
        distance = max(abs(centres[group][0] - point[0]), abs(centres[group][1] - point[1]))
        worst_lane = max(worst_lane, distance)
        if distance > reach:
            lane_faults.append(f"{group} {distance:.1f} um from its class decode")
    verdict("lanes", bool(decode) and not lane_faults and len(lanes) == len(decode),
            f"{len(lanes)} groups for {len(decode)} lanes, worst {worst_lane:.2f} um from the median "
            f"of its class decode" + (f"; {', '.join(lane_faults[:4])}" if lane_faults else ""))

    # Coverage and share of the placed cells
    placed = [(name, cell["centre"]) for name, cell in cells.items() if cell["placed"]
              and masters[cell["master"]]["class"].startswith("CORE")
              and masters[cell["master"]]["class"] not in PHYSICAL]
    worst = (0.0, None)
    points = list(centres.values())
    for name, (x, y) in placed:
        distance = min((max(abs(x - cx), abs(y - cy)) for cx, cy in points), default=math.inf)
        if distance > worst[0]:
            worst = (distance, name)
    verdict("coverage", bool(points) and worst[0] <= reach,
            f"{len(placed)} placed cells, worst {worst[0]:.2f} um in x or y from a group's centre "
            f"({worst[1]}), limit {reach} um")

    spares = sum(len(members) for members in groups.values())
    share = 100.0 * spares / len(placed) if placed else math.inf
    verdict("share", SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1],
            f"{spares} spare cells, {share:.2f}% of {len(placed)} placed cells, "
            f"limits {SHARE_PERCENT[0]}% to {SHARE_PERCENT[1]}%")

    area = sum(masters[cells[name]["master"]]["size"][0] * masters[cells[name]["master"]]["size"][1]
               for members in groups.values() for name in members.values())
    print(f"area         {area:.2f} um2 of spare cells, {area / max(len(groups), 1):.3f} um2 a group")
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL read         {type(error).__name__}: {error}")
        sys.exit(1)
