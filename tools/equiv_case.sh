#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv_case.sh  The equivalence proof on a broken netlist copy has to fail
# -----------------------------------------------------------------------------
#
# usage: equiv_case.sh RUN_DIR BROKEN_NETLIST STAGES_DIR   (environment as for
#        equiv.sh)
#
# The case passes when eqcheck does not prove the copy: exit 1 with a
# difference, or exit 2 where its report names the compare points that the
# hints left undecided (the points that the broken gate reaches). Exit 0, a
# run that could not be made (3 to 5), or an exit 2 without such points fail
# the case. The points are printed, so that the log shows where the proof
# stopped.

set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 RUN_DIR BROKEN_NETLIST STAGES_DIR" >&2
    exit 5
fi

status=0
"$(dirname "$0")/equiv.sh" "$1" "$2" "$3" || status=$?
report="$(realpath -m "$1")/report.json"

case $status in
    1)
        grep -q "Verdict: NOT-EQUIVALENT" "$1/run.log" || { echo "equiv-case: exit 1 without a difference in the log"; exit 1; }
        echo "equiv-case: the proof found a difference on the broken copy"
        ;;
    2)
        points=$(python3 -c '
import json, sys
hints = json.load(open(sys.argv[1])).get("hints") or ""
mark = "compare points are not decided:"
print(hints.split(mark, 1)[1].strip() if mark in hints else "")
' "$report") || { echo "equiv-case: $report could not be read"; exit 1; }
        if [ -z "$points" ]; then
            echo "equiv-case: exit 2 and the report names no undecided point"
            exit 1
        fi
        echo "equiv-case: no proof on the broken copy (exit 2); undecided points: $points"
        ;;
    *)
        echo "equiv-case: exit $status where 1 or 2 (no proof) was due"
        exit 1
        ;;
esac
