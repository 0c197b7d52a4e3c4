#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_scan_order.py  Chains file with two flops of chain 7 swapped
# -----------------------------------------------------------------------------

import sys

BROKEN_CHAIN = "7"

if len(sys.argv) != 3:
    sys.exit("usage: swap_scan_order.py SCAN_CHAINS_TXT OUTPUT")
chain_file, output_file = sys.argv[1:]

with open(chain_file) as chains:
    lines = chains.read().splitlines()
rows = [number for number, line in enumerate(lines) if line.split("\t")[0] == BROKEN_CHAIN]
if len(rows) < 3:
    sys.exit(f"swap_scan_order: chain {BROKEN_CHAIN} of {chain_file} is too short")

# Two neighbours in the middle of the chain trade places
middle = rows[len(rows) // 2]
lines[middle], lines[middle + 1] = lines[middle + 1], lines[middle]

with open(output_file, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"swap_scan_order: lines {middle + 1} and {middle + 2} of chain {BROKEN_CHAIN} swapped")
