# Gunzburg-ATR

Gunzburg-ATR is the vertex attribute ring manager of a four-shader-engine GPU. Each shader
engine exports its waves of shaded vertex attributes into its own ring slice, four raster
units read the 128-bit attribute lines back through a central crossbar, and their primitive
retirements count down a reference per vertex until whole waves are released. It is built
in ASAP7 at 1.1 GHz as the top level `gunzburg_atr` with four `ring_slice` partitions (four
256 x 128 SRAMs each) and one `raster_crossbar` partition, with an AXI4-Lite register file
at the top.

![gunzburg_atr routed](runs/img/gunzburg_atr_route.png)

The picture is the routed top of run t10 (commit e319441): slices 0 and 1, the crossbar,
and the mirrored slices 2 and 3 in one row, with the top's M6 and M7 buses over them and
its raster port stations in the south band. The placed top is in
`runs/img/gunzburg_atr_place.png`, the routed slice in `runs/img/ring_slice_route.png` and
the routed crossbar in `runs/img/raster_crossbar_route.png`.

## Targets

| Target (specification) | Goal | Measured | Run, commit |
|---|---|---|---|
| Line writes a cycle, sustained | 4.0 | 4.000 | bench `workload`, sign-off s6 of the slice (s5, s7 alike) |
| Line reads a cycle, reads spread evenly | at least 3.6 | 3.700 | bench `workload`, s6 |
| Far read (raster 0, slice 3), uncontended | at most 12 cycles | 9 | bench `far_read`, s6 |
| Retirements a cycle (recorded) | | 0.731, saturated 3.83 | bench `workload`, `saturated_retire`, s6 |
| Cells, all levels | about 110,000 | 126,383 standard cells at synthesis (slice 13,722 each, crossbar 59,054, top 12,441) | flow synthesis at e9f4766, the top's at 8f2721e ([r01](runs/r01_first_synthesis.rst), [r19](runs/r19_top_station_gates.rst)) |
| Slice utilization at the start | 52% | 52.0% | floorplan |
| Crossbar utilization at the start | 50% | 50.0% | floorplan |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | top floorplan |
| Die area (outline at RTL freeze) | slice 15,650, crossbar 24,500, top 115,730 um2 | slice 15,640 (s8); crossbar 24,444 and top 115,664 from their databases' dies (d5, t10), not yet read by sign-off | s8, d5, t10 |
| Setup, every mode, SS, extracted | met | slice +0.4 ps; crossbar -107.5 ps (127); top -273.1 ps (214); flat -272 ps | s8, s5, s7, flat f3 |
| Hold, every mode, SS and FF, extracted | met | slice -8.1 ps SS, -14.9 ps FF (shift, `limit_waves[0]`; func -13.9 ps, `read_slot`); crossbar -39.1 ps SS, -31.3 ps FF (`scan_in`); top -2.4 ps SS, -48.8 ps FF; flat -5 ps SS, -22 ps FF | s9, s5, s7, f3 |
| Partition-boundary paths inside their budgets (flat) | met | 44 of 61 port groups outside in the functional mode, worst slice 3 `event_*` 446 ps over at SS, data links between partitions within 79 ps, scan links 251 ps over; 12 of 15 in the shift mode | f3, [r18](runs/r18_flat_boundary_budgets.rst) |
| SLVT share at each level | at most 32% | slice 0.4%, crossbar 0.5%, top 2.6%, all routed | `make check-cells-LEVEL` on e3, d5, t10 (d7 not yet) |
| Static IR drop | at most 2.5% per rail (0.75% partition, 1.75% top) | slice 0.18%, crossbar 0.65%, top VSS 41.9% and VDD 2.58% (the grid of a065a11 reads VSS 0.80% and VDD 1.17% in an own estimate, g9) | s8, s5, s7, [r16](runs/r16_top_power_grid.rst) |
| DRC and LVS | clean | slice: DRC clean (36 of 168 windows), LVS clean, 2 router violations at SRAM `g_bank[2]`'s corner; crossbar: 108 DRC markers in 51 of 252 windows, LVS 325 shorts; top: 0 router violations, 1,153 M6 width markers at the power grid's via stacks and 74 inside the crossbar, LVS 5 shorts | s8, s5, s7 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | s5, s6, s7, CI at c9c4436 |
| Mutants caught | 85% of 30, 70% of 20 | pass at every level | s5, s6, s7 |
| Sign-off at every level | SIGNOFF PASS | slice FAIL (electrical: 3 slew misses), crossbar FAIL, top FAIL | s8, s5, s7 |

