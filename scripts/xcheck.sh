#!/usr/bin/env bash
# Four-state reset check of the top under Icarus Verilog.
# Usage: scripts/xcheck.sh [--fault tests/cases/xcheck_<name>.sed]
# With --fault the RTL copy is broken by the sed script first, and the run
# passes only if the check fails and names every signal on the script's
# "# expect:" lines.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
fault=
build=build/xcheck/run
if [ "${1:-}" = --fault ]; then
  fault=$2
  build=build/xcheck/$(basename "$fault" .sed)
fi
start=$(date +%s.%N)

# Output is gathered and printed at the end, so parallel runs do not interleave
out=$(mktemp)
trap 'cat "$out"; rm -f "$out"' EXIT

finish() {
  echo "xcheck run ${fault:+on $fault }in $(echo "$(date +%s.%N) - $start" | bc) s" >> "$out"
  exit "$1"
}

rm -rf "$build"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# Icarus Verilog 13 cannot elaborate an assignment to one bit of a
# two-dimensional packed array with two variable indices (push[r][s] <= ...
# inside loops), so the copy declares those two arrays unpacked. Both are only
# ever used bit by bit, so behaviour is unchanged.
workaround() {
  local file=$1 old=$2 new=$3 line
  line=$(grep -nxF -- "$old" "$file" | cut -d: -f1)
  if [ "$(printf '%s' "$line" | grep -c .)" -ne 1 ]; then
    echo "XCHECK FAIL: the Icarus workaround no longer matches $file" >> "$out"
    finish 1
  fi
  sed -i "${line}s/.*/$(printf '%s' "$new" | sed 's/[&/\\]/\\&/g')/" "$file"
}
workaround "$build/rtl/queue_switch.sv" \
  "  logic [RASTERS-1:0][SLICES-1:0]  push;" \
  "  logic [SLICES-1:0] push [RASTERS-1:0];"
workaround "$build/rtl/response_router.sv" \
  "  logic [SLICES-1:0][RASTERS-1:0]      arrival_valid;" \
  "  logic [RASTERS-1:0] arrival_valid [SLICES-1:0];"
# It cannot read one bit of a two-dimensional packed array either when the
# first index varies in a loop, so the copy takes those bits by a shift.
workaround "$build/rtl/response_buffer.sv" \
  "        write_select[e][i] = arrival_valid[FIRST_SLICE + i] & arrival_slot[FIRST_SLICE + i][INDEX];" \
  "        write_select[e][i] = arrival_valid[FIRST_SLICE + i] & 1'(arrival_slot[FIRST_SLICE + i] >> INDEX);"
workaround "$build/rtl/response_buffer.sv" \
  "        arrival_tag[s] = arrival_tag[s] | (tags[e] & {TAG_BITS{arrival_slot[s][i]}});" \
  "        arrival_tag[s] = arrival_tag[s] | (tags[e] & {TAG_BITS{1'(arrival_slot[s] >> i)}});"

if [ -n "$fault" ]; then
  cp -r "$build/rtl" "$build/rtl_good"
  sed -i -f "$fault" "$build"/rtl/*.sv
  changes=$(diff -r "$build/rtl_good" "$build/rtl" | grep '^[<>]' || true)
  if [ -z "$changes" ]; then
    echo "XCHECK FAIL: $fault changed nothing" >> "$out"
    finish 1
  fi
  echo "fault $fault:" >> "$out"
  echo "$changes" | sed 's/^/    /' >> "$out"
fi

design=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/gunzburg_atr.json"))["files"]))'); do
  design+=("$build/$file")
done

# The package goes first, and the time scale ahead of it carries over to the RTL
echo '`timescale 1ns/1ps' > "$build/timescale.v"
if ! iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb "$build/timescale.v" "${design[0]}" \
    tb/xcheck_tb.sv "${design[@]:1}" tb/models/fakeram_256x128.sv tb/xcheck_icg_model.sv \
    > "$build/compile.log" 2>&1; then
  grep -i "error\|sorry" "$build/compile.log" | head -20 >> "$out"
  echo "XCHECK FAIL: Icarus could not compile the design, log in $build/compile.log" >> "$out"
  finish 1
fi

status=0
vvp -n "$build/xcheck.vvp" > "$build/run.log" 2>&1 || status=$?
grep '^XCHECK' "$build/run.log" >> "$out" || true
verdict=$(grep '^XCHECK \(PASS\|FAIL\):' "$build/run.log" | tail -1 | cut -d: -f1 || true)

# Failed RTL assertions
assertions=$(grep -c '^ERROR:' "$build/run.log" || true)
if [ "$assertions" -gt 0 ]; then
  echo "XCHECK $assertions RTL assertions failed, the first:" >> "$out"
  grep -m 3 -A 1 '^ERROR:' "$build/run.log" | sed 's/^/    /' >> "$out"
fi

if [ -z "$fault" ]; then
  if [ "$status" -eq 0 ] && [ "$verdict" = "XCHECK PASS" ] && [ "$assertions" -eq 0 ]; then
    finish 0
  fi
  echo "XCHECK FAIL: exit status $status, log in $build/run.log" >> "$out"
  finish 1
fi

# A bad input is caught when the run fails and names the expected signals
caught=1
[ "$status" -ne 0 ] && [ "$verdict" = "XCHECK FAIL" ] || caught=0
expected=$(sed -n 's/^# expect: //p' "$fault")
[ -n "$expected" ] || caught=0
for name in $expected; do
  grep -q "^XCHECK UNKNOWN $name = " "$build/run.log" || caught=0
done
if [ "$caught" -eq 1 ]; then
  echo "xcheck caught the fault of $fault:" $expected >> "$out"
  finish 0
fi
echo "XCHECK MISSED the fault of $fault (exit status $status, expected unknown:" $expected")" >> "$out"
finish 1
