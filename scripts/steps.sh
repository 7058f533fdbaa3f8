# Step results for scripts/ci.sh and scripts/own_checks.sh
#
# The caller sets prefix (the tag of its lines) and results (the file of result lines).

# A key that stands in signoff/pending is a listed miss.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Record a step's result from its exit status: a listed step that passes fails, so that
# its row goes.
record() {
  local key=$1 status=$2 seconds=$3
  local result
  if [ "$status" -eq 0 ]; then
    if listed "$key"; then
      echo "$prefix: $key passed but is listed in signoff/pending; remove its row"
      result=failed
    else
      echo "$prefix: $key passed ($seconds s)"
      result=passed
    fi
  else
    if listed "$key"; then
      echo "$prefix: $key failed, listed in signoff/pending ($seconds s)"
      result=missed
    else
      echo "$prefix: $key FAILED ($seconds s)"
      result=failed
    fi
  fi
  echo "$key $result" >> "$results"
}

# Count the results; a step that never reported counts as failed.
summarize() {
  local expected=$1 seconds=$2
  touch "$results"
  local passed failed missed ran
  passed=$(grep -c " passed$" "$results" || true)
  failed=$(grep -c " failed$" "$results" || true)
  missed=$(grep -c " missed$" "$results" || true)
  ran=$(wc -l < "$results")
  if [ "$ran" -ne "$expected" ]; then
    echo "$prefix: $ran of $expected steps reported a result"
    failed=$((failed + expected - ran))
  fi
  echo "$prefix: $missed listed misses"
  echo "$prefix: all steps took $seconds s"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
