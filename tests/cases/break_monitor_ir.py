#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_monitor_ir.py  Sign-off drop report with a sagging monitor pin
# -----------------------------------------------------------------------------
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
(target / "ir").mkdir(parents=True, exist_ok=True)
shutil.copy(source / "report.json", target / "report.json")
shutil.copy(source / "ir" / "VSS.voltage.csv", target / "ir" / "VSS.voltage.csv")

# Deliberate test bug: the monitor's VDD pin sits 2% below the supply
lines = (source / "ir" / "VDD.voltage.csv").read_text().splitlines()
for number, line in enumerate(lines):
    fields = line.split(",")
    if fields[0] == "u_monitor":
        fields[-1] = "0.686000"
        lines[number] = ",".join(fields)
(target / "ir" / "VDD.voltage.csv").write_text("\n".join(lines) + "\n")
