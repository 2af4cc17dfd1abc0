#!/bin/sh
# Shows the channel scan failing on two bad copies of a routed DEF, each streamed through an edit: a net of
# one patch that stands 0.012 um beside the top wire's column over the pin out_cfg, and a DEF cut off inside
# its nets. The first must fail on that patch, the second because the DEF can't be read.
# usage: run_channels_bad.sh TECH_LEF ABSTRACT_LEF DEF LEVEL WORK_DIR
set -u
tech=$1 lef=$2 def=$3 level=$4 work=$5
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work" && mkdir -p "$work" || exit 1
status=0

if ! grep -m1 -q '^UNITS DISTANCE MICRONS 1000 ;' "$def"; then
  echo "channel scan: bad inputs need a DEF in units of 1 nm"; exit 1
fi
pin=$(awk '/^  PIN out_cfg$/ { p = 1 } p && $1 == "LAYER" { layer = $2 } p && $1 == "RECT" { print layer, $4, $5; exit }' "$lef")
set -- $pin
if [ "${1:-}" != M5 ]; then
  echo "channel scan: no M5 pin out_cfg in $lef"; exit 1
fi
# the patch is 0.024 um wide, with its left edge 0.012 um right of the pin, from the pin's top up 0.05 um
x=$(awk -v right="$2" 'BEGIN { printf "%d", (right + 0.024) * 1000 + 0.5 }')
y=$(awk -v top="$3" 'BEGIN { printf "%d", top * 1000 + 0.5 }')

bad() {
  # $1: case, $2: text that the failing line must hold; the DEF comes on standard input
  if python3 "$here/channel_scan.py" "$tech" "$lef" - "$level" > "$work/$1.log" 2>&1; then
    echo "channel scan: bad input $1 PASSED, expected FAIL"; status=1
  elif line=$(grep -F "$2" "$work/$1.log" | grep -m1 '^FAIL'); then
    echo "channel scan: bad input $1 refused: $line"
  else
    echo "channel scan: bad input $1 failed without naming $2 (see $work/$1.log)"; status=1
  fi
}

sed "/^END NETS/i\\
    - channel_probe + ROUTED M5 ( $x $y ) RECT ( -12 0 12 50 ) ;" "$def" | bad patch_beside_pin channel_probe
awk '/^NETS / { cut = NR + 1000 } cut && NR > cut { exit } { print }' "$def" | bad cut_off 'ends inside NETS'
exit $status
