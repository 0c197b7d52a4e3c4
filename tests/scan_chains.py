#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Expected length and polarity of every chain
# -----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16

if len(sys.argv) != 4:
    sys.exit("usage: scan_chains.py SCAN_CHAINS_TXT NETLIST OUTPUT_SVH")
chain_file, netlist_file, output_file = sys.argv[1:]

# Cell of every instance in the netlist
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
with open(netlist_file) as netlist:
    cell_of = {name.lstrip("\\"): cell for cell, name in instance.findall(netlist.read())}
if not cell_of:
    sys.exit(f"scan_chains: no instances in {netlist_file}")

# Chain members in shift order, as the database names them
members = defaultdict(list)
with open(chain_file) as chains:
    for number, line in enumerate(chains, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or not fields[0].isdigit():
            sys.exit(f"scan_chains: {chain_file}:{number}: cannot read '{line.rstrip()}'")
        members[int(fields[0])].append(fields[1].replace("\\", ""))

if sorted(members) != list(range(CHAIN_COUNT)):
    sys.exit(f"scan_chains: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(members)}")

# Every scan flop has QN only and inverts. A lockup latch passes its bit on
# within the same cycle.
flops = []
inverts = []
for chain in range(CHAIN_COUNT):
    count = 0
    for name in members[chain]:
        cell = cell_of.get(name)
        if cell is None:
            sys.exit(f"scan_chains: chain {chain} member {name} is not in the netlist")
        if cell.startswith("SDFH"):
            count += 1
        elif not cell.startswith("DLL"):
            sys.exit(f"scan_chains: chain {chain} member {name} is a {cell}")
    if count == 0:
        sys.exit(f"scan_chains: chain {chain} has no flops")
    flops.append(count)
    inverts.append(count % 2)

with open(output_file, "w") as output:
    output.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
    output.write(f"localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{{{', '.join(map(str, flops))}}};\n")
    output.write(f"localparam int CHAIN_MAX_FLOPS = {max(flops)};\n")
    output.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n")
print(f"scan_chains: {CHAIN_COUNT} chains of {min(flops)} to {max(flops)} flops, {sum(flops)} in all")
