#!/bin/sh
# usage: xcheck.sh RTL_FOLDER BUILD_FOLDER SIMULATOR_COMMAND
# The simulator command compiles and runs BUILD_FOLDER/files.f in four states, with xcheck_tb as its top.
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "$1" && pwd)
out=$2
sim=$3
mkdir -p "$out"

ls "$rtl"/*.v "$repo"/tb/models/*.v > "$out/files.f"
echo "$repo/tests/xcheck/xcheck_tb.sv" >> "$out/files.f"

sh -c "$sim" > "$out/sim.log" 2>&1
status=$?
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | head -1)
echo "${verdict:-XCHECK FAIL no verdict from the simulation (exit $status), see $out/sim.log}"
case $verdict in
  "XCHECK PASS"*) [ "$status" -eq 0 ] ;;
  *) exit 1 ;;
esac
