#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_lanes.sh  Testbench runs at other lane counts
# -----------------------------------------------------------------------------
set -euo pipefail

out=$1
shift

# Files and runs as the design description lists them
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
models="models/fakeregfile_64x64.v models/fakeregfile_128x64.v models/thermal_process_monitor.v"
gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

failed=0
for lanes in "$@"; do
    dir=$out/$lanes
    mkdir -p "$dir"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            -Wno-TIMESCALEMOD -DACANTHUS_LANES="$lanes" --top-module acanthus_tlp_tb --Mdir "$dir/obj" -j 4 \
            $files $models "$gate_model" $bench > "$dir/build.log" 2>&1; then
        echo "FAIL $lanes lanes: the bench does not build, see $dir/build.log"
        failed=1
        continue
    fi

    for run in "${runs[@]}"; do
        name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
        log=$dir/$name.log
        # shellcheck disable=SC2086
        "$dir/obj/Vacanthus_tlp_tb" $run +period_ns=$period > "$log" 2>&1 || true
        if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
            echo "PASS $lanes lanes $run"
        else
            echo "FAIL $lanes lanes $run: $(grep -m1 "BENCH FAIL\|%Error" "$log" || tail -n 1 "$log")"
            failed=1
        fi
    done
done
exit $failed