Figures come from the runs named in each row (see [runs](runs/README.rst)).

## Status of each level

A clean rebuild (`make signoff`, run m1) started at e555f6a on an empty build folder. At
the time of this commit the slice is routed with no router violation after its ECO stage
(flow timing at SS and FF: setup +6.4 ps, hold -1.6 ps on 2 endpoints) and passes the
four-state, scan shift, floorplan, clock and SLVT checks; its sign-off run s10 (at
e555f6a) says FAIL only because the pending routing row is now clean (DRC, LVS, IR drop,
clocks, bench, gate-level simulation, equivalence, coverage and mutants pass), with hold
-2.3 ps at FF on 10 endpoints (`retire_slot1[3]`) and one pin 15 ps over the slew limit
still open. The crossbar's detailed route (74,210 violations after its first pass) was
still running, and the top had not started. Its stage times so far: slice 4 h 2 min to its views at four
threads (global route 11 min, detailed route 55 min, ECO stage 2 h 15 min), crossbar
global placement 17 min and global route 88 min at eight threads. The figures below
predate it. The top's run t20 (record r20) reached a detailed route with no violation on
the new clock, grid and stations, and was lost with its machine before its ECO stage.

Every level is routed, has its GDS and has had a whole `signoff run`, and flat timing has
run across both levels in both modes. The slice has been rebuilt under the port budgets
derived from the routed top (d7, sign-off s8). The crossbar and the top still stand at
the databases of the first pass (d5, t10), and their next builds carry this pass's
changes: the crossbar's scan order, `scan_enable` tree and entry index gate, and the top's
clock distribution, power grid and stations. The RTL is frozen at bdace5d (`SLOTS` = 192).
Four changes followed, each with its reason in the specification (Specification, RTL
freeze): assertions at e9f4766, the register file's clear decode at c22c180 and d8cdf4e,
and at 8f2721e the top stations whose valid comes from a partition output or a top input,
which now hold their data by a load enable instead of a clock gate. CI passed at 231a879
(17 of 17 steps, 8 minutes, empty build folder and HOME); the commits after it change
only the README.

