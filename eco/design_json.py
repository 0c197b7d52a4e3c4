#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# design_json.py  Design description of a patched copy
# -----------------------------------------------------------------------------
"""Writes design.json for the patched sources of a change.

The files of the frozen description are taken from the patched copy, and the
runs of the change are added to the bench's.
"""
import json
import sys

source_dir, runs_file, out = sys.argv[1:4]

with open("design.json") as handle:
    design = json.load(handle)


def patched(path):
    return f"{source_dir}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

# A line "- RUN" takes a run of the frozen list out, any other line adds one
with open(runs_file) as handle:
    for line in handle:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("- "):
            design["bench"]["plusargs"].remove(line[2:])
        else:
            design["bench"]["plusargs"].append(line)

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
