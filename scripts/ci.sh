#!/usr/bin/env bash
# Landing check: lock, design and bench at every level, the slice through
# global placement, early sign-off on every level and the floorplan check.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# The verdict line alone decides; OPEN and PARTIAL keep listed misses visible.
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

step lock signoff lock
for level in ring_slice raster_crossbar gunzburg_atr; do
  step "function $level" signoff_step build/ci/$level signoff/$level.toml --only lock,design,bench${CI_MUTANTS:+,mutants}
done

step "slice through global placement" make --no-print-directory global-place-ring_slice
step "floorplan check" make --no-print-directory check-floorplan
step "floorplan check sees a bad input" make --no-print-directory check-floorplan-fault

step "early ring_slice" signoff_step build/ci/ring_slice.early signoff/ring_slice.toml --early build/flow/ring_slice/6_global_place.odb
for level in raster_crossbar gunzburg_atr; do
  step "synthesis $level" make --no-print-directory synth-$level
  step "early $level" signoff_step build/ci/$level.early signoff/$level.toml --early build/flow/$level/1_synth.v
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
