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

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# A step prints as it runs and keeps its output in build/checks/own/KEY.log.
step() {
  local key=$1
  shift
  if [ "$chosen" != "  " ] && [[ $chosen != *" $key "* ]]; then
    return
  fi
  echo "own-checks: === $key: $*"
  local start=$SECONDS
  local result
  if "$@" 2>&1 | tee "$out/$key.log"; then
    if listed "$key"; then
      echo "own-checks: $key passed but is listed in signoff/pending; remove its row"
      result=failed
    else
      echo "own-checks: $key passed ($((SECONDS - start)) s)"
      result=passed
    fi
  else
    if listed "$key"; then
      echo "own-checks: $key failed, listed in signoff/pending ($((SECONDS - start)) s)"
      result=missed
    else
      echo "own-checks: $key FAILED ($((SECONDS - start)) s)"
      result=failed
    fi
  fi
  echo "$key $result" >> "$results"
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
touch "$results"
passed=$(grep -c " passed$" "$results" || true)
failed=$(grep -c " failed$" "$results" || true)
missed=$(grep -c " missed$" "$results" || true)
ran=$(wc -l < "$results")
if [ "$ran" -ne "$expected" ]; then
  echo "own-checks: $ran of $expected steps reported a result"
  failed=$((failed + expected - ran))
fi
echo "own-checks: $missed listed misses"
echo "own-checks: all steps took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
