# Gunzburg-ATR

Gunzburg-ATR is the vertex attribute ring manager of a four-shader-engine GPU. Each shader
engine exports its waves of shaded vertex attributes into its own ring slice, four raster
units read the 128-bit attribute lines back through a central crossbar, and their primitive
retirements count down a reference per vertex until whole waves are released. It is built
in ASAP7 at 1.1 GHz as the top level `gunzburg_atr` with four `ring_slice` partitions (four
256 x 128 SRAMs each) and one `raster_crossbar` partition, with an AXI4-Lite register file
at the top.

![gunzburg_atr placed](runs/img/gunzburg_atr_place.png)

The picture is the top after detailed placement (run t4 in [runs](runs/README.rst), commit
2f2c06e): slices 0 and 1, the crossbar, and the mirrored slices 2 and 3 in one row between
the south band of raster port stations and the north band of engine port buffers. The
routed slice is in `runs/img/ring_slice_route.png`.

## Status

This is the first full pass, in progress. The RTL is frozen at bdace5d (`SLOTS` = 192) and
every level has a clock tree. The slice is routed, streamed to GDS and has had its first
whole `signoff run`. The crossbar's global route did not converge and the top has only
been taken to global route on the partitions' clock tree views. Nothing is signed off.
Figures come from the commits named in each row and from the runs in
[runs](runs/README.rst).

