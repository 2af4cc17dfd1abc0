#!/bin/sh
# The checker must refuse a macro turned R180 and an input pin on the south edge.
here=$(cd "$(dirname "$0")" && pwd)
output=$(python3 "$here/../../scripts/check_floorplan.py" "$here/bad_macro_and_pin.def" \
  --config "$here/../../flow/config.mk")
status=$?
echo "$output"

if [ $status -ne 1 ]; then
  echo "test: expected exit 1, got $status"
  exit 1
fi
for expected in "bank\\\\\[0\\\\\].u_sram.u_macro has orientation S" "pin in_data\[0\] at (40.00, 0.10) is not on the west edge"; do
  if ! echo "$output" | grep -q "$expected"; then
    echo "test: missing '$expected'"
    exit 1
  fi
done
if echo "$output" | grep -q "pin in_data\[1\]\|pin out_valid"; then
  echo "test: a pin on its own edge was refused"
  exit 1
fi
echo "test: bad input refused as expected"
