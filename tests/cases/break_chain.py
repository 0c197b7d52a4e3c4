#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_chain.py  Netlist copy with one scan link tied low
# -----------------------------------------------------------------------------

import re
import sys

BROKEN_CHAIN = "7"

if len(sys.argv) != 4:
    sys.exit("usage: break_chain.py SCAN_CHAINS_TXT NETLIST OUTPUT")
chain_file, netlist_file, output_file = sys.argv[1:]

with open(chain_file) as chains:
    members = [line.split("\t")[1].strip() for line in chains if line.split("\t")[0] == BROKEN_CHAIN]
if not members:
    sys.exit(f"break_chain: no chain {BROKEN_CHAIN} in {chain_file}")
victim = members[len(members) // 2].replace("\\", "")

with open(netlist_file) as netlist:
    text = netlist.read()

# The scan input of the flop in the middle of the chain
instance = re.compile(r"^\s*SDFH\w+\s+" + re.escape("\\" + victim) + r"\s*\(.*?\);", re.DOTALL | re.MULTILINE)
match = instance.search(text)
if match is None:
    sys.exit(f"break_chain: {victim} is not a scan flop of {netlist_file}")
block, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(0))
if count != 1:
    sys.exit(f"break_chain: {victim} has {count} SI pins")

with open(output_file, "w") as output:
    output.write(text[:match.start()] + block + text[match.end():])
print(f"break_chain: SI of {victim} in chain {BROKEN_CHAIN} tied low")
