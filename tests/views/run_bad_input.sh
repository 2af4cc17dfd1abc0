#!/bin/sh
# Shows the views check failing on two bad inputs made from a built views folder: a fast model that carries
# the slow corner's delays (what a model written with several corners loaded gives), and a missing SPEF.
# usage: run_bad_input.sh VIEWS_DIR
set -u
views=$(cd "$1" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
check="python3 $here/../../scripts/check_views.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
bad() {
  # $1: the case's name; the folder $work/$1 holds the bad copy
  if $check "$work/$1" > "$work/$1.log" 2>&1; then
    echo "views check: bad input $1 PASSED, expected FAIL"; status=1
  else
    echo "views check: bad input $1 refused: $(grep -m1 '^FAIL' "$work/$1.log")"
  fi
}
copy() {
  mkdir "$work/$1"
  for file in "$views"/*; do ln -s "$file" "$work/$1/"; done
}
copy slow_fast_model
rm "$work/slow_fast_model/leech_dsc_ff.lib"
ln -s "$views/leech_dsc_ss.lib" "$work/slow_fast_model/leech_dsc_ff.lib"
bad slow_fast_model
copy no_tt_spef
rm "$work/no_tt_spef/leech_dsc_tt.spef"
bad no_tt_spef
exit $status
