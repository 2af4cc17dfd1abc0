#!/bin/sh
# the two-engine build: the RTL with NUM_ENGINES = 2, on the cases cut into two slices
set -eu
out=${1:-build/bench/two}
mkdir -p "$out/rtl"
cp rtl/*.v "$out/rtl/"
sed -i 's/^  parameter NUM_ENGINES = 1$/  parameter NUM_ENGINES = 2/' "$out/rtl/leech_dsc.v"
grep -q '^  parameter NUM_ENGINES = 2$' "$out/rtl/leech_dsc.v"
verilator --binary --timing -Wno-fatal -j 8 --top-module leech_dsc_tb -Mdir "$out/obj" \
    tb/leech_dsc_tb.sv "$out"/rtl/*.v tb/models/*.v > "$out/build.log" 2>&1

failed=0
for run in "test=workload" "test=formats" "test=stalls +seed=1" "test=core_reset" "test=pps" "test=width" \
           "test=store" "test=ich"; do
    # shellcheck disable=SC2086
    "$out/obj/Vleech_dsc_tb" +$run +cases=tests/cases/two_engines +period_ns=1.25 > "$out/run.log" 2>&1 || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -1)
    figure=$(grep -E '^FIGURE' "$out/run.log" || true)
    echo "$run: ${verdict:-no verdict} $figure"
    [ "$verdict" = "BENCH PASS" ] || failed=$((failed + 1))
done
[ "$failed" -eq 0 ]
