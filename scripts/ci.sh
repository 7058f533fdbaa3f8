#!/bin/bash
# Checks run on every landing
#
# Each step is an own check or a sign-off run. A step whose key stands in
# signoff/pending is a listed miss: it still runs and prints, and it counts
# as failed only if it passes (its row must then go) or is not listed.
set -uo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/.."

THREADS=${THREADS:-6}
mkdir -p build/ci
results=build/ci/results
rm -f "$results" build/ci/lane_*.tails

prefix=ci
source scripts/steps.sh

# A step writes its log to build/ci/KEY.log and its result, a line of its own, to
# build/ci/results; the lanes below run side by side, so a failed step's log tail is kept
# in its lane's file and printed after every lane has ended.
step() {
  local key=$1
  shift
  echo "ci: === $key: $*"
  local start=$SECONDS
  local status=0
  "$@" > "build/ci/$key.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    { echo "ci: --- last lines of build/ci/$key.log"; tail -n 25 "build/ci/$key.log"; } >> "build/ci/lane_$lane.tails"
  fi
  record "$key" "$status" $((SECONDS - start))
}

# Lane 1: locked limits, model, unit tests, then the engine's testbench, coverage and
# mutants on its RTL.
lane_checks() {
  lane=1
  step lock signoff lock
  step model_selftest python3 model/selftest.py
  step model_cases python3 model/gen_cases.py --check
  step engine_unit python3 tests/engine/run_engine_test.py
  step engine_streams python3 tests/engine/gen_streams.py --check
  step filterbank_unit python3 tests/filterbank/run_filterbank.py
  step bank_latency python3 tests/bank_latency/run_bank_latency.py
  step reset_x make --no-print-directory reset-x
  step refill_plan tests/top/run_case.sh "+case=refill_plan +pace=spec"
  step squelch_saturated tests/top/run_case.sh "+case=squelch_freeze +pace=sat"
  step signoff_engine_function signoff run signoff/fbc_engine.toml --only lock,design,bench,coverage,mutants \
    -j "$THREADS" --out build/ci/signoff_engine_function
}

# Lane 2: the top's testbench, coverage and mutants on its RTL.
lane_top_function() {
  lane=2
  step signoff_top_function signoff run signoff/fbc_top.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_top_function
}

# Lane 3: engine flow through placement, checks and early sign-off, the engine views for
# the top, then the top's synthesis and early sign-off on its netlist, and the top's
# floorplan and grid against the floorplan rules. The early runs
# write to build/signoff/NAME, which no other lane uses.
lane_flow() {
  lane=3
  step engine_flow make --no-print-directory ci-flow BLOCK=fbc_engine THREADS=$THREADS
  step engine_start make --no-print-directory start-check BLOCK=fbc_engine THREADS=$THREADS
  step engine_early make --no-print-directory ci-early BLOCK=fbc_engine THREADS=$THREADS
  step engine_scan python3 tests/scan/run_scan_shift.py --level engine --engine build/fbc_engine/3_global_place.v
  step engine_abstract make --no-print-directory abstract BLOCK=fbc_engine ABSTRACT_SOURCE=3_global_place THREADS=$THREADS
  step top_early make --no-print-directory top-early-netlist THREADS=$THREADS
  step top_floorplan make --no-print-directory top-check-pdn THREADS=$THREADS
}

start=$SECONDS
lane_checks &
lane_top_function &
lane_flow &
wait
for tails in build/ci/lane_*.tails; do
  [ -f "$tails" ] && cat "$tails"
done

# every step line of the lanes above must report
summarize "$(grep -c "^  step " "$self")" $((SECONDS - start))