| Level | Database | Sign-off run | Verdict | Records |
|---|---|---|---|---|
| `ring_slice` | d7: rebuilt under the derived port budgets, one tie cell for each constant output, chains from the flop nearest each `scan_in`, blockages along the SRAM pin edges, ECO stage and routed again | s8 (120681d), s9 (slack alone, 50ede29) | FAIL: 25 checks pass (LVS, DRC, IR drop, clocks, gate-level simulation, equivalence, mutants, coverage, bench, die area among them); electrical fails (3 slew misses, worst 0.343 ns); slack (s8: hold -18.4 ps in shift at `scan_in[3]`, -13.9 ps at FF on `read_slot`; s9 with the split shift budgets: -14.9 ps in shift at FF on `limit_waves[0]`) and routing (2 violations at SRAM `g_bank[2]`'s corner) open | r15 |
| `raster_crossbar` | d5: detailed route bounded to four passes, 4,399 router violations left; no ECO. This pass: global routes g11 to g13 and the router's first pass d8 | s5 (e4789a8) | FAIL: 19 checks pass (bench, gate-level simulation, equivalence, mutants, coverage, IR drop); DRC and clocks fail; routing, LVS, electrical and slack open | r11, r12, r14 |
| `gunzburg_atr` | t10: on the views of e3 and d5, routed, ECO with hold repair on extraction and routed again, no router violation. This pass: the own clock distribution routed to 0 violations (t13), the new grid to global route (g9), the new stations to global route (t19) | s7 (e319441); clocks alone on t13 | FAIL: 21 checks pass (routing, bench, gate-level simulation, equivalence, mutants, crossings, coverage, power); IR drop, DRC, LVS and levels fail; slack, clocks and electrical open. On t13 the clocks check reads 46.1 ps at port registers (7 of 874 over 45.45) and 195.8 ps clock pin slew at TT | r13, r16, r17, r19 |

## Signed off and open

Nothing is signed off: no level has reached SIGNOFF PASS.

Closed in the first pass: clock trees at every level (the top's below its own trunk, padded to
one insertion delay, records [r05](runs/r05_top_clock_tree.rst) and
[r08](runs/r08_top_clock_and_route.rst)), the SRAM channels of R10
([r04](runs/r04_first_clock_tree_and_route.rst)), the crossbar's global route with its
data pins placed by bit ([r07](runs/r07_crossbar_route.rst)), gate-level simulation from
random starts, the slice's IR drop, DRC and LVS, the scan shift simulation at every level
(`make scan-shift-LEVEL`, the top's on its placed netlist), the four-state reset run
(`make xcheck`), the SLVT and clock checks, coverage in CI, the post-route ECO stage
(`make eco-LEVEL`, [r09](runs/r09_slice_eco.rst)), the top routed on the final partition
views with hold repaired on extraction ([r13](runs/r13_top_on_final_views.rst)), flat
timing in both modes (the shift sessions had crashed sta at the scan entry latches behind
clock gates whose SE the shift mode holds at 1), `make signoff` and the hand-off views
target, and the RTL freeze with the outlines (Specification, RTL freeze).

Closed in the closure pass, each with its record: the crossbar's wire measured by net group at
global route with its congestion pictures ([r14](runs/r14_crossbar_routability.rst)), the
scan chains' nearest-flop order and the `scan_enable` tree over every clock gate's test
enable, the crossbar's entry index flops on a gate of their own (its -115 ps class at global
route), the port budgets of both partitions derived from the routed top (Specification,
Port budgets) with flat timing holding every partition port group to them
([r18](runs/r18_flat_boundary_budgets.rst)), the slice's shared tie net, its chain heads
and its SRAM pin edge ([r15](runs/r15_slice_closure.rst)), the top's power grid, whose band
rails lacked their via stacks ([r16](runs/r16_top_power_grid.rst)), the top's clock built
from the floorplan and balanced on a clock-first route ([r17](runs/r17_top_clock.rst)), the
top stations that a partition output or a pin enabled ([r19](runs/r19_top_station_gates.rst)),
the hand-off views standing alone and the pin orders for both neighbour teams
(`doc/pins_north.rst`, `doc/pins_south.rst`, `doc/pins_slices.rst`), and `make signoff`
laid out to run the levels side by side.

Open (every miss stands in `signoff/pending` with its figure):
- Crossbar routing ([r11](runs/r11_crossbar_detailed_route.rst),
  [r14](runs/r14_crossbar_routability.rst)). Its route of d5 stops after four passes with
  4,399 violations, which cause its LVS shorts and DRC markers. Three attempts have not
  changed the router's first pass: stricter global route reserves, the response entries
  placed as a datapath, and cell padding (75,265 violations after the first pass of d8,
  against 71,943 in d5). The wire is set by the logic: the response entries, their send
  select and the queues carry most of it, on the horizontal layers. The next step is the
  logic (fewer response entries per port, now that the far read takes 9 cycles, with the
  throughput model and the design review held again), not the placement.
- The crossbar under the derived budgets misses setup by 80.0 ps at global route (g13,
  `slice_read_valid[3]` against 585 ps outside), and a whole crossbar build takes longer
  than the six hours that `make signoff` must fit.
- The top's clock (r17): on the routed t13 the clocks check misses the port register window
  by 0.7 ps at SS (7 of 874) and clock pin slew at TT on 69 pins (195.8 ps), and hold
  repair took 1,229 buffers. The script's fix for the slew (40 um clusters below each gate)
  reads 39.2 ps worst at global route (t17); its route is not measured yet. The
  `axi_clk` to `core_clk` crossing pairs sit -85 to -7 ps apart, and two crossing paths
  miss setup by 24.5 ps.
- The top's grid (r16): VSS 0.80% and VDD 1.17% in an own estimate on t10's placement, and
  no M6 width or V6 spacing marker on the grid alone; sign-off's IR and DRC wait for a top
  routed on it. The top's LVS waits for the rebuilt slice views (its shared tie net is gone
  in d7) and for a crossbar without router violations.
