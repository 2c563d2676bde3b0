# Gunzburg-ATR

Gunzburg-ATR is the vertex attribute ring manager of a four-shader-engine GPU. Each shader
engine exports its waves of shaded vertex attributes into its own ring slice, four raster
units read the 128-bit attribute lines back through a central crossbar, and their primitive
retirements count down a reference per vertex until whole waves are released. It is built
in ASAP7 at 1.1 GHz as the top level `gunzburg_atr` with four `ring_slice` partitions (four
256 x 128 SRAMs each) and one `raster_crossbar` partition, with an AXI4-Lite register file
at the top.

![gunzburg_atr placed](runs/img/gunzburg_atr_place.png)

The picture is the top after detailed placement at commit 18b579d, on the slice's routed
views and the crossbar's clock tree views: slices 0 and 1, the crossbar, and the mirrored
slices 2 and 3 in one row between the south band of raster port stations and the north
band of engine port buffers. The routed slice is in `runs/img/ring_slice_route.png`, the
routed top in `runs/img/gunzburg_atr_route.png`.

## Status

This is the first full pass, in progress, and nothing is signed off. The RTL is frozen at
bdace5d (`SLOTS` = 192). Three changes followed, each with its reason in the
specification (Specification, RTL freeze): assertions at e9f4766, and the register file's
clear decode at c22c180 and d8cdf4e. CI passed at d8cdf4e (17 of 17 steps, 10 minutes,
empty build folder and HOME, while two flow runs shared the machine).

