#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_summary.py  Verdicts of the hand-off checks
# -----------------------------------------------------------------------------
import glob
import os
import sys

NOT_CHECKED = [
    "timing model at the typical corner, and in the scan shift mode at any corner",
    "port arcs outside the sample of first, middle and last bits",
    "the reset ports' set_max_delay bound through the timing model",
    "SPEF against the layout, beyond being read by the flat sessions",
    "GDS content beyond the reference cells and the outline (DRC and LVS are sign-off's)",
    "antenna data, which the abstract does not carry",
    "supply pins of the netlist with supply connections against the model, which has none",
    "the monitor's views, copied as they are",
]

if len(sys.argv) != 3:
    sys.exit("usage: handoff_summary.py CHECKS_DIR OUT.rpt")
checks_dir, output = sys.argv[1:]

lines = []
failed = 0
passed = 0
for report in sorted(glob.glob(os.path.join(checks_dir, "*.rpt"))):
    if os.path.abspath(report) == os.path.abspath(output):
        continue
    verdicts = [line.rstrip() for line in open(report) if line.startswith(("PASS ", "FAIL ", "NOT CHECKED "))]
    if not verdicts:
        verdicts = [f"FAIL {os.path.basename(report)}: no verdict in the report"]
    lines += verdicts
    failed += sum(1 for line in verdicts if line.startswith("FAIL "))
    passed += sum(1 for line in verdicts if line.startswith("PASS "))
if not passed and not failed:
    lines.append(f"FAIL summary: no report in {checks_dir}")
    failed += 1

lines += ["", "Not checked:"] + [f"  {item}" for item in NOT_CHECKED]
lines.append(f"handoff-checks: {passed} passed, {failed} failed")
with open(output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
