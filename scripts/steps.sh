# Steps of a long check run, each with its log under $step_dir and a line in
# $step_dir/results; sourced by ci.sh and signoff.sh
mkdir -p "$step_dir"
results=$step_dir/results
: > "$results"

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