- The slice (r15): 3 slew misses at the read data merge, hold -13.9 ps at FF on
  `read_slot` under its new 0 ps budget, and 2 router violations at SRAM `g_bank[2]`'s
  north-east corner. The shift budgets are now split between the levels (Specification,
  Shift budgets), which took away the shift misses at `scan_in` and `rst_n` (s9); the other
  inputs still keep a shift minimum of 0, so `limit_waves[0]` misses by 14.9 ps at FF.
- Flat timing (f3, [r18](runs/r18_flat_boundary_budgets.rst)), on the first pass's
  databases: setup -272 ps, hold -5 ps at SS and -22 ps at FF, and 44 of 61 partition port
  groups outside their budgets, worst at the top-facing export, event and reset pins. It
  ran before the shift budgets were split, so its 12 of 15 shift groups outside are not
  read against the new budgets yet.
- The cell total is 15% above about 110,000 (126,383 at synthesis), almost all in the
  crossbar (59,054 cells against an estimate of 30,000, its planned size now 60,000 in the
  limits), with `SLOTS` at its smallest value. The die is 808.3 x
  143.1 um (5.65 to 1), because the crossbar is 200 um wide.
- Surviving mutants: in the slice (s6), one changes only which queued read goes first.
  The interface leaves that order free where reads meet on one bank (Interface, Raster
  reads and responses), and the bench matches responses by tag, so no port-level test
  can tell the mutant from the design. In the crossbar (s5), one writes the free list at
  its tail position on every cycle. That position never holds a listed entry (proof in
  Specification, Response entry allocation), so no port shows the mutant. At the top, one
  makes each slice's event link send a word every cycle, which only costs power, and
  sign-off's proof does not decide it within its minute.
  Sign-off's coverage measure drops branches inside functions that end in `return` and
  some `?:` arms; those run in passing bench checks but are not measured.

## Test

The test command is

    make ci

which `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage,mutants` at
every level; the slice through placement with the flow's own checks and their bad-input
tests, the floorplan and scan check, the SLVT share check and the scan shift simulation's
bad-input test; the crossbar's synthesis; the four-state reset run and its bad inputs; and
`signoff run --early` at every level (the top's without partition views, which need routed
partitions, so paths into the partitions are left out there). At commit c9c4436 it
took 13 minutes on this machine with an empty build folder and an empty HOME (17 passed,
0 failed). It aims at 20 minutes; the top's function checks (13 minutes, most of it in
its mutant proofs) set its length.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU `time` and `flock` for the flow's stage records and the rebuild, and Debian's `rumur`
for `make model`. `build/` holds every result and is never committed.

## Build and hand-off

`make` builds every level to GDS and collects the hand-off views under
`build/handoff/LEVEL`: the assembled top's GDS, netlist, SPEF and an SDC for each mode,
and each partition's LEF abstract, Liberty at SS, FF and TT, netlist, SPEF and its port
budgets as an SDC for each mode. Every SDC stands alone: `scripts/handoff_sdc.tcl` writes
the port budgets' reference, the registers' mean clock arrival, as a virtual clock whose
latency it measures on the routed database at each corner. `make pin-orders`, part of
the hand-off, writes the pin tables for the neighbouring rows under `doc/` from the
routed top (Integration, Pin placement).

