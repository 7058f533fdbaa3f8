#!/bin/bash
# Checks run on every landing
#
# Each step is an own check or a sign-off run. A step whose key stands in
# signoff/pending is a listed miss: it still runs and prints, and it counts
# as failed only if it passes (its row must then go) or is not listed.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-6}
passed=0
failed=0
missed=0
mkdir -p build/ci

listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  echo "ci: === $key: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$key.log" 2>&1; then
    if listed "$key"; then
      echo "ci: $key passed but is listed in signoff/pending; remove its row"
      failed=$((failed + 1))
    else
      echo "ci: $key passed ($((SECONDS - start)) s)"
      passed=$((passed + 1))
    fi
  else
    tail -n 25 "build/ci/$key.log"
    if listed "$key"; then
      echo "ci: $key failed, listed in signoff/pending ($((SECONDS - start)) s)"
      missed=$((missed + 1))
    else
      echo "ci: $key FAILED ($((SECONDS - start)) s)"
      failed=$((failed + 1))
    fi
  fi
}

# locked limits and model
step lock signoff lock
step model_selftest python3 model/selftest.py
step model_cases python3 model/gen_cases.py --check

# unit tests
step engine_unit python3 tests/engine/run_engine_test.py
step engine_streams python3 tests/engine/gen_streams.py --check
step filterbank_unit python3 tests/filterbank/run_filterbank.py
step bank_latency python3 tests/bank_latency/run_bank_latency.py
step reset_x make --no-print-directory reset-x
step refill_plan tests/top/run_case.sh "+case=refill_plan +pace=spec"
step squelch_saturated tests/top/run_case.sh "+case=squelch_freeze +pace=sat"

# testbench, coverage and mutants on RTL, both levels
step signoff_top_function signoff run signoff/fbc_top.toml --only lock,design,bench,coverage,mutants
step signoff_engine_function signoff run signoff/fbc_engine.toml --only lock,design,bench,coverage,mutants -j "$THREADS"

# engine flow through placement, checks and early sign-off
step engine_flow make --no-print-directory ci-flow BLOCK=fbc_engine THREADS=$THREADS
step engine_early make --no-print-directory ci-early BLOCK=fbc_engine THREADS=$THREADS
step engine_scan python3 tests/scan/run_scan_shift.py --level engine --engine build/fbc_engine/3_global_place.v

# engine views for the top, then the top's synthesis and early sign-off on its netlist
step engine_abstract make --no-print-directory abstract BLOCK=fbc_engine ABSTRACT_SOURCE=3_global_place THREADS=$THREADS
step top_early make --no-print-directory top-early-netlist THREADS=$THREADS

echo "ci: $missed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
