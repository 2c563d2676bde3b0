#!/usr/bin/env bash
# Landing check: lock, design, bench, coverage and mutants at every level, the
# slice through placement with the flow's own checks, early sign-off on every
# level, the floorplan, SLVT and scan checks with their bad inputs and the
# four-state reset run. Three lanes run side by side, then the top.
set -uo pipefail
cd "$(dirname "$0")/.."

step_dir=build/ci
source scripts/steps.sh

# The verdict line decides; OPEN and PARTIAL keep listed misses visible
verdict_ok() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

run_signoff() {
  local name=$1
  shift
  local log="build/ci/${name// /_}.log"
  local start=$SECONDS
  echo "=== $name"
  signoff run "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && verdict_ok "$log"; then
    echo "pass $name ($((SECONDS - start)) s)" >> "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $log" >> "$results"
  fi
  grep -E '^(PASS|FAIL|OPEN) |^ +fail |^SIGNOFF' "$log" | head -30 || true
}

# Function checks of one level
function_checks() {
  local level=$1 jobs=$2
  run_signoff "function $level" signoff/$level.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/ci/function_$level
}

# Lane 1: the top's function checks
# They start first and run alone, because the top's mutant proofs spend about
# ten minutes on one thread before any mutant runs and so set the length of CI.
top_function_lane() {
  function_checks gunzburg_atr 4
}

# Lane 2: the slice through placement, the flow's checks and early sign-off,
# then its function checks
slice_lane() {
  step "ring_slice through placement" make --no-print-directory place-ring_slice FLOW_THREADS=4
  step "flow checks see a bad slice" make --no-print-directory flow-checks-test FLOW_THREADS=4
  step "floorplan check" make --no-print-directory check-floorplan-ring_slice
  step "floorplan check sees a bad slice" make --no-print-directory check-floorplan-test
  run_signoff "early ring_slice" signoff/ring_slice.toml --early build/flow/ring_slice/6_global_place.odb --out build/ci/early_ring_slice
  step "SLVT share" make --no-print-directory check-cells-ring_slice
  step "SLVT check sees a bad slice" make --no-print-directory check-cells-test
  step "scan shift sees a broken chain" make --no-print-directory scan-shift-test
  function_checks ring_slice 4
}

# Lane 3: the crossbar, the four-state reset run, the crossbar's function
# checks and the top's synthesis
# The top's early run has no partition views in CI (they need routed
# partitions), so paths into and out of the partitions are left out there.
crossbar_lane() {
  step "synthesis raster_crossbar" make --no-print-directory synth-raster_crossbar FLOW_THREADS=4
  run_signoff "early raster_crossbar" signoff/raster_crossbar.toml --early build/flow/raster_crossbar/1_synth.v --out build/ci/early_raster_crossbar
  step "four-state reset check" make --no-print-directory xcheck
  step "four-state check sees bad inputs" make --no-print-directory xcheck-test
  function_checks raster_crossbar 4
  step "synthesis gunzburg_atr" make --no-print-directory synth-gunzburg_atr FLOW_THREADS=4
  run_signoff "early gunzburg_atr" signoff/gunzburg_atr.toml --early build/flow/gunzburg_atr/1_synth.v --out build/ci/early_gunzburg_atr
}

top_function_lane > build/ci/top_function_lane.out 2>&1 &
top_function_pid=$!
crossbar_lane > build/ci/crossbar_lane.out 2>&1 &
crossbar_pid=$!
slice_lane 2>&1 | tee build/ci/slice_lane.out
wait $crossbar_pid
cat build/ci/crossbar_lane.out
wait $top_function_pid
cat build/ci/top_function_lane.out

finish_steps