| Level | Reached | Result | Records |
|---|---|---|---|
| `ring_slice` | routed, ECO stage on its extracted parasitics and routed again (e3), GDS, views, whole `signoff run` (s3) | FAIL: 24 checks pass; slack open at -1.2 ps setup and -4.1 ps hold on `scan_in` paths, routing open with 2 spacing violations at an SRAM's pins; clocks and electrical now pass (their rows were still listed) | r06, r09 |
| `raster_crossbar` | detailed route of 9d8ccca, bounded to four iterations (d5), finish, views, GDS; whole `signoff run` (s4) still running at this commit | 4,399 router violations (71,943 after the first pass); s4 so far fails structure, LVS (325 shorts from the router's violations), electrical (unbuffered scan enable, 9.5 ns) and slack (setup -107.5 ps, hold -39.1 ps) | r07, r11 |
| `gunzburg_atr` | routed on the crossbar's clock tree views (d3); built again with the fixes of r10 to global route (g6) | sign-off on d3: FAIL in slack, clocks and electrical, the only checks run; g6: setup -251.8 ps, hold -134.8 ps at global route | r08, r10 |

Figures come from the runs named in each row (see [runs](runs/README.rst)).

| Target (specification) | Goal | Measured | Run, commit |
|---|---|---|---|
| Line writes a cycle, sustained | 4.0 | 4.000 | bench `workload`, sign-off s3 of the slice |
| Line reads a cycle, reads spread evenly | at least 3.6 | 3.700 | bench `workload`, s3 |
| Far read (raster 0, slice 3), uncontended | at most 12 cycles | 9 | bench `far_read`, s3 |
| Retirements a cycle (recorded) | | 0.731, saturated 3.83 | bench `workload`, `saturated_retire`, s3 |
| Cells, all levels | about 110,000 | 124,501 standard cells at synthesis (slice 13,722 each, crossbar 59,054, top 10,559) | flow synthesis at e9f4766, [r01](runs/r01_first_synthesis.rst) |
| Slice utilization at the start | 52% | 52.0% | floorplan |
| Crossbar utilization at the start | 50% | 50.0% | floorplan |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | top floorplan |
| Setup and hold, every mode, SS and FF, extracted | met | slice: setup -1.2 ps at SS (1 endpoint), hold -1.9 ps at SS and -4.1 ps at FF (2 endpoints), all on `scan_in` paths, both modes; crossbar (flow's extracted report, with its router violations): setup -107.5 ps (128 endpoints), hold -51.6 ps (37); top d3 (crossbar clock tree views): setup -329.0 ps, hold -227.3 ps at SS, read without the clock trunk's wires (-177.7 and -122.0 ps with them) | s3; crossbar finish of d5; top sign-off on d3 at 42840f1, [r10](runs/r10_top_fixes.rst) |
| SLVT share at each level | at most 32% | slice 0.4% routed, crossbar 0.5% and top 2.3% after global route | `make check-cells-LEVEL` at 2ca1ea8 |
| Static IR drop (partition share 0.75%) | at most 2.5% per rail | slice 0.19%, crossbar 0.65% | s3, s4 |
| DRC and LVS | clean | slice: LVS clean, no DRC marker beyond the classes that stock blocks break (36 of 168 windows), 2 router spacing violations at an SRAM's pins; crossbar: 4,399 router violations | s3, d5 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | CI at d8cdf4e |
| Mutants caught | 85% of 30, 70% of 20 | slice 29 of 30 and 20 of 20; crossbar and top pass | s3, CI at d8cdf4e |
| Sign-off at every level | SIGNOFF PASS | slice FAIL (routing and slack open, clocks and electrical failed only on their listed rows, and pass without them); crossbar FAIL so far in structure, LVS, electrical and slack, run not ended at this commit; top FAIL in slack, clocks and electrical on d3 | s3, s4, top at 42840f1 |

The slice's whole run s3 passed every other check, gate-level simulation, equivalence,
DRC, LVS and IR drop among them.

Closed in this pass: clock trees at every level (the top's below its own trunk, padded to
one insertion delay, records [r05](runs/r05_top_clock_tree.rst) and
[r08](runs/r08_top_clock_and_route.rst)), the SRAM channels of R10
([r04](runs/r04_first_clock_tree_and_route.rst)), the crossbar's global route with its
data pins placed by bit ([r07](runs/r07_crossbar_route.rst)), the crossbar's clock window
(all 19,062 registers within 45.45 ps at SS and FF), gate-level simulation from random
starts, the slice's IR drop, the scan shift simulation at every level (`make
scan-shift-LEVEL`, the top's on its placed netlist), the four-state reset run (`make
xcheck`), the SLVT and clock checks, coverage in CI, the post-route ECO stage
(`make eco-LEVEL`, [r09](runs/r09_slice_eco.rst)), `make signoff` and the hand-off views
target, and the RTL freeze with the outlines (Specification, RTL freeze).

Open (every miss stands in `signoff/pending` with its figure):
- Crossbar routing ([r11](runs/r11_crossbar_detailed_route.rst)). Its buses run east and
  west, so the horizontal layers carry 72% of their capacity at global route and M5 only
  20%. Keeping half of M2 free for pin access made the global route diverge (g7, g8), so
  the detailed route runs on the flat 25% reserve and stops after four iterations with
  its violations: 4,399, falling 78% in its last iteration, mostly end-of-line keep-out,
  spacing and shorts beside the cells' pins on M2 to M4. A longer route is next. Finish,
  views, GDS and sign-off of the crossbar follow the route, and then the top must be
  built again on the crossbar's final views.
- The slice ([r09](runs/r09_slice_eco.rst)): after its ECO (e3) the `scan_in` paths into
  chains' first flops miss by 1.2 ps (setup) to 4.1 ps (hold at FF), since those flops are
  clocked after the registers' mean while the port budget counts from it, and SRAM
  `g_bank[2]` keeps two spacing violations at its pin edge, which M5 blockages over the
  pin columns did not clear.
- The top ([r10](runs/r10_top_fixes.rst)). Its clock is balanced on global route
  estimates, which read the register tree 151 ps later than extraction and `axi_clk`
  only 10 ps, so 506 of 886 port registers sit outside the 45.45 ps window and the
  `axi_clk` to `core_clk` pairs spread +15 to +109 ps at SS in g6. The balance must move
  to an ECO on extracted parasitics, which has not been written. The g6 detailed route
  was stopped by the kernel when memory ran out. Clock pin slew at two stations and at the
  `axi_clk` registers has no fix yet.
- Flat timing (`make flat-timing`) ran across both levels with extracted parasitics for
  the first time, on the slice of e3, the crossbar of d5 and the top of d3, and fails:
  func SS setup -329 ps and hold -184 ps, func FF hold -207 ps, with slice pins up to
  338 ps outside their budgets, and both shift sessions stopped with a segmentation
  fault in sta after linking, whose cause is not found yet. The top's parasitics of d3 lack the clock trunk's wires
  (2,379 drivers without parasitics), so the figures mean little until the top is built
  again on the final partition views.
- The crossbar's scan enable net is unbuffered (1,707 pins over the slew limit, 9.5 ns at
  the clock gates' SE pins), as the top's was before d77a4b4, and the top bit of its
  response entry field is constant or unread at the slice ports (sign-off's structure
  check).
- The cell total is 13% above about 110,000, almost all in the crossbar (59,054 cells
  against an estimate of 30,000), with `SLOTS` at its smallest value. The die is 808.7 x
  143.1 um (5.65 to 1), because the crossbar is 200 um wide.
- Two surviving mutants only change the wait of a read in a slice queue, for which the
  specification gives no rule. Sign-off's coverage measure drops branches inside
  functions that end in `return` and some `?:` arms; those run in passing bench checks but
  are not measured.

## Build and test

The test command is

    make ci

which `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage,mutants` at
every level; the slice through placement with the flow's own checks and their bad-input
tests, the floorplan and scan check, the SLVT share check and the scan shift simulation's
bad-input test; the crossbar's synthesis; the four-state reset run and its bad inputs; and
`signoff run --early` at every level (the top's without partition views, which need routed
partitions, so paths into the partitions are left out there). At commit d8cdf4e it
took 10 minutes on this machine with an empty build folder and an empty HOME, while two
flow runs shared the cores (17 passed, 0 failed). It aims at 20 minutes; the top's function
checks (15 minutes, most of it in its mutant proofs) set its length.

`make` builds every level to GDS with its hand-off views (GDS, LEF, Liberty at SS, FF and
TT, netlist, DEF, SPEF and both modes' SDC) under `build/handoff/LEVEL`. `make signoff`
does that and then runs `signoff run` at every level and the project's own checks
(`scripts/signoff.sh`); it takes hours. The hand-off SDC sources `/opt/signoff/sdc.tcl`
for the port budgets' reference register.

Other targets, with LEVEL one of `ring_slice`, `raster_crossbar`, `gunzburg_atr`:
`make bench` (the eleven bench runs with Verilator), `make model` and `make model-faults`
(outside CI), `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `global-route-LEVEL`,
`route-LEVEL`, `eco-LEVEL`, `finish-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `image-LEVEL`,
`route-image-LEVEL`, the checks `check-floorplan-LEVEL`, `check-cells-LEVEL`,
`check-clock-LEVEL`, `scan-shift-LEVEL`, `xcheck`, `flat-timing`, their bad-input tests
(`*-test`), `make bumps` (the top's bump feed points for IR drop) and `make signoff-LEVEL`.
Flow stages run at `FLOW_THREADS=4`, which their content stamps hold; the crossbar's
detailed route sets eight threads in its level settings.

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
