#!/bin/bash
# Own checks of the final databases
#
# Each own check is a step with a key, run one after another. A step whose key stands in
# signoff/pending is a listed miss: it still runs and prints, and it counts as failed only
# if it passes (its row must then go) or is not listed. Give keys to run only those steps.
set -uo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/.."

out=build/checks/own
mkdir -p "$out"
results=$out/results
rm -f "$results"
chosen=" $* "

prefix=own-checks
source scripts/steps.sh

# A step prints as it runs and keeps its output in build/checks/own/KEY.log.
step() {
  local key=$1
  shift
  if [ "$chosen" != "  " ] && [[ $chosen != *" $key "* ]]; then
    return
  fi
  echo "own-checks: === $key: $*"
  local start=$SECONDS
  local status=0
  "$@" 2>&1 | tee "$out/$key.log" || status=$?
  record "$key" "$status" $((SECONDS - start))
}

start=$SECONDS
step bank_latency python3 tests/bank_latency/run_bank_latency.py
step engine_floorplan make --no-print-directory BLOCK=fbc_engine check-floorplan
step engine_start make --no-print-directory BLOCK=fbc_engine start-check
step top_floorplan make --no-print-directory BLOCK=fbc_top floorplan_check
step reset_x make --no-print-directory reset-x
step scan_shift make --no-print-directory scan-shift
step flat_timing make --no-print-directory flat-timing
step clock_skew make --no-print-directory clock-skew
step idle_power make --no-print-directory idle-power

# clock insertion budgets and routing state of both levels
step engine_insertion python3 scripts/budgets.py engine_insertion
step top_trunk python3 scripts/budgets.py top_trunk
step engine_route python3 scripts/budgets.py engine_route
step top_route python3 scripts/budgets.py top_route

# every step named, or every step line above, must report
if [ "$chosen" != "  " ]; then
  expected=$#
else
  expected=$(grep -c "^step " "$self")
fi
summarize "$expected" $((SECONDS - start))
