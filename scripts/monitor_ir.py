#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# monitor_ir.py  Static drop at the monitor's supply pins
# -----------------------------------------------------------------------------
import csv
import json
import re
import sys
from pathlib import Path

MONITOR = "u_monitor"
LIMIT_PCT = 1.0


def fail(message):
    print(f"FAIL monitor_ir: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: monitor_ir.py SIGNOFF_OUT")
out = Path(sys.argv[1])
report = out / "report.json"
if not report.exists():
    fail(f"{report} is missing")
checks = json.loads(report.read_text()).get("checks", {})
items = {item["name"]: item["text"] for item in checks.get("ir", {}).get("items", [])}

worst = 0.0
for net in ("VDD", "VSS"):
    # The supply follows from the sign-off drop figure, a share and its millivolts
    figure = re.search(r"([\d.]+) % .*?([\d.]+) mV", items.get(f"drop/{net}", ""))
    if not figure or float(figure.group(1)) == 0:
        fail(f"no drop figure for {net} in {report}")
    supply = float(figure.group(2)) / float(figure.group(1)) * 100 / 1000
    table = out / "ir" / f"{net}.voltage.csv"
    if not table.exists():
        fail(f"{table} is missing")
    volts = [float(row["Voltage"]) for row in csv.DictReader(table.open()) if row["Instance"] == MONITOR]
    if not volts:
        fail(f"{MONITOR} has no {net} pin in {table}")
    drops = [(supply - v) if net == "VDD" else v for v in volts]
    drop_pct = max(drops) / supply * 100
    worst = max(worst, drop_pct)
    print(f"{net}: {max(drops) * 1000:.2f} mV at {MONITOR}, {drop_pct:.3f}% of {supply:.3f} V")

if worst > LIMIT_PCT:
    fail(f"{worst:.3f}% at the monitor's supply pins, limit {LIMIT_PCT}%")
print(f"PASS monitor_ir: {worst:.3f}% at the monitor's supply pins, limit {LIMIT_PCT}%")
