#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_handoff_netlist.py  Netlist with the scan enable port dropped
# -----------------------------------------------------------------------------
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"^module \w+ \((.*?)\);", text, re.M | re.S)

# Deliberate test bug: scan_en is an inner wire, no longer a port
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_en"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)input scan_en;", r"\1wire scan_en;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
