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

This is the first full pass, in progress. Every level was built again from synthesis at
the commits below (the build folder started empty). The RTL is frozen at bdace5d
(`SLOTS` = 192), with one change to assertions only at e9f4766 and one to the register
file's clear decode at c22c180 (Specification, RTL freeze). The slice is routed, streamed to GDS and has had a whole `signoff run`; an ECO
stage that repairs it on its extracted parasitics and routes it again was running at
a5eec79 (record [r09](runs/r09_slice_eco.rst)). The
crossbar's global route now converges and its detailed route was still running at this
commit. The top has a new clock tree and is routed (no router violation) on the slice's
routed views and the crossbar's clock tree views, so its timing is an estimate. Built
again from synthesis at 80cdf85 with the fixes of record
[r10](runs/r10_top_fixes.rst), it reached global route; its detailed route was stopped by
the kernel when memory ran out beside the crossbar's. Nothing is signed off. Figures come from the commits named in each row and from
the runs in [runs](runs/README.rst).

| Target (specification) | Goal | Measured | Run, commit |
|---|---|---|---|
| Line writes a cycle, sustained | 4.0 | 4.000 | bench `workload`, sign-off of the slice (database of 6f0b872) |
| Line reads a cycle, reads spread evenly | at least 3.6 | 3.700 | bench `workload`, same run |
| Far read (raster 0, slice 3), uncontended | at most 12 cycles | 9 | bench `far_read`, same run |
| Retirements a cycle (recorded) | | 0.731, saturated 3.83 | bench `workload`, `saturated_retire`, same run |
| Cells, all levels | about 110,000 | 124,501 standard cells at synthesis (slice 13,722 each, crossbar 59,054, top 10,559) | flow synthesis at e9f4766, [r01](runs/r01_first_synthesis.rst) |
| Slice utilization at the start | 52% | 52.0% | floorplan |
| Crossbar utilization at the start | 50% | 50.0% | floorplan |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | top floorplan |
| Setup and hold, every mode, SS and FF, extracted | met | slice: setup -23.6 ps at SS (4 endpoints), hold -11.4 ps at SS and -16.1 ps at FF (67 endpoints); top (on the crossbar's clock tree views, flow's extracted report): setup -329.0 ps, hold -213.4 ps, timed without the trunk's wires (-177.7 and -122.0 ps with them); top built again: setup -251.8 ps, hold -134.8 ps at global route; crossbar not routed | sign-off of the slice (database of 6f0b872); top runs d3 (7fdfcd9) and g6 (80cdf85) |
| Setup and hold on the slice's ECO, before its new route | met | setup -1.1 ps, hold -0.9 ps (1 endpoint each, `scan_in[1]`), no slew or capacitance miss; estimates on the old wires' parasitics | ECO run e2 at a5eec79 |
| SLVT share at each level | at most 32% | slice 0.4% routed, crossbar 0.5% and top 2.3% after global route | `make check-cells-LEVEL` at 2ca1ea8 |
| Static IR drop (slice share 0.75%) | at most 2.5% per rail | slice 0.225% | sign-off of the slice (database of 6f0b872) |
| DRC and LVS | clean | slice: LVS clean, no DRC marker beyond the classes that stock blocks break, one M4 short at an SRAM found by the routing check | sign-off of the slice (database of 6f0b872) |
| Coverage, lines and branches | 90% | 100% and 100% at every level | CI at 19d4bd2 |
| Mutants caught | 85% of 30, 70% of 20 | slice 29 of 30 and 20 of 20; crossbar and top pass | sign-off of the slice, CI at 19d4bd2 |
| Sign-off at every level | SIGNOFF PASS | slice FAIL (routing, slack, clocks, electrical); top FAIL in slack, clocks and electrical, the only checks run, on the crossbar's clock tree views, with the trunk's wires dropped; the top built again at 80cdf85 not run; crossbar not run | sign-off of the slice (database of 6f0b872), of the top at 42840f1 |

The slice's whole run (database of 6f0b872) passed lock, design, bench, coverage, mutants, size,
equivalence, RTL, structure, crossings, placement, macros, grid, power, IR, DRC, LVS,
corners, parasitics, SDC, constrained, exceptions and record. Gate-level simulation now
passes every run, and IR drop is 0.225% with the second set of M5 straps; both checks
still failed only because their pending rows were left in. It failed:

- routing: one M4 short between an SRAM (`g_bank[2].u_bank.u_ram`) and a signal net at
  (62.4, 71.5) um, the one violation that the detailed route ended with.
- slack: setup -23.6 ps at SS on read server paths into `response_data`, hold -11.4 ps at
  SS from `scan_in` to a chain's first flop and -16.1 ps at FF (67 endpoints), in both
  modes.
- clocks: two clock pins at 65.8 ps of slew at TT (at most 60).
- electrical: 46 pins over the 0.32 ns slew limit at SS, worst 0.575 ns.

