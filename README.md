# Gunzburg-ATR

Gunzburg-ATR is the vertex attribute ring manager of a four-shader-engine GPU. Each shader
engine exports its waves of shaded vertex attributes into its own ring slice, four raster
units read the 128-bit attribute lines back through a central crossbar, and their primitive
retirements count down a reference per vertex until whole waves are released. It is built
in ASAP7 at 1.1 GHz as the top level `gunzburg_atr` with four `ring_slice` partitions (four
256 x 128 SRAMs each) and one `raster_crossbar` partition, with an AXI4-Lite register file
at the top.

![gunzburg_atr placed](runs/img/gunzburg_atr_place.png)

The picture is the top after detailed placement (run p6 in [runs](runs/README.rst)):
slices 0 and 1, the crossbar, and the mirrored slices 2 and 3 in one row above the south
band of raster port stations. The partitions' own pictures are in `runs/img/`.

## Status

This is the trial netlist: the specification, the full RTL at `SLOTS` = 192, the
testbench, constraints for both modes, and every level through detailed placement at
0.909 ns. Nothing is routed and nothing is signed off. The figures come from commit
792f5a8 (the RTL of dc42de5); the runs they come from are named.

| Target (specification) | Goal | Measured | Run |
|---|---|---|---|
| Line writes a cycle, sustained | 4.0 | 4.000 | bench `workload` |
| Line reads a cycle, reads spread evenly | at least 3.6 | 3.678 (3.64 to 3.70 over seven seeds) | bench `workload`, [r02](runs/r02_read_queue_depth.rst) |
| Far read (raster 0, slice 3), uncontended | at most 12 cycles | 9 | bench `far_read` |
| Retirements a cycle (recorded) | | 0.775, saturated 3.69 | bench `workload`, `saturated_retire` |
| Cells, all levels | about 110,000 | 124,216 at synthesis (slice 13,609 each, crossbar 59,216, top 10,564) | [r01](runs/r01_first_synthesis.rst), p6 |
| Slice utilization at the start | 52% | 52.0% (53.2% placed) | p4 |
| Crossbar utilization at the start | 50% | 50.0% (51.0% placed) | p5 |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | p6 |
| Placed setup slack at SS (ideal clocks) | better than -45 ps | slice +12.7, crossbar +2.5, top -51.2 (one scan path, see below) | p4, p5, p6 |
| SLVT share at each level | at most 32% | 0.0%, 0.0%, 0.0% | p4, p5, p6 |
| Mutants caught (sign-off) | 26 of 30 and 14 of 20 | slice 28 and 20, crossbar 29 and 19, top 28 and 18 | CI |
| Setup and hold in every mode, routed, extracted | met | not run | |
| Static IR drop per rail | at most 2.5% | not run | |
| Sign-off at every level | SIGNOFF PASS | only lock, design, bench, mutants and the early checks run; they pass | CI |

Closed: the specification and interface with the review table, the Murphi models of the
ring protocol and of the count and release pipeline (`make model`), the RTL of every
unit, the self-checking testbench with eleven runs, constraints by level and mode, the
flow from synthesis through detailed placement at every level, the floorplan and scan
check with its bad-input test, and CI.

Open:
- Clock trees, routing, GDS, the full `signoff run` at every level, flat timing across
  both levels, the scan shift simulation, the four-state Icarus run, IR drop and the
  hand-off views other than the partitions' LEF and Liberty. `make` stops at placement.
- The cell total is 13% above the customer's figure of about 110,000, almost all of it
  in the crossbar (59,216 cells against an estimate of 30,000). `SLOTS` is at its
  smallest allowed value. The specification records the corrected planned size.
- The top's placed worst slack is -51.2 ps, just past the -45 ps aim: one path in the
  functional mode from the top's lockup latch into slice 0's `scan_in[7]`, which only
  shift mode uses. The partition view times that pin's setup in the functional mode too.
- The die is 808.7 x 138.2 um, nearer six times as long as it is tall than five, because
  of the crossbar's width (200 um against the plan's 110).
- The slice's SRAM channels hold no logic after placement; the bank data registers sit in
  the main logic block, unlike the plan's channel registers (R10, open until routing).
- Timing before the clock tree uses ideal clocks and estimated parasitics, so the placed
  slack figures are estimates. The partitions' timing views were written before their
  clock trees and carry a clock latency of 414 ps at most and 0 at least from the
  unbuffered clock net, so the top's figures, the -51.2 ps among them, are not reliable
  until the views are written again after the partitions' trees.
- ASAP7's scan flop has no conditional timing arcs, so holding `scan_enable` low does not
  remove scan paths from the functional mode. A chain's end at slice 3 may still miss the
  455 ps functional budget of `scan_out` in flat timing (about 640 ps estimated). Either
  each top chain ends in its own flops next to the pins, or the functional mode gets a
  written exception on the scan data pins with its proof.
- No check fails among those that are run, so `signoff/pending` is empty.

## Build and test

The test command is

    make ci

which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants` at every
level, the slice through placement with the flow's own checks and their bad-input tests,
the floorplan and scan check and its bad-input test, the crossbar's placement for the
partition views, and `signoff run --early` at every level. It took 30 minutes on this
machine at commit e535e36 (14 passed, 0 failed).

Other targets: `make bench` (the eleven bench runs on the RTL with Verilator), `make model`
and `make model-faults` (the Murphi models and their faulty variants, outside CI),
`make synth-LEVEL`, `make place-LEVEL`, `make image-LEVEL`, `make check-floorplan-LEVEL`
and `make signoff-LEVEL`, where LEVEL is `ring_slice`, `raster_crossbar` or
`gunzburg_atr`. `make` builds every level through placement and writes the partitions'
LEF and Liberty views.

The project needs these installed tools: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and Debian's `rumur` for `make model`.
`build/` holds every result and is never committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `gunzburg_atr_pkg.sv` |
| `tb/` | Top-level testbench, reference model, bus models, SRAM model |
| `model/` | Murphi models of the ring protocol and the count and release pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages from scan to placement |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, locked limits |
| `scripts/` | Bench runner, floorplan and scan check, CI |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs, run records and layout pictures |
| `tests/cases/` | Inputs that the project's own checks must reject |
