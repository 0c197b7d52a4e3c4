#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_hints.py  Hints for the equivalence proof of a metal-only change
# -----------------------------------------------------------------------------
#
# usage: eco_hints.py STAGES PATCH_JSON OUTPUT
#
# The proof of the changed netlist takes the synthesis stages of the patched
# RTL as hints (gatesyn --stages). Their register map (ladder.txt) names each
# register's instance in that synthesis. Every register of the change's RTL
# is a 1.2 flop of the same name, except the ones that the change adds: those
# are spare flops, whose names the map cannot know, so eqcheck found no
# partner for them and the proof ended without an answer. This script copies
# the stages to OUTPUT and points the map line of each added register at its
# spare, as the derivation recorded it (patch.json, added_registers). Nothing
# in a hint is believed by eqcheck: a wrong line leaves the proof undecided,
# it cannot make a pass.
#
# Fails if a stage file is missing, or if an added register's instance is not
# in exactly one map line.

import json
import os
import shutil
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_hints.py STAGES PATCH_JSON OUTPUT")
stages, patch_path, output = sys.argv[1:]

for name in ("hints.lec", "ladder.txt"):
    if not os.path.isfile(os.path.join(stages, name)):
        sys.exit(f"eco_hints: {stages} holds no {name}")

with open(patch_path) as handle:
    added = json.load(handle)["added_registers"]
if not added:
    sys.exit("eco_hints: the change adds no register, so the stages serve as they are")

# The map: tab-separated source, fate, instance, pin, polarity, detail
with open(os.path.join(stages, "ladder.txt")) as handle:
    lines = handle.read().split("\n")

for entry in added:
    register, spare = entry["register"], entry["spare"]
    rows = [index for index, line in enumerate(lines)
            if not line.startswith("#") and len(line.split("\t")) == 6
            and line.split("\t")[2] == register]
    if len(rows) != 1:
        sys.exit(f"eco_hints: {register} is in {len(rows)} map lines, where one was due")
    fields = lines[rows[0]].split("\t")
    if fields[1] != "kept":
        sys.exit(f"eco_hints: {register} is {fields[1]} in the map, where kept was due")
    fields[2] = spare
    lines[rows[0]] = "\t".join(fields)
    print(f"eco_hints: {fields[0]} is held by {spare} (pin {fields[3]}, {fields[4]})")

if os.path.exists(output):
    shutil.rmtree(output)
shutil.copytree(stages, output, symlinks=False)
with open(os.path.join(output, "ladder.txt"), "w") as handle:
    handle.write("\n".join(lines))
print(f"eco_hints: {len(added)} map lines changed, hints in {output}")
