#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_spares.py  Placed DEF with broken spare cell groups
# -----------------------------------------------------------------------------
import re
import sys

REMOVED = "spare_g12_nand2_1"
RESIZED = ("spare_g20_nor2_2", "NOR2x1_ASAP7_75t_R", "NOR2x2_ASAP7_75t_R")
FLOATING = ("spare_g07_aoi22_1", "B2")
CHAINED = ("spare_g30_sdfh_1", "SI")
MOVED_GROUP = "spare_g00_"
MOVED_BY = 40000


def must_sub(pattern, replacement, text, count=0):
    result, done = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if done == 0:
        sys.exit(f"break_spares: nothing matches {pattern}")
    return result


text = open(sys.argv[1]).read()

# Deliberate test bug: one spare gate removed from the layout and its nets
text = must_sub(rf"^\s*- {REMOVED} .*\n", "", text)
text = must_sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, 1)
text = must_sub(rf" \( {REMOVED} \S+ \)", "", text)

# Deliberate test bug: one spare gate resized
text = must_sub(rf"^(\s*- {RESIZED[0]}) {RESIZED[1]} ", rf"\1 {RESIZED[2]} ", text)

# Deliberate test bug: one spare input left floating
text = must_sub(rf" \( {FLOATING[0]} {FLOATING[1]} \)", "", text)

# Deliberate test bug: one spare flop put on a scan chain beside a chained flop
text = must_sub(rf" \( {CHAINED[0]} {CHAINED[1]} \)", "", text)
text = must_sub(r"^(\s*- \S+ (?:\( \S+ \S+ \) )*\( (?!spare_)\S+ SI \))", rf"\1 ( {CHAINED[0]} {CHAINED[1]} )", text, 1)

# Deliberate test bug: the south-west group moved 40 um north, off its corner
text = must_sub(rf"^(\s*- {MOVED_GROUP}\S+ \S+ \+ PLACED \( -?\d+ )(-?\d+)",
                lambda match: f"{match.group(1)}{int(match.group(2)) + MOVED_BY}", text)

open(sys.argv[2], "w").write(text)
