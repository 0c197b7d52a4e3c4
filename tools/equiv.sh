#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# equiv.sh  Placed or final netlist against the RTL with eqcheck
# -----------------------------------------------------------------------------

set -euo pipefail

# A step that fails ends the run as 5, so that 1 always comes from the proof
trap 'echo "equiv: line $LINENO failed" >&2; exit 5' ERR

if [ $# -ne 3 ]; then
    echo "usage: $0 RUN_DIR NETLIST STAGES_DIR" >&2
    exit 5
fi
for name in TOP LANES RTL_FILES CELL_LIBS_SLOW MACRO_LIBS_SLOW; do
    if [ -z "${!name:-}" ]; then
        echo "equiv: $name is not set" >&2
        exit 5
    fi
done

if [ ! -f "$3/hints.lec" ]; then
    echo "equiv: $3 holds no synthesis stages" >&2
    exit 5
fi

# eqcheck refuses paths through a symbolic link, so every path is resolved
run_dir=$(realpath -m "$1")
netlist=$(realpath -e "$2")
stages=$(realpath -e "$3")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-600}

rm -rf "$run_dir"
mkdir -p "$run_dir/in"
cp "$netlist" "$run_dir/in/net.v"

# =============================================================================
# Reference
# =============================================================================

library_flags=()
library_list=()
for library in $CELL_LIBS_SLOW $MACRO_LIBS_SLOW; do
    library_flags+=(--lib "$(realpath -e "$library")")
    library_list+=("'$(realpath -e "$library")'")
done

# The RTL ties scan_out to zero and the chains drive it, so it is compared in
# neither design
gatesyn ref --threads "$threads" --top "$TOP" "${library_flags[@]}" -D ACANTHUS_LANES="$LANES" \
    --remove-port scan_out --findings "$run_dir/in/findings.txt" \
    -o "$run_dir/in/ref.v" $RTL_FILES > "$run_dir/ref.log" 2>&1 || {
    tail -n 20 "$run_dir/ref.log" >&2
    echo "equiv: the reference could not be written" >&2
    exit 4
}

# =============================================================================
# Job
# =============================================================================

# Reads past the end of an array give x in the reference, which the netlist
# may fill with any value, so golden_x is dont_care. With two clocks the rule
# on glitches and crossings cannot be kept and is switched off.
cat > "$run_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $TOP
verilog_design2_top: $TOP
liberty_files: [$(IFS=,; echo "${library_list[*]}")]
mode:          replace
golden_x:      dont_care
coarse_cells:  true
clock:         [clk, mon_clk]
control_rule:  off
constants:     {scan_en: 0, test_mode: 0}
hints:         ['$stages']
threads:       $threads
budget_wall_s: $budget
report_json:   report.json
log_file:      eqcheck.log
EOF

# =============================================================================
# Proof
# =============================================================================

# The exit code is eqcheck's own, and only 0 is a proof
cd "$run_dir"
trap - ERR
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict:" run.log || tail -n 20 run.log
exit $status