Other targets, with LEVEL one of `ring_slice`, `raster_crossbar`, `gunzburg_atr`:
`make bench` (the eleven bench runs with Verilator), `make model` and `make model-faults`
(outside CI), `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `global-route-LEVEL`,
`route-LEVEL`, `eco-LEVEL`, `finish-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `image-LEVEL`,
`route-image-LEVEL`, the checks `check-floorplan-LEVEL`, `check-cells-LEVEL`,
`check-clock-LEVEL`, `scan-shift-LEVEL`, `xcheck`, `flat-timing`, their bad-input tests
(`*-test`, among them `check-floorplan-spans-test` for the top's pin spans), `make bumps`
(the top's bump feed points for IR drop), `make handoff-LEVEL`, `make pin-orders` and
`make signoff-LEVEL`.
`FLOW_THREADS` (4 by default) sets OpenROAD's threads and is held in the stages' content
stamps. `FLOW_THREADS_LEVEL` gives one level its own count without rerunning its stages.
The crossbar's detailed route sets eight threads in its level settings.

### Full rebuild and sign-off

`make signoff` rebuilds every level to GDS with its hand-off views, runs `signoff run`
at every level and the project's own checks, and prints a pass or FAIL line for each
(`build/signoff/results`). It runs `make -k -j rebuild` (`scripts/signoff.sh`), whose
schedule `scripts/rebuild.mk` gives. Work runs side by side as follows:

| Work | Threads | Starts |
|---|---|---|
| `ring_slice` flow | 4 | at once |
| `raster_crossbar` flow | 8 | at once |
| `gunzburg_atr` flow | 8 | when both partitions' views exist |
| sign-off runs, one at a time | `-j 4` for a partition, `-j 12` for the top | when the level's views and GDS exist; the top's also after both partitions' runs |
| own checks, one at a time | 2 | a level's floorplan, SLVT, clock and scan shift checks once it is handed off; the four-state reset run at once |
| flat timing | 4 | after the three sign-off runs |

A level writes its timing views one corner at a time, then its GDS and hand-off SDCs, so
that it never runs more than its own threads. In the expected order, where the slice is
done hours before the crossbar, at most 14 threads run at any time. Note that `signoff` starts a tool that asks for several cores as soon as one is
free, so a sign-off run can briefly hold more than its `-j`. The slice's sign-off waits
for the end of the crossbar's detailed route (31.8 GB at eight threads in run d5), since
runs beside that route were stopped by the kernel for lack of memory before (r07, r10).
The largest planned overlaps are that route beside the slice's ECO route (9.8 GB in run
e3), about 42 GB of the machine's 47, and the top's routes (14.1 GB at four threads in
t10, not yet measured at eight) beside the crossbar's sign-off, whose memory is not
measured yet. The plan assumes that no other runs share the machine. `make -n signoff`
prints the schedule and runs nothing.

Every stage writes its wall time, the peak memory of its largest process and its
threads to `build/flow/LEVEL/logs/STAGE.time`, and each sign-off run of the rebuild to
`build/signoff/LEVEL.time`. `tclsh scripts/stage_times.tcl` collects them into a table
(`rst` as its argument gives the runs table's format), which `make signoff` writes to
`build/signoff/stage_times.md`.

The wall time of a clean `make signoff` has not been measured yet, so the table below
is empty. From earlier runs' stage times (the crossbar's detailed route took 5 h 10 min in
d5, the top's two routes 53 and 75 minutes at four threads in t10, and the sign-off runs
13, 31 and 65 minutes in s6, s5 and s7), the schedule comes to about nine hours, an
estimate. The crossbar's flow, the top's flow and the top's sign-off lie on its critical
path, and the crossbar's detailed route alone takes more than half of it. The rebuild
will end within six hours only once that route takes about two hours.

| Level | Wall time of the last clean run |
|---|---|
| `ring_slice` | not measured yet |
| `raster_crossbar` | not measured yet |
| `gunzburg_atr` | not measured yet |
| `make signoff` in all | not measured yet |

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `gunzburg_atr_pkg.sv` |
| `tb/` | Top-level testbench, reference model, bus models, SRAM model |
| `model/` | Murphi models of the ring protocol and the count and release pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the own Tcl stages from scan to GDS and views |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, locked limits |
| `scripts/` | Bench runner, CI, sign-off run, hand-off SDC and pin order generators, and the own checks: floorplan and scan, SLVT, clock, scan shift, four-state reset, flat timing, bump points |
| `doc/` | Specification, interface, design review, integration notes and the generated pin tables |
| `runs/` | Table of runs, run records and layout pictures |
| `tests/cases/` | Inputs that the project's own checks must reject |
