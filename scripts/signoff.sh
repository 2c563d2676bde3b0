#!/usr/bin/env bash
# Full sign-off: every level to GDS with its hand-off views, sign-off at every
# level (partitions first, since the top's check of levels reads their runs),
# then the project's own checks. Takes hours; not part of CI.
set -uo pipefail
cd "$(dirname "$0")/.."

step_dir=build/signoff
source scripts/steps.sh

# Only SIGNOFF PASS signs a level off; OPEN is reported with its pending rows
run_signoff() {
  local level=$1
  local log="build/signoff/signoff_$level.log"
  local start=$SECONDS
  echo "=== signoff $level"
  signoff run "signoff/$level.toml" --out "build/signoff/$level" > "$log" 2>&1
  local verdict
  verdict=$(tail -n 1 "$log")
  if [[ "$verdict" == "SIGNOFF PASS"* ]]; then
    echo "pass signoff $level ($((SECONDS - start)) s)" >> "$results"
  else
    echo "FAIL signoff $level ($((SECONDS - start)) s): $verdict" >> "$results"
  fi
  grep -E '^(FAIL|OPEN) ' "$log" | head -30 || true
}

step "build and hand-off views" make --no-print-directory handoff FLOW_THREADS=4
for level in ring_slice raster_crossbar gunzburg_atr; do
  run_signoff "$level"
done

for level in ring_slice raster_crossbar gunzburg_atr; do
  step "floorplan check $level" make --no-print-directory "check-floorplan-$level"
  step "SLVT share $level" make --no-print-directory "check-cells-$level"
  step "clock skew and insertion delay $level" make --no-print-directory "check-clock-$level"
  step "scan shift $level" make --no-print-directory "scan-shift-$level"
done
step "four-state reset run" make --no-print-directory xcheck
step "flat timing" make --no-print-directory flat-timing

finish_steps
