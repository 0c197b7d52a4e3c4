#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py  Threshold flavour shares of a netlist's cells
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S")

parser = argparse.ArgumentParser(description="Counts the kit's cells of a netlist by threshold flavour.")
parser.add_argument("netlist")
parser.add_argument("--max-slvt", type=float, default=25.0, help="highest SLVT share in percent")
arguments = parser.parse_args()

counts = collections.Counter()
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = CELL.match(line)
        if match:
            counts[FLAVOURS[match.group(2)]] += 1

total = sum(counts.values())
if total == 0:
    print(f"FAIL vt_share: no cells of the kit in {arguments.netlist}")
    sys.exit(1)

print(f"{'Flavour':8} {'Cells':>8} {'Share':>7}")
for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
    print(f"{flavour:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
print(f"{'All':8} {total:8d}")

share = 100.0 * counts["SLVT"] / total
ok = share <= arguments.max_slvt
print(f"{'PASS' if ok else 'FAIL'} vt_share: SLVT {share:.1f}% of {total} cells, limit {arguments.max_slvt:.0f}%")
sys.exit(0 if ok else 1)
