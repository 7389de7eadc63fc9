#!/bin/bash
set -u
cd "$(dirname "$0")/.."

status=0
for taps in 5 7 9 11 13; do
    out=${TAPS_BUILD:-build/taps}/$taps
    mkdir -p "$out"
    if ! verilator --binary --timing -Wno-fatal -j 2 --threads 1 --top-module tic_taps_tb -GTAPS=$taps \
        -Mdir "$out" -o tic_taps_tb tests/tic_taps_tb.sv rtl/*.v tb/models/*.v > "$out/build.log" 2>&1; then
        echo "TAPS $taps: build failed, see $out/build.log"
        status=1
        continue
    fi
    "$out/tic_taps_tb" > "$out/run.log" 2>&1
    verdict=$(grep -v '^- ' "$out/run.log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"; then
        echo "TAPS $taps: pass ($(grep FIGURE "$out/run.log"))"
    else
        echo "TAPS $taps: FAIL"
        grep "BENCH FAIL" "$out/run.log" | head -n 5
        status=1
    fi
done
exit $status
