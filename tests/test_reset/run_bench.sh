#!/bin/sh
# usage: run_bench.sh LOG pass|fail REASON COMMAND
# runs COMMAND, a simulator command line, into LOG and judges the run. a pass needs exit 0, BENCH PASS as the
# last line and no BENCH FAIL or error. a failure needs BENCH FAIL and REASON in the log. anything else, such as
# a crash, a build error or a run without a verdict, is neither, and fails the target either way
set -u
log=$1
expect=$2
reason=$3
command=$4
mkdir -p "$(dirname "$log")"

start=$(date +%s.%N)
sh -c "$command" > "$log" 2>&1
status=$?
end=$(date +%s.%N)
last=$(grep -v -E '^- |^[[:space:]]*$' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E '^BENCH FAIL|%Error|^ERROR' "$log"; then
    verdict=pass
elif grep -q '^BENCH FAIL' "$log" && [ -n "$reason" ] && grep -qF "$reason" "$log"; then
    verdict=fail
else
    verdict=none
fi

printf 'tester_reset %-4s %6.2f s  exit %d  %s\n' "$verdict" "$(echo "$end - $start" | bc)" "$status" "$last"
grep -A 1 '^at .* in test' "$log" | sed 's/^/    /'
grep -E '^[0-9]+ one-edge core resets' "$log" | sed 's/^/    /'
if [ "$verdict" != "$expect" ]; then
    echo "test_reset: $log did not $expect${reason:+ ($reason)}"
    exit 1
fi
