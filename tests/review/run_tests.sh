#!/bin/sh
# usage: run_tests.sh BINARY LOG_DIR CASE_DIR pass|fail TEST...
# REVIEW_PLUSARGS adds plusargs to every run
# every run must end as expected. A run passes when its last line is BENCH PASS and no line holds BENCH FAIL or
# an error, and fails when it prints BENCH FAIL; anything else (a crash, no verdict) is neither. Verilator's
# closing lines, which start with "- ", and the probe's lines, printed from its final block, are left out.
set -u
binary=$1
logs=$2
cases=$3
expect=$4
shift 4

mkdir -p "$logs"
missed=0
for test in "$@"; do
    log="$logs/$test.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$binary" +test="$test" ${REVIEW_PLUSARGS:-} +cases="$cases" +period_ns=1.25 +verilator+quiet > "$log" 2>&1
    end=$(date +%s.%N)
    last=$(grep -v -E '^- |^WRITE_QUEUE ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL|%Error' "$log"; then
        verdict=pass
    elif grep -q '^BENCH FAIL' "$log"; then
        verdict=fail
    else
        verdict=none
    fi
    printf '%-12s %-4s %6.2f s  %s\n' "$test" "$verdict" "$(echo "$end - $start" | bc)" "$last"
    if [ "$verdict" != pass ]; then
        grep -A 1 '^at .* in test' "$log" | sed 's/^/    /'
    fi
    grep -E '^FIGURE pixels|held back [1-9]|were still in the block|^link reset with' "$log" | sed 's/^/    /'
    [ "$verdict" = "$expect" ] || missed=$((missed + 1))
done

if [ "$missed" -ne 0 ]; then
    echo "review: $missed of $# runs did not $expect"
    exit 1
fi
echo "review: all $# runs $expect as expected"