| Target (specification) | Goal | Measured | Run, commit |
|---|---|---|---|
| Line writes a cycle, sustained | 4.0 | 4.000 | bench `workload`, RTL of bdace5d |
| Line reads a cycle, reads spread evenly | at least 3.6 | 3.678 (3.70 under sign-off's seed) | bench `workload` |
| Far read (raster 0, slice 3), uncontended | at most 12 cycles | 9 | bench `far_read` |
| Retirements a cycle (recorded) | | 0.775, saturated 3.69 | bench `workload`, `saturated_retire` |
| Cells, all levels | about 110,000 | 124,663 standard cells at synthesis (slice 13,722 each, crossbar 59,216, top 10,559) | [r01](runs/r01_first_synthesis.rst), flow synthesis at bdace5d |
| Slice utilization at the start | 52% | 52.0% | floorplan, cae5844 |
| Crossbar utilization at the start | 50% | 50.0% | floorplan, 53f3bb7 |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | top floorplan, 214d4d6 |
| Setup and hold, every mode, SS and FF, extracted | met | slice: setup -13.6 ps (2 endpoints), hold -19.9 ps (6); crossbar and top not routed | sign-off of the slice at cae5844 |
| SLVT share at each level | at most 32% | slice 0.4%, crossbar 0.6%, top 1.4% | `make check-cells-LEVEL` |
| Static IR drop (slice share 0.75%) | at most 2.5% per rail | slice VDD 0.84% (fails its 0.75% share), VSS within | sign-off of the slice |
| DRC and LVS | clean | slice: LVS clean, no DRC marker beyond the classes that stock blocks break | sign-off of the slice |
| Coverage, lines and branches | 90% | 100% and 100% at every level | CI |
| Mutants caught | 85% of 30, 70% of 20 | slice 49 of 50, crossbar 49 of 50, top 47 of 50 (both sets together) | sign-off mutants at 740b3c8 |
| Sign-off at every level | SIGNOFF PASS | slice FAIL (slack, electrical, clocks, gatesim, ir); crossbar and top not run in full | |

The slice's first whole run (its database of cae5844) passed lock,
placement, size, equivalence, design, grid, crossings, parasitics, corners, LVS,
exceptions, constrained, SDC, coverage, routing, macros, bench, DRC, power and mutants.
It failed these:

- slack: setup -13.6 ps on two SRAM read paths and hold -17 to -20 ps on paths from
  `scan_in` to a chain's first flop, at SS, TT and FF, in both modes.
- electrical: 55 pins over the 0.32 ns slew limit (worst 0.412 ns).
- clocks: two clock pins at 66 ps of slew at TT (at most 60).
- gatesim: every run fails from the random starts, since a `bypass_queue` assertion in
  the crossbar's RTL checks its state before the reset pipeline has reached it.
- ir: VDD drops 0.84% against the slice's 0.75% share, at the north end of the first SRAM
  channel.
- structure: the lockup latches were not listed; the configuration now lists them, and
  the check passes when run again alone.

Closed in this pass: clock trees at every level (the top's with its own trunk and balanced
partition branches, record [r05](runs/r05_top_clock_tree.rst)), the SRAM channels of R10
(the slice's global route has no overflow, record [r04](runs/r04_first_clock_tree_and_route.rst)),
the slice routed with no router violation and streamed to GDS, the slice's views from its
routed database, scan chains ending in the top's own flops, the scan shift simulation
(`make scan-shift-LEVEL`, all eight chains of the routed slice pass), the four-state reset
run (`make xcheck`), the SLVT and clock checks (`make check-cells-LEVEL`,
`make check-clock-LEVEL`), flat timing (`make flat-timing`, run so far only on placed
netlists as an estimate), coverage in CI, `make signoff` and the hand-off views target,
and the RTL freeze with the outlines (Specification, RTL freeze).

Open:
- The crossbar's global route kept overflow after 50 iterations (70 minutes), and was
  stopped. It was placed again at a density of 0.55 with routability-driven placement
  (run p7, +4.7 ps placed; clock tree -22.6 ps setup, -35.0 ps hold), and its global route
  again kept overflow after its first pass and went into extra iterations. The cause is
  not found yet: the congestion report of a finished route is needed.
- The top is routed only globally (no overflow with a 30-row north band), on the
  partitions' clock tree views: setup -191.5 ps after repair, mostly clock gate enables
  fed from partition outputs and ports, and 2,048 hold endpoints. Its clock tree leaves
  the top's registers 473 ps apart at SS (gated branches against the others) and
  `axi_clk` 56 ps off `core_clk` at each corner (the project's clock check fails both).
- The crossbar's clock tree puts 1,194 registers outside a 45 ps window around its mean.
- The top's placed worst slack (ideal clocks, run t4) is -84.8 ps, past the -45 ps aim:
  chain 7 of the top's own segment ends in a register file counter in the west region, so
  its path to `scan_out[7]` on the east edge crosses the die. The chain order must end
  each chain at the strip's east-most flop.
- The slice needs a repair on its extracted parasitics. The first ECO stage, tried once,
  left the router with 248,536 violations and was taken out of the flow
  ([r06](runs/r06_slice_first_full_pass.rst)). The hold misses at `scan_in` may stay even
  then, since the first flop sits on a gated branch after the mean and the 133 ps inside
  the `scan_in` budget leaves no room.
- Gate-level simulation from random starts fails on an RTL assertion (above).
- The cell total is 13% above about 110,000, almost all in the crossbar (59,216 cells
  against an estimate of 30,000), with `SLOTS` at its smallest value.
- The die is 808.7 x 143.1 um, 5.65 times as long as it is tall, because the crossbar is
  200 um wide.
- Seven mutants survived the first mutant runs; two now have tests, three are equivalent,
  and two only change the wait of a read in a slice queue, for which the specification
  gives no rule (no oldest-first order and no bound). Nothing states when a counter clear
  takes effect relative to the AXI write.
- Sign-off's coverage measure drops branches inside functions that end in `return` and
  gives no point to some `?:` operators; those arms run in passing bench checks but are not
  measured.
- `signoff/pending` lists every miss with its figure.

## Build and test

The test command is

    make ci

which `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage,mutants` at
every level; the slice through placement with the flow's own checks and their bad-input
tests, the floorplan and scan check, the SLVT share check and the scan shift simulation's
bad-input test; the crossbar's synthesis; the four-state reset run and its bad inputs; and
`signoff run --early` at every level (the top's without partition views, which need routed
partitions, so paths into the partitions are left out there). At commit e25bf2c it
took 29 minutes on this machine with an empty build folder and an empty HOME, while a
flow run shared the cores (17 passed, 0 failed). It aims at 20 minutes; the function
lane (lock, design, bench, coverage and mutants at the top alone take 18 minutes) sets
its length.

`make` builds every level to GDS with its hand-off views (GDS, LEF, Liberty at SS, FF and
TT, netlist, DEF, SPEF and both modes' SDC) under `build/handoff/LEVEL`. `make signoff`
does that and then runs `signoff run` at every level and the project's own checks
(`scripts/signoff.sh`); it takes hours. The hand-off SDC sources `/opt/signoff/sdc.tcl`
for the port budgets' reference register.

Other targets, with LEVEL one of `ring_slice`, `raster_crossbar`, `gunzburg_atr`:
`make bench` (the eleven bench runs with Verilator), `make model` and `make model-faults`
(outside CI), `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `global-route-LEVEL`,
`route-LEVEL`, `finish-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `image-LEVEL`,
`route-image-LEVEL`, the checks `check-floorplan-LEVEL`, `check-cells-LEVEL`,
`check-clock-LEVEL`, `scan-shift-LEVEL`, `xcheck`, `flat-timing`, their bad-input tests
(`*-test`), `make bumps` (the top's bump feed points for IR drop) and `make signoff-LEVEL`.
Flow stages always run at `FLOW_THREADS=4`, which their content stamps hold.

The project needs these installed tools: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
and Debian's `rumur` for `make model`. `build/` holds every result and is never committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `gunzburg_atr_pkg.sv` |
| `tb/` | Top-level testbench, reference model, bus models, SRAM model |
| `model/` | Murphi models of the ring protocol and the count and release pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages from scan to GDS and views |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, locked limits |
| `scripts/` | Bench runner, CI, sign-off run, and the own checks: floorplan and scan, SLVT, clock, scan shift, four-state reset, flat timing, bump points |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs, run records and layout pictures |
| `tests/cases/` | Inputs that the project's own checks must reject |
