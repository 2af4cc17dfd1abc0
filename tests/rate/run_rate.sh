#!/bin/sh
# usage: run_rate.sh LOG pass|fail REASON COMMAND
# a pass needs exit 0, BENCH PASS as the last line and no BENCH FAIL or error. a failure needs BENCH FAIL and,
# where REASON is given, REASON in the log. a crash, a build error or a run without a verdict is neither, and
# fails the target either way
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
elif grep -q '^BENCH FAIL' "$log" && { [ -z "$reason" ] || grep -qF "$reason" "$log"; }; then
    verdict=fail
else
    verdict=none
fi

printf '%-40s %-4s %6.2f s  exit %d  %s\n' "$log" "$verdict" "$(echo "$end - $start" | bc)" "$status" "$last"
grep -E '^rate: ' "$log" | sed 's/^/    /'
grep -A 1 '^at .* in test' "$log" | sed 's/^/    /'
if [ "$verdict" != "$expect" ]; then
    echo "rate: $log did not $expect${reason:+ ($reason)}"
    exit 1
fi
