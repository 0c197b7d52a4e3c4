#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_paths_table.py  The worst paths to the reset-gated outputs in the
# router's timer and in sign-off's timer, side by side
# -----------------------------------------------------------------------------
#
# usage: handoff_paths_table.py ROUTER_LOG TIMER_LOG
#
# Reads the two logs of make handoff-paths (scripts/handoff_model_paths.tcl)
# and prints, for each output, the startpoint, the slack in each timer and
# their difference, and the pin at which the arrival times of the two timers
# part the most (the largest step of the difference along the path), with
# both slews there. Fails if a log lacks an output's path or its slack, or if
# the two timers report different paths.

import re
import sys

OUTPUTS = ["dl_ready", "host_hdr_valid[0]", "host_hdr_valid[3]", "host_rd_ready",
           "host_rd_valid", "host_free_ready", "cfg_cmd_ready", "cfg_rsp_valid"]

# A pin line: [fanout cap] slew delay time edge pin (cell)
PIN = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)")


def read_paths(path):
    paths = {}
    with open(path) as handle:
        text = handle.read()
    parts = re.split(r"^handoff_model_paths: worst path to (\S+)\n", text, flags=re.MULTILINE)
    for name, body in zip(parts[1::2], parts[2::2]):
        start = re.search(r"^Startpoint: (\S+)", body, re.MULTILINE)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", body, re.MULTILINE)
        if start is None or slack is None:
            sys.exit(f"handoff_paths_table: {path}: no startpoint or slack for {name}")
        arrival = body.split("data arrival time")[0]
        pins = []
        for line in arrival.split("\n"):
            match = PIN.match(line)
            if match:
                pins.append((match.group(4), float(match.group(1)), float(match.group(3))))
        if not pins:
            sys.exit(f"handoff_paths_table: {path}: no pins on the path to {name}")
        paths[name] = {"start": start.group(1), "slack": float(slack.group(1)), "pins": pins}
    missing = [name for name in OUTPUTS if name not in paths]
    if missing:
        sys.exit(f"handoff_paths_table: {path}: no path to {', '.join(missing)}")
    return paths


if len(sys.argv) != 3:
    sys.exit("usage: handoff_paths_table.py ROUTER_LOG TIMER_LOG")
router, timer = read_paths(sys.argv[1]), read_paths(sys.argv[2])

print("output\tstartpoint\trouter_slack_ps\ttimer_slack_ps\tdifference_ps\tparting_pin\tstep_ps"
      "\trouter_slew_ps\ttimer_slew_ps")
for name in OUTPUTS:
    a, b = router[name], timer[name]
    if a["start"] != b["start"] or [p[0] for p in a["pins"]] != [p[0] for p in b["pins"]]:
        sys.exit(f"handoff_paths_table: the timers report different paths to {name}")
    step_pin, step, previous = None, None, 0.0
    for (pin, slew_a, time_a), (_, slew_b, time_b) in zip(a["pins"], b["pins"]):
        difference = time_b - time_a
        if step is None or difference - previous > step[0]:
            step = (difference - previous, slew_a, slew_b)
            step_pin = pin
        previous = difference
    print(f"{name}\t{a['start']}\t{a['slack']:.2f}\t{b['slack']:.2f}\t{a['slack'] - b['slack']:.2f}"
          f"\t{step_pin}\t{step[0]:.2f}\t{step[1]:.2f}\t{step[2]:.2f}")
