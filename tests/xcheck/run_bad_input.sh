#!/bin/sh
# usage: run_bad_input.sh BUILD_FOLDER SIMULATOR_COMMAND
# The input formatter's ready register loses its reset in a copy of the RTL, and the check must then fail on in_ready.
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
sim=$2
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp "$repo"/rtl/*.v "$out/rtl/"

sed -i "/^      in_ready_q <= 1'b0;$/d" "$out/rtl/in_format.v"
if cmp -s "$repo/rtl/in_format.v" "$out/rtl/in_format.v"; then
  echo "test: the reset of in_ready_q was not found in in_format.v"
  exit 1
fi

output=$(sh "$repo/scripts/xcheck.sh" "$out/rtl" "$out" "$sim")
status=$?
echo "$output"
if [ $status -eq 0 ]; then
  echo "test: the check passed a ready register without reset"
  exit 1
fi
if ! echo "$output" | grep -q '^XCHECK FAIL in_ready is x'; then
  echo "test: the check failed, but not on in_ready"
  exit 1
fi
echo "test: bad input refused as expected"
