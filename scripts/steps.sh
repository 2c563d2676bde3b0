#!/usr/bin/env bash
# Steps of a long check run, each with a log and a line in the results

# One step: its log under $step_dir and a line in $step_dir/results
step() {
  local name=$1
  shift
  local log="$step_dir/${name// /_}.log"
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" >> "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $log" >> "$results"
    tail -20 "$log"
  fi
  grep -E '^(PASS|FAIL|OPEN|SIGNOFF) |fail ' "$log" | head -20 || true
}

# The summary and the exit status
finish_steps() {
  echo
  cat "$results"
  local passed failed
  passed=$(grep -c '^pass ' "$results")
  failed=$(grep -c '^FAIL ' "$results")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# Run as a command (scripts/steps.sh DIR NAME COMMAND...), one step is added to
# DIR's results. It always exits 0, so that make goes on with the steps after
# it; its line in the results carries the verdict.
if [ "${BASH_SOURCE[0]}" = "$0" ]; then
  step_dir=$1
  shift
  mkdir -p "$step_dir"
  results=$step_dir/results
  step "$@"
  exit 0
fi

# Sourced by ci.sh and signoff.sh, it starts an empty list
mkdir -p "$step_dir"
results=$step_dir/results
: > "$results"
