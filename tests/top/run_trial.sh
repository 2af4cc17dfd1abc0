#!/bin/sh
# Runs the top-level trial of one views folder: the generator, the route session, the SS and FF timing
# sessions, then the verdict, which prints one line an item. PLATFORM_DIR must be set.
# usage: run_trial.sh LEVEL VIEWS_DIR TRIAL_DIR RCX_RULES 'ROUTER_COMMAND'
set -u
level=$1 views=$2 work=$3 rules=$4 router=$5
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$work" && mkdir -p "$work" || exit 1
start=$(date +%s)

python3 "$here/make_top.py" "$views/leech_dsc.lef" "$views/leech_dsc_ss.lib" "$views/leech_dsc_ff.lib" \
  "$here/../../signoff/$level.limits.toml" "$work" > "$work/make_top.log" 2>&1

# each session records its exit status, so that a crash or a timeout fails its items
for session in route ss ff; do
  TOP_VIEWS=$views TOP_WORK=$work TOP_CORNER=$session TOP_RCX_RULES=$rules \
    timeout "${TRIAL_TIMEOUT:-1800}" $router "$here/top_trial.tcl" > "$work/$session.log" 2>&1
  echo $? > "$work/$session.status"
done

python3 "$here/verdict.py" "$work" "$level" $(( $(date +%s) - start )) > "$work/verdict.txt"
status=$?
cat "$work/verdict.txt"
exit $status
