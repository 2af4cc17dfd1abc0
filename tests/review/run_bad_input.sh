#!/bin/sh
# usage: run_bad_input.sh bench|queue DIR GOOD_DIR
# every bad input must be refused by its check. GOOD_DIR holds the extra bench built from rtl/ without the probe.
set -u
kind=$1
dir=$2
good=$3
threads=${REVIEW_THREADS:-4}
cases=tests/cases/two_engines
refused=0
missed=0

mkdir -p "$dir"

build() {
    verilator --binary --timing -Wno-fatal -j "$threads" -DLEECH_DSC_ENGINES=2 --top-module leech_dsc_review_tb \
        -Mdir "$1/obj" tests/review/leech_dsc_review_tb.sv "$1"/rtl/*.v tb/models/*.v $2 > "$1/build.log" 2>&1 \
        || { tail -20 "$1/build.log"; echo "bad: build in $1 failed"; exit 1; }
}

mutant() {
    python3 tests/review/make_bad.py rtl "$1" "$dir/$1/rtl" > /dev/null || exit 1
    build "$dir/$1" "${2:-}"
}

# $1 label, then a command that must fail
refuse() {
    label=$1
    shift
    if "$@" > "$dir/last.log" 2>&1; then
        echo "bad: $label was not refused"
        missed=$((missed + 1))
    else
        echo "bad: $label refused"
        refused=$((refused + 1))
    fi
    sed 's/^/    /' "$dir/last.log"
}

# $1 case, $2 folder under DIR, then the change
make_case() {
    name=$1
    folder=$2
    shift 2
    python3 tests/review/make_bad.py case "$name" "$cases" "$dir/cases_$folder" "$@" > /dev/null || exit 1
}

# $1 label, $2 text that the failure must hold, $3 bench folder, $4 case folder under DIR (empty for the
# committed cases), $5 run; the run must end in BENCH FAIL for that reason
fails_with() {
    label=$1
    reason=$2
    bench=$3
    folder=${4:+$dir/cases_$4}
    run=$5
    logs="$dir/runs_$(basename "$bench")${4:+_$4}"
    if sh tests/review/run_tests.sh "$bench/obj/Vleech_dsc_review_tb" "$logs" "${folder:-$cases}" fail "$run" \
            > "$dir/last.log" 2>&1 && grep -q "$reason" "$logs/$run.log"; then
        echo "bad: $label refused"
        refused=$((refused + 1))
    else
        echo "bad: $label was not refused for its reason ($reason)"
        missed=$((missed + 1))
    fi
    sed 's/^/    /' "$dir/last.log"
}

case $kind in
bench)
    # the generator on a locked bench without the text it patches, and on one that differs from the committed copy
    sed 's/^module leech_dsc_tb;$/module leech_dsc_bench;/' tb/leech_dsc_tb.sv > "$dir/renamed_tb.sv"
    refuse "generator on a bench without its module line" \
        python3 tests/review/make_review_bench.py --bench "$dir/renamed_tb.sv" --out "$dir/renamed_review_tb.sv"
    sed 's/STALL_LIMIT = 30000;/STALL_LIMIT = 30001;/' tb/leech_dsc_tb.sv > "$dir/changed_tb.sv"
    refuse "freshness check against a changed locked bench" \
        python3 tests/review/make_review_bench.py --check --bench "$dir/changed_tb.sv"

    # cases that a run must refuse: a wrong expected word, small frames where D2 needs its bound, a first frame too
    # small for D3, and frames too large to wait behind a stalled link in D3
    make_case review_flat_noisy flip --change flip
    fails_with "review_d1 with a wrong expected word" "coded word mismatch" "$good" flip review_d1
    make_case review_one_slice small --from review_pps_pair
    fails_with "review_d2 with small frames" "was never held back" "$good" small review_d2
    make_case review_pps_pair shrink --change shrink
    fails_with "review_d3 with ten coded words in its first frame" "too few to fill the path" "$good" shrink review_d3
    make_case review_pps_pair large --from review_one_slice
    fails_with "review_d3 with large frames" "was not taken with the link stalled" "$good" large review_d3

    # in_ready that watches one rate buffer only, and a PPS sent before the engines or the output muxer are empty
    for name in ready0 ready1; do
        mutant $name
        fails_with "review_d2 with the mutant $name" "coded word mismatch" "$dir/$name" "" review_d2
    done
    mutant pps_any
    fails_with "review_d3 with the mutant pps_any" "first data word of frame 1" "$dir/pps_any" "" review_d3
    # with seed 1 the capacity check stops this mutant first, with seed 4 the order of the output words does
    mutant pps_mux
    fails_with "review_d3 with the mutant pps_mux" "first data word of frame 1" "$dir/pps_mux" "" review_d3
    export REVIEW_PLUSARGS=+seed=4
    fails_with "review_d3 +seed=4 with the mutant pps_mux" "came out before the last coded word" "$dir/pps_mux" "" review_d3
    unset REVIEW_PLUSARGS
    mutant pps_early
    fails_with "review_d3 with the mutant pps_early" "coded word mismatch" "$dir/pps_early" "" review_d3
    ;;
queue)
    # a run without the probe, and a write queue that drains once a group
    "$good/obj/Vleech_dsc_review_tb" +test=review_d1 +cases="$cases" +period_ns=1.25 +verilator+quiet \
        > "$dir/no_probe.log" 2>&1
    refuse "queue levels of a run without the probe" python3 tests/review/queue_levels.py "$dir/no_probe.log"

    mutant slow_drain tests/review/write_queue_monitor.sv
    "$dir/slow_drain/obj/Vleech_dsc_review_tb" +test=review_d1 +cases="$cases" +period_ns=1.25 +verilator+quiet \
        > "$dir/slow_drain/review_d1.log" 2>&1
    refuse "queue levels with the mutant slow_drain" python3 tests/review/queue_levels.py "$dir/slow_drain/review_d1.log"
    if ! grep -q "above the queue's depth" "$dir/last.log"; then
        echo "bad: slow_drain was refused, but not for its level"
        missed=$((missed + 1))
    fi
    ;;
*)
    echo "usage: run_bad_input.sh bench|queue DIR GOOD_DIR"
    exit 2
    ;;
esac

if [ "$missed" -ne 0 ]; then
    echo "bad: $missed bad inputs were not refused"
    exit 1
fi
echo "bad: all $refused bad inputs refused"
