#!/usr/bin/env bash
# Builds the top-level testbench with Verilator into build/bench/ and runs every run of it.
# Usage: scripts/run_bench.sh [test ...]   (default: all runs)
# BENCH_RTL may name the design files instead of rtl/*.sv, BENCH_OPT the C++ optimisation (default -Os),
# BENCH_BUILD the build folder (default build/bench).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=far_read"
  "+test=ring_full"
  "+test=out_of_order"
  "+test=core_reset"
  "+test=axi_reset"
  "+test=registers"
  "+test=errors"
  "+test=one_slice"
  "+test=retire_overtake"
  "+test=saturated_retire"
  "+test=limit_at_reset"
  "+test=spanning_primitive"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do runs+=("+test=$name"); done
fi

if [ -n "${BENCH_RTL:-}" ]; then
  read -r -a design <<< "$BENCH_RTL"
else
  design=(rtl/gunzburg_atr_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/gunzburg_atr_pkg.sv ] || design+=("$file")
  done
fi

# The clock gate wrapper instantiates the kit's ICG cell, whose model Verilator handles
cells=()
if [ -n "${FLOW_HOME:-}" ]; then
  cells=("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

bench=(tb/atr_ports.sv tb/atr_reference_model.sv tb/atr_bench_models.sv tb/atr_bench.sv tb/models/fakeram_256x128.sv tb/gunzburg_atr_tb.sv)

echo "building the bench"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module gunzburg_atr_tb \
  --Mdir "$build/obj" -o gunzburg_atr_tb -MAKEFLAGS "OPT_FAST=${BENCH_OPT:--Os}" \
  "${design[@]:0:1}" "${bench[@]}" "${design[@]:1}" "${cells[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "bench build failed, log in $build/build.log"
  exit 1
}
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=${run#+}
  name=${name//=/_}
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  "$build/obj/gunzburg_atr_tb" $run +period_ns=0.909 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-26s %s %6.2f s\n' "$run" "$verdict" "$seconds"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ "$verdict" = FAIL ]; then
    grep -m 8 "BENCH FAIL" "$log" | sed 's/^/    /' || tail -5 "$log" | sed 's/^/    /'
  fi
done
echo "all runs: $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failed"
[ "$failed" -eq 0 ]
