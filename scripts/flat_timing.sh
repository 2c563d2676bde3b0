#!/usr/bin/env bash
# Flat timing session, or a level's netlist from its placed database
set -uo pipefail
cd "$(dirname "$0")/.."

case $1 in
netlist)
  database=$2
  netlist=$3
  shift 3
  mkdir -p "$(dirname "$netlist")"
  {
    for lef in "$@"; do
      echo "read_lef $lef"
    done
    echo "read_db $database"
    echo "write_verilog $netlist"
  } > "$netlist.tcl"
  openroad -no_splash -no_init -threads 4 -exit "$netlist.tcl" > "$netlist.log" 2>&1 \
    || { tail -20 "$netlist.log"; rm -f "$netlist"; exit 1; }
  ;;
run)
  mode=$2
  corner=$3
  out=$4
  mkdir -p "$out"
  log=$out/flat_timing.log
  start=$SECONDS

  # Each partition alone first, with its own constraints
  for level in ring_slice raster_crossbar; do
    rm -f "$out/alone_$level.tsv"
    FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
      sta -no_splash -threads 4 -exit scripts/flat_partition.tcl > "$out/alone_$level.log" 2>&1 \
      || tail -5 "$out/alone_$level.log"
  done

  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
    sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|estimate|info) ' "$log"
  # The session must reach its last line: a Tcl error or a crash stops it earlier
  last=$(grep '^FLAT TIMING ' "$log" | tail -n 1)
  if [ -z "$last" ]; then
    tail -5 "$log"
    echo "FAIL      $mode $corner  the session stopped (status $status) before its verdict, see $log"
    echo "FLAT TIMING FAIL $mode $corner"
    exit 1
  fi
  echo "$last ($((SECONDS - start)) s)"
  case $last in
  "FLAT TIMING PASS"* | "FLAT TIMING ESTIMATE"*) exit $status ;;
  *) exit 1 ;;
  esac
  ;;
*)
  echo "usage: $0 run MODE CORNER OUT | netlist DATABASE NETLIST LEF..." >&2
  exit 2
  ;;
esac
