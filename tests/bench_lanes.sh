#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_lanes.sh  Testbench runs at other lane counts
# -----------------------------------------------------------------------------
# Usage: bench_lanes.sh OUT MISSES LANES...
# SIM_RUN names the simulator command. MISSES lists the runs that are known
# to fail, one "LANES PERIOD RUN" line each with its reason after a '#'. A
# listed run that fails is reported as a listed miss; any other failure, and
# a listed run that passes, fail the script.
set -euo pipefail

out=$1
misses=$2
shift 2

if [ -z "${SIM_RUN:-}" ]; then
    echo "FAIL bench_lanes: SIM_RUN is not set"
    exit 1
fi
if [ ! -f "$misses" ]; then
    echo "FAIL bench_lanes: no miss list $misses"
    exit 1
fi

# Files and runs as the design description lists them
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
models="models/fakeregfile_64x64.v models/fakeregfile_128x64.v models/thermal_process_monitor.v"
gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

listed() {
    sed -e 's/#.*//' "$misses" | awk -v l="$1" -v p="$2" -v r="$3" \
        '{ run = $3; for (i = 4; i <= NF; i++) run = run " " $i }
         $1 == l && $2 == p && run == r { found = 1 } END { exit !found }'
}

failed=0
passed=0
missed=0
for lanes in "$@"; do
    dir=$out/$lanes
    mkdir -p "$dir"
    for run in "${runs[@]}"; do
        name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
        log=$dir/$name.log
        # shellcheck disable=SC2086
        $SIM_RUN --timescale 1ns/1ps -D ACANTHUS_LANES="$lanes" --top acanthus_tlp_tb \
            $files $models "$gate_model" $bench $run +period_ns="$period" > "$log" 2>&1 || true
        if [ "$(grep -v "^- " "$log" | grep "BENCH" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR\|%Error" "$log"; then
            if listed "$lanes" "$period" "$run"; then
                echo "FAIL $lanes lanes $run at $period ns: listed as a miss in $misses, but passes"
                failed=1
            else
                echo "PASS $lanes lanes $run at $period ns"
                passed=$((passed + 1))
            fi
        else
            reason=$(grep -m1 "BENCH FAIL\|^ERROR\|%Error" "$log" || tail -n 1 "$log")
            if listed "$lanes" "$period" "$run"; then
                echo "MISS $lanes lanes $run at $period ns (listed): $reason"
                missed=$((missed + 1))
            else
                echo "FAIL $lanes lanes $run at $period ns: $reason"
                failed=1
            fi
        fi
    done
done
echo "bench_lanes: $passed passed, $missed listed misses, $([ $failed -eq 0 ] && echo "no other failure" || echo "FAILED")"
exit $failed