Closed in this pass: clock trees at every level (the top's, record
[r05](runs/r05_top_clock_tree.rst), now built below its own trunk by the stock builder and
padded on global routes to one insertion delay, commit 18b579d), the SRAM channels of R10
(record [r04](runs/r04_first_clock_tree_and_route.rst)), the crossbar's global route
(no overflow after 30 iterations with its data pins placed by bit, record
[r07](runs/r07_crossbar_route.rst)), the crossbar's clock window (all 19,062 registers
within 45.45 ps of the mean at SS and FF on its clock tree), the top's chain ends (its
placed worst slack went from -84.8 to +6.8 ps), gate-level simulation from random starts,
the slice's IR drop, the slice routed and streamed to GDS with its views, the scan shift
simulation (`make scan-shift-LEVEL`: every chain passes at every level, the top's on its
placed netlist, now that the check counts a low-level lockup latch followed by the top's
high-level entry latch as one cycle, 97a7fef), the four-state reset run (`make xcheck`), the SLVT
and clock checks (`make check-cells-LEVEL`, `make check-clock-LEVEL`), flat timing
(`make flat-timing`, run so far only on placed netlists as an estimate), coverage in CI,
`make signoff` and the hand-off views target, and the RTL freeze with the outlines
(Specification, RTL freeze).

Open:
- The crossbar's detailed route: a first run on its global route database reached 90% of
  its first pass (48,432 violations so far) in 1.5 hours at four threads, holding 25 GB,
  and was stopped by the kernel when memory ran out beside another 20 GB run. The stage
  was started again, ended its first pass with 71,943 violations (nearly all on M2 to M4,
  while M5 carries 9% of the wire) and was in its optimization iterations at this
  commit. The incremental routes after the
  global route's repairs (432 buffers, 1,270 hold buffers) do not report their overflow.
- The crossbar after global route: setup -2.6 ps (2 endpoints) and hold -61.7 ps
  (42 endpoints) on global route parasitics.
- The top, routed on the crossbar's clock tree views (run d3), times at -329.0 ps setup
  (1,048 endpoints) and -213.4 ps hold (1,046) on its extracted parasitics, and sign-off
  agrees (setup -329.0 ps, hold -227.3 ps at SS, 373 of 874 port registers outside the
  window, 55 clock pins over 60 ps of slew at TT, 531 pins over the slew limit). Record
  [r10](runs/r10_top_fixes.rst) found the causes. The trunk's nets had their buffers'
  names, so the extracted parasitics lost the trunk's wires and `core_clk` read 186 ps
  early (with the nets renamed, d3 times at -177.7 and -122.0 ps). The clock tree stage
  balances on the global routes' estimate, which read the register tree 151 ps later
  than the extraction and `axi_clk` only 10 ps, register by register with 29 ps of
  standard deviation at SS. The register file's counter clears took 750 ps of one core
  cycle over 600 um. And `scan_enable`, a constant in the constraints, was never
  buffered (3.46 ns of slew). The clears are now decoded on `aclk` (c22c180), the trunk
  nets renamed and `scan_enable` repaired at global route (d77a4b4). The top built again
  at 80cdf85 reached global route with no overflow: setup -251.8 ps (610 endpoints), hold
  -134.8 ps (289), 43 pins over the slew limit (worst 0.60 ns; d3's global route had 695
  electrical misses, the worst a slew of 4.50 ns), but 506 of 886 port registers outside the window at SS (worst
  130.0 ps) and the `axi_clk` to `core_clk` crossing pairs from +15 to +109 ps at SS,
  worse than d3's 27 registers and -31 to +115 ps. Its detailed route was stopped by the
  kernel after its first pass (8,500 violations) when memory ran out beside the
  crossbar's detailed route, so it has no routed database or sign-off run. Aiming the
  partition pins and `axi_clk` at what the extraction would give was tried and taken
  back, since the repairs after the tree then saw the offsets as skew and hold repair
  stopped at its buffer cap. The window and the crossing can only close on extracted
  parasitics, in an ECO of the top, which has not run; the scan chains' hand-off from
  `core_clk` lockup latches to `axi_clk` flops and the counters' read data pull
  `axi_clk` opposite ways. Clock pin slew at two stations and the `axi_clk` registers
  has no fix.
- The slice's ECO stage (a5eec79) repairs on the extracted parasitics and then routes every
  signal net again. Its first run reached 4 router violations after 27 iterations and
  kept them for 20 more (2 hours at four threads on the shared machine), and was
  stopped. The second run blocks M5 over the SRAM pin columns, where the one short of
  every route so far sat, and bounds its iterations; it was routing at this commit, so
  the slice's database, views and GDS are still those of 6f0b872. The path from
  `scan_in[1]` to its chain's first flop misses both setup (-1.1 ps) and hold (-0.9 ps)
  before the route, since that flop was clocked 37.6 ps after the registers' mean at FF
  while its port budget counts from the mean.
- The cell total is 13% above about 110,000, almost all in the crossbar (59,054 cells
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
partitions, so paths into the partitions are left out there). At commit 19d4bd2 it
took 14.5 minutes on this machine with an empty build folder and an empty HOME, while a
flow run shared the cores (17 passed, 0 failed). It aims at 20 minutes; the top's function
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
