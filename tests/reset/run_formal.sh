#!/bin/sh
# usage: run_formal.sh BUILD_FOLDER pass|fail
# With fail, every broken copy must be refused, each by the check that is meant to catch it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
fifo="$root/tests/fifo"
out=$1
expect=$2
status=0

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# verdict TASK_FOLDER LABEL WANT
verdict() {
  task=$1
  label=$2
  want=$3
  result=$(cut -d' ' -f1 "$task/status" 2>/dev/null || echo ERROR)
  wall=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$task/logfile.txt" 2>/dev/null)
  echo "reset formal $label: $result in ${wall:-?} s"
  grep -h 'failed assertion' "$task/logfile.txt" 2>/dev/null | sed 's/.*summary: */  /'
  [ "$result" = "$want" ] || status=1
}

# reset synchronizer: RTL, FOLDER, tasks
sync_run() {
  mkdir -p "$2"
  cp "$1" "$2/reset_sync.v"
  cp "$here/reset_sync.sby" "$here/reset_sync_check.v" "$2/"
  folder=$2
  shift 2
  (cd "$folder" && sby -f -j 2 reset_sync.sby "$@" > sby.log 2>&1)
}

# link FIFO with split sampling: RTL, FOLDER, blocks or registers, tasks
split_run() {
  mkdir -p "$2"
  cp "$fifo/sync_2ff_late.v" "$fifo/tick_map.v" "$here/fifo_split_check.v" "$here/link_fifo_split.sby" "$2/"
  option=
  [ "$3" = registers ] && option=--registers
  python3 "$here/split_fifo.py" $option "$1" "$2/link_fifo.v" "$2/link_fifo_blocks.vh" > "$2/blocks.txt" ||
    return 1
  folder=$2
  shift 3
  (cd "$folder" && sby -f -j 3 link_fifo_split.sby "$@" > sby.log 2>&1)
}

# edges of a counterexample at which a reset falls, then the last rows of the trace: FOLDER TASK
split_trace() {
  trace="$1/link_fifo_split_$2/engine_0/trace.vcd"
  [ -f "$trace" ] || return 1
  last=$(grep -o 'failed assertion .* step [0-9]*' "$1/sby.log" | head -1 | sed 's/.* //')
  last=${last:-9999}
  python3 "$here/split_trace.py" --last "$last" "$trace" "$1/blocks.txt" | tee "$1/split_edges.txt"
  python3 "$fifo/trace.py" "$trace" > "$1/trace.txt"
  sed -n 2p "$1/trace.txt"
  awk -v last="$last" '$1 ~ /^[0-9]+$/ && $1 <= last' "$1/trace.txt" | tail -4
}

# drivers of the FIFO's resets in the flattened top: RTL_FOLDER, FOLDER, LABEL, WANT, side that must fail
structure_run() {
  mkdir -p "$2"
  start=$(date +%s)
  if (cd "$root" && yosys -q -l "$2/yosys.log" -p "
      read_verilog -lib tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v
      read_verilog $1/*.v
      hierarchy -check -top leech_dsc
      proc
      flatten
      write_json $2/leech_dsc.json" > /dev/null 2>&1); then
    python3 "$here/fifo_reset_drivers.py" "$2/leech_dsc.json" > "$2/result.txt"
    case $? in
      0) result=PASS ;;
      1) result=FAIL ;;
      *) result=ERROR ;;
    esac
  else
    result=ERROR
  fi
  echo "reset structure $3: $result in $(($(date +%s) - start)) s"
  sed 's/^fifo resets: /  /' "$2/result.txt" 2>/dev/null
  [ "$result" = "$4" ] || status=1
  if [ "$4" = FAIL ] && { ! grep -q "^fifo resets: FAIL u_link_fifo\.$5 " "$2/result.txt" ||
      [ "$(grep -c '^fifo resets: FAIL' "$2/result.txt")" != 1 ]; }; then
    echo "  the check did not fail on u_link_fifo.$5 alone"
    status=1
  fi
}

# copy of the RTL with one edit to leech_dsc.v: FOLDER, sed expression
edited_rtl() {
  mkdir -p "$1/rtl"
  cp "$root"/rtl/*.v "$1/rtl/"
  sed -i "$2" "$1/rtl/leech_dsc.v"
  if cmp -s "$root/rtl/leech_dsc.v" "$1/rtl/leech_dsc.v"; then
    echo "reset structure: the edit '$2' did not apply to leech_dsc.v"
    status=1
  fi
}

if [ "$expect" = pass ]; then
  sync_run "$root/rtl/reset_sync.v" "$out/sync" prove cover
  verdict "$out/sync/reset_sync_prove" sync PASS
  verdict "$out/sync/reset_sync_cover" sync_cover PASS

  split_run "$root/rtl/link_fifo.v" "$out/split" blocks handshake words cover
  sed 's/^split_fifo: /  own reset: /' "$out/split/blocks.txt"
  for task in handshake words cover; do
    verdict "$out/split/link_fifo_split_$task" "split_$task" PASS
  done

  # The bare FIFO must fail when each register samples the reset on its own, which is why its resets pass
  # one more register in the top. The trace must show a register missing the fall.
  split_run "$root/rtl/link_fifo.v" "$out/registers" registers words
  verdict "$out/registers/link_fifo_split_words" register_split_words FAIL
  split_trace "$out/registers" words || status=1
  grep -q 'falls; late: [a-z]' "$out/registers/split_edges.txt" 2>/dev/null || status=1

  structure_run "$root/rtl" "$out/structure" rtl PASS
else
  for mutant in one_stage sync_assert no_bypass; do
    python3 "$here/mutate.py" $mutant "$root/rtl/reset_sync.v" "$out/reset_sync_$mutant.v" || status=1
    sync_run "$out/reset_sync_$mutant.v" "$out/$mutant" prove
    verdict "$out/$mutant/reset_sync_prove" "$mutant" FAIL
  done

  # the array's write with the reset in it: caught with split sampling, missed without
  python3 "$here/mutate.py" mem_reset "$root/rtl/link_fifo.v" "$out/link_fifo_mem_reset.v" || status=1
  split_run "$out/link_fifo_mem_reset.v" "$out/mem_reset" blocks handshake same
  verdict "$out/mem_reset/link_fifo_split_handshake" mem_reset_split FAIL
  verdict "$out/mem_reset/link_fifo_split_same" mem_reset_same_edge PASS
  split_trace "$out/mem_reset" handshake

  # the FIFO's resets taken straight from the synchronizers, and the link side's register on clk
  edited_rtl "$out/core_direct" 's/^\( *\.rst_n *\)(rst_fifo_core_n)/\1(rst_core_n)/'
  structure_run "$out/core_direct/rtl" "$out/core_direct" core_direct FAIL rst_n
  edited_rtl "$out/link_direct" 's/^\( *\.link_rst_n *\)(rst_fifo_link_n)/\1(rst_link_n)/'
  structure_run "$out/link_direct/rtl" "$out/link_direct" link_direct FAIL link_rst_n
  edited_rtl "$out/link_on_clk" 's/^\( *always @(posedge \)link_clk)$/\1clk)/'
  structure_run "$out/link_on_clk/rtl" "$out/link_on_clk" link_on_clk FAIL link_rst_n
fi

if [ $status -eq 0 ]; then
  echo "RESET FORMAL PASS ($expect expected)"
else
  echo "RESET FORMAL FAIL ($expect expected), see $out"
fi
exit $status
