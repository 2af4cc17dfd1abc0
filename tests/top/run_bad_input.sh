#!/bin/sh
# Shows the top-level trial failing on two bad copies of a views folder: an SS model without the pin
# in_data[5], and an abstract whose pin in_cfg stands 20 um inside the block, under its obstructions.
# Each must end the trial with a failure that names the pin.
# usage: run_bad_input.sh VIEWS_DIR WORK_DIR LEVEL RCX_RULES 'ROUTER_COMMAND'
set -u
views=$(cd "$1" && pwd) || exit 1
work=$2 level=$3 rules=$4 router=$5
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work" && mkdir -p "$work" || exit 1
status=0

copy() {
  mkdir "$work/$1"
  for file in "$views"/leech_dsc.lef "$views"/leech_dsc_ss.lib "$views"/leech_dsc_ff.lib; do
    ln -s "$file" "$work/$1/"
  done
}

edit() {
  # $1: case, $2: file, $3: sed program; the edit must change the file
  rm "$work/$1/$2"
  sed "$3" "$views/$2" > "$work/$1/$2"
  if cmp -s "$views/$2" "$work/$1/$2"; then
    echo "top trial: bad input $1 could not be made"; status=1
  fi
}

bad() {
  # $1: case, $2: the pin that a failing item must name
  if sh "$here/run_trial.sh" "$level" "$work/$1" "$work/$1/trial" "$rules" "$router" > "$work/$1.log" 2>&1; then
    echo "top trial: bad input $1 PASSED, expected FAIL"; status=1
  elif line=$(grep -F "$2" "$work/$1.log" | grep -m1 '^FAIL'); then
    echo "top trial: bad input $1 refused: $line"
  else
    echo "top trial: bad input $1 failed without naming $2 (see $work/$1.log)"; status=1
  fi
}

copy model_pin
edit model_pin leech_dsc_ss.lib '/^    pin("in_data\[5\]") {$/,/^    }$/d'
bad model_pin 'in_data[5]'

copy pin_inside
edit pin_inside leech_dsc.lef '/^  PIN in_cfg$/,/^  END in_cfg$/s/RECT  0 \([0-9.]*\) 0.084 /RECT  20 \1 20.084 /'
bad pin_inside in_cfg
exit $status
