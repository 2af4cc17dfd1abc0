#!/bin/sh
# usage: run_formal.sh RTL BUILD_FOLDER pass|fail
# Runs the link FIFO's formal check on RTL. With pass, every task must pass. With fail, the handshake task
# must end in a counterexample, which is printed, and no task may end undecided, though the induction step
# of the restart may fail.
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$1
out=$2
expect=$3

rm -rf "$out"
mkdir -p "$out"
cp "$rtl" "$out/link_fifo.v"
cp "$here/link_fifo.sby" "$here/fifo_check.v" "$here/sync_2ff_late.v" "$here/tick_map.v" "$out/"

cd "$out"
sby -f -j 4 link_fifo.sby handshake words restart restart_step > sby.log 2>&1

status=0
failed=0
for task in handshake words restart restart_step; do
  verdict=$(cat "link_fifo_$task/status" 2>/dev/null || echo "ERROR - -")
  set -- $verdict
  # the induction step has no base case of its own (the restart task is that), so sby ends it UNKNOWN
  if [ "$task" = restart_step ] && [ "$1" = UNKNOWN ]; then
    if grep -q 'returned pass for induction' "link_fifo_$task/logfile.txt"; then
      set -- PASS "$2" "$3"
    elif grep -q 'returned FAIL for induction' "link_fifo_$task/logfile.txt"; then
      set -- UNPROVEN "$2" "$3"
    fi
  fi
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$/\1/p' "link_fifo_$task/logfile.txt" 2>/dev/null)
  echo "fifo formal $task: $1 in ${seconds:-?} s"
  case $1 in
    PASS) ;;
    FAIL)
      grep -h 'failed assertion' "link_fifo_$task/logfile.txt" | sed 's/.*summary: */  /'
      failed=1
      [ "$expect" = fail ] || status=1 ;;
    UNPROVEN) [ "$expect" = fail ] || status=1 ;;
    *) status=1 ;;
  esac
done

if [ "$expect" = fail ]; then
  if [ "$(cut -d' ' -f1 link_fifo_handshake/status 2>/dev/null)" = FAIL ]; then
    python3 "$here/trace.py" link_fifo_handshake/engine_0/trace.vcd
  else
    status=1
  fi
  [ $failed -eq 1 ] || status=1
fi

if [ $status -eq 0 ]; then
  echo "FIFO FORMAL PASS ($expect expected)"
else
  echo "FIFO FORMAL FAIL ($expect expected), see $out/sby.log"
fi
exit $status
