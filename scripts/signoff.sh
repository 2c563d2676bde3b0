#!/usr/bin/env bash
# Full rebuild with sign-off and the own checks (make signoff), outside CI
set -uo pipefail
cd "$(dirname "$0")/.."

# Schedule only (-n)
if [ "${1:-}" = -n ]; then
  exec make --no-print-directory -n -k -j rebuild
fi

# One sign-off run (level LEVEL CORES), a step of the schedule
# Only SIGNOFF PASS passes; OPEN fails here too, with its pending rows in the log.
if [ "${1:-}" = level ]; then
  level=$2
  cores=$3
  mkdir -p build/signoff
  rm -f "build/signoff/$level/report.json"
  /usr/bin/time -o "build/signoff/$level.time" -f "wall_s %e\npeak_kb %M\nthreads $cores\nexit %x" \
    signoff run "signoff/$level.toml" -j "$cores" --out "build/signoff/$level"
  status=$?
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
    "build/signoff/$level/report.json") || verdict="no report"
  echo "verdict of signoff $level: $verdict (exit $status)"
  [ "$status" -eq 0 ] && [ "$verdict" = PASS ]
  exit
fi

# Every level to GDS with its hand-off views, sign-off at every level and the
# own checks, side by side as scripts/rebuild.mk schedules them
step_dir=build/signoff
source scripts/steps.sh

# The flow's targets fail make, the steps never do: a failed build leaves its
# steps out, and make's log names every target that it could not make.
start=$SECONDS
make --no-print-directory -k -j rebuild 2>&1 | tee "$step_dir/rebuild.log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "pass build and hand-off views ($((SECONDS - start)) s in all)" >> "$results"
else
  echo "FAIL build and hand-off views ($((SECONDS - start)) s in all): steps that need a failed target did not run, log $step_dir/rebuild.log" >> "$results"
fi
tclsh scripts/stage_times.tcl > "$step_dir/stage_times.md" || echo "FAIL stage times: see $step_dir/stage_times.md" >> "$results"

finish_steps
