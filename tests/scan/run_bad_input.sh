#!/bin/sh
# usage: run_bad_input.sh NETLIST BUILD_FOLDER SIMULATOR_COMMAND
# Chain 3 takes its scan input from the middle of chain 4 in a copy of the netlist. Against the chains of the
# intact netlist, both the trace and the shift must fail on chain 3.
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$1
out=$2
sim=$3
mkdir -p "$out"

python3 "$repo/tests/scan/break_chain.py" "$netlist" "$out/broken.v" "$out/intact_chains.txt" || exit 1
output=$(python3 "$repo/scripts/scan_shift.py" "$out/broken.v" "$out" --chains "$out/intact_chains.txt" --sim "$sim")
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "test: the check passed a broken chain"
  exit 1
fi
for expected in '^SCAN FAIL chain 3: trace' '^SCAN FAIL chain 3 cycle'; do
  if ! echo "$output" | grep -q "$expected"; then
    echo "test: missing '$expected'"
    exit 1
  fi
done
if echo "$output" | grep -q '^SCAN FAIL chain [0124567]'; then
  echo "test: an intact chain failed"
  exit 1
fi
echo "test: bad input refused as expected"
