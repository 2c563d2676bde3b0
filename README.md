# Gunzburg-ATR

Gunzburg-ATR is the vertex attribute ring manager of a four-shader-engine GPU. Each shader
engine exports its waves of shaded vertex attributes into its own ring slice, four raster
units read the 128-bit attribute lines back through a central crossbar, and their primitive
retirements count down a reference per vertex until whole waves are released. It is built
in ASAP7 at 1.1 GHz as the top level `gunzburg_atr` with four `ring_slice` partitions (four
256 x 128 SRAMs each) and one `raster_crossbar` partition, with an AXI4-Lite register file
at the top.

![gunzburg_atr routed](runs/img/gunzburg_atr_route.png)

The picture is the routed top of run t24 (commit a2a070d): slices 0 and 1, the crossbar,
and the mirrored slices 2 and 3 in one row, with the top's M6 and M7 buses over them and
its raster port stations in the south band. The placed top is in
`runs/img/gunzburg_atr_place.png`, the routed slice in `runs/img/ring_slice_route.png` and
the routed crossbar of run xv in `runs/img/raster_crossbar_route.png`.

## Targets

| Target (specification) | Goal | Measured | Run, commit |
|---|---|---|---|
| Line writes a cycle, sustained | 4.0 | 4.000 | bench `workload`, sign-off s15 of the slice (s13 of the top alike) |
| Line reads a cycle, reads spread evenly | at least 3.6 | 3.700 | bench `workload`, s15 |
| Far read (raster 0, slice 3), uncontended | at most 12 cycles | 9 | bench `far_read`, s15 |
| Retirements a cycle (recorded) | | 0.731, saturated 3.83 | bench `workload`, `saturated_retire`, s15 |
| Cells, all levels | about 110,000 | 125,943 standard cells at synthesis (slice 13,722 each, crossbar 58,781, top 12,274) | flow synthesis at 2f68621 (runs b3, xu and the top's synthesis; [r01](runs/r01_first_synthesis.rst), [r33](runs/r33_limits_as_levels.rst)) |
| Slice utilization at the start | 52% | 52.0% | floorplan check on a3 |
| Crossbar utilization at the start | 50% | 50.0% | floorplan |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | top floorplan |
| Die area (outline at RTL freeze) | slice 15,650, crossbar 24,500, top 115,730 um2 | slice 15,640 (s15), top 115,664 (s18); crossbar 24,444 (s16) | s15, s13, s16 |
| Setup, every mode, SS, extracted | met | slice +3.8 ps; top 0.0 ps on routed partition views (t24; +34.4 ps at FF); crossbar +2.0 ps (xv, s20); flat -103 ps (f4, functional mode) | s15 at d89a33b, s18 at a2a070d, s20 at 7a08b76, f4 |
| Hold, every mode, SS and FF, extracted | met | slice +2.1 ps SS, +1.6 ps FF; top +1.0 ps SS, +3.2 ps FF (t24); crossbar -5.8 ps FF functional, -23.7 ps SS shift (xv, s20); flat -96 ps SS (f4, functional mode) | s15, s18, s20, f4 |
| Partition-boundary paths inside their budgets (flat) | met | 44 of 61 port groups outside in the functional mode on the first pass's databases, worst slice 3 `event_*` 446 ps over at SS; 12 of 15 in the shift mode | f3, [r18](runs/r18_flat_boundary_budgets.rst) |
| SLVT share at each level | at most 32% | slice 3.1% (a3), top 2.1% (t24, 365 of 17,589), crossbar 0.5% (x2, 330 of 67,484 cells) | `make check-cells-LEVEL` |
| Static IR drop | at most 2.5% per rail (0.75% partition, 1.75% top) | slice VDD 0.15%, VSS 0.17%; crossbar VDD 0.65%, VSS 0.57% (s16); top VDD 1.19%, VSS 0.76% (t24; own estimate g9 read 1.17% and 0.80%) | s15, s16, s18 |
| DRC and LVS | clean | slice: DRC and LVS clean; crossbar (xv, s20): DRC clean of judged rules on 51 of 252 windows, LVS 1 short (the router's) and 239 opens at cells that the ECO stage swapped; top (t24): LVS 1 short, VDD to VSS, from the crossbar's GDS; DRC 61,512 M7.S.2 markers between the M7 pads of the mesh's via stacks and 112 inside the crossbar (t23's 269 V7.M7.EN.1 are gone) | s15, s20, s18 |
| Clocks at port registers and clock pin slew | within 45.45 ps of the mean; at most 60 ps at TT | slice 28.0 ps, 47.3 ps; top passes (own check: worst 18.5 ps off at SS, 26.6 at FF), insertion delay 0.866 ns at SS (t9: 1.39 ns) | s15, s18, `make check-clock-gunzburg_atr` on t24 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | s15, s13, s5 |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 100%, top 96.7% and 95% | s15, s13 |
| Sign-off at every level | SIGNOFF PASS | slice SIGNOFF PASS; crossbar FAIL (s20 on xv: LVS, parasitics, routing, hold, clocks, electrical, record); top FAIL (s18: slack met, DRC, LVS, levels and record open) | s15 at d89a33b, s20 at 7a08b76, s18 at a2a070d |

Figures come from the runs named in each row (see [runs](runs/README.rst)). Top figures
of t21 and s13 (where a row still names them) rest on partition views written from each partition's clock tree stage,
with placement parasitics, so they are estimates wherever a path crosses a partition pin.
The status below comes from runs b5 (flow inputs of 39bb60e), xv (a7a79a9), e2 and t26
(387e9d3), as they stood when this README was committed (record
[r34](runs/r34_clock_offset_and_route_bound.rst)).

## Status of each level

The RTL of this commit carries the register file's limits to the slices as levels, through
plain registers that load at every edge, and clamps `WAVE_LIMIT` and `LINE_LIMIT` at 2
waves and 512 lines (Specification, RTL freeze and Settled decisions). The bench passes
its 13 runs, among them `limit_at_reset` and `spanning_primitive`, which fail on the RTL
before that change (record [r33](runs/r33_limits_as_levels.rst)). The ring protocol model
has the new minimums and a primitive over two waves (`make model`, `make model-faults`).

`ring_slice` stays signed off on sign-off s15 (run a3, commit d89a33b), but that database
predates the `scan_out` promise of -300 ps (96d255c) that its sign-off configuration now
states, so the slice is not signed off against it yet. Its RTL has not changed since. b5
builds it on this RTL: its global route stage buffers the loads over the slew limit
halfway along their routes, and its detailed route ended clean (2,477 s at four threads).
The ECO stage read setup -19.7 ps, hold -7.8 ps and 67 pins over the slew limit on the
extraction (so the global route stage's buffers did not lower the count), and its repairs
met setup (+5.6 ps) and hold (+1.6 ps) on placement parasitics. Its route of every net
then fell slowly, to 7 violations after 43 passes (about 2 h at four threads), and was
still running at this README's commit, so b5 has no finish or sign-off yet
([r34](runs/r34_clock_offset_and_route_bound.rst)). A trial of the router's step mode
(e2) showed that it gives the ECO stage no cheaper route.

`raster_crossbar` is not signed off. Its detailed route now stops after 20 passes
(a7a79a9), since runs xr and xt held their last 4 violations from the 17th pass to the
24th and xr still had 1 after 49, so that the level reaches its ECO stage, finish and
views within a session and what the route leaves is repaired on the routed database.
Run xv routes xu's global route (setup -3.3 ps, hold +9.9 ps, RTL and constraints of
this pass) under that bound at ten threads. Its route ended after 20 passes with one
violation, a short on M2 between a signal and one response entry's gated clock (xr and
xt had four at that pass), in 4 h 51 min and 32.2 GB. Its ECO stage (started again after 15d66b0, which sets the
setup margin that its hook lacked) kept every wire and took setup from -44.3 to +2.2 ps
and hold from +7.4 to +10.0 ps on the extraction by threshold voltage swaps alone, and
the finish, views and GDS followed. Its sign-off s20 (FAIL, 20 checks pass, DRC clean
of judged rules on the windows it ran) meets setup everywhere (+2.0 ps) but finds 239 nets open at the pins of the swapped cells besides
the router's short, so the stage's swaps do not keep their nets whole and it is not fit
for sign-off yet; hold misses by up to 23.7 ps in the shift mode and 5.8 ps at FF in the
functional one. The last routed crossbar
with a sign-off is x2 (s16 at d89a33b, FAIL, record
[r26](runs/r26_crossbar_data_across.rst)). The crossbar's ECO stage keeps every wire and
only swaps threshold voltages (92553b8); it has not run on a routed crossbar.

`gunzburg_atr` is not built on this RTL, since it needs the routed crossbar's views. It
synthesizes to 12,274 cells with 8 clock gates. Since 387e9d3 its constraints, and so its
hand-off SDC, give every path between `core_clk` and `axi_clk` 30 ps more uncertainty
each way, for the offset between `clk` and `aclk` that Integration, Clocks and resets now
allows at the pins, and `make check-clock-offset` reads what the crossings take on the
routed top. A trial on early partition views (t26) was stopped in its clock tree stage to
give its memory to the slice, so the check has not run on a top with a clock tree. Its
last layouts are t24 (a2a070d, sign-off s18, FAIL on DRC, LVS, levels and record) and t25
(b5235ff, setup -16.1 ps in s19), both on the RTL before the limits change, with the
crossbar of x2 ([r29](runs/r29_port_reference_and_v7_pads.rst),
[r30](runs/r30_scan_enable_tiles_and_t25.rst)). The targets table's top figures come
from them.

| Level | Database | Sign-off run | Verdict | Records |
|---|---|---|---|---|
| `ring_slice` | a3 (d89a33b): ECO stage, finish and views on the detailed route of a2, last round run three times; b3 (this RTL): routed clean, ECO stage stopped; b5 (this RTL): routed clean, ECO stage running | s15 (d89a33b) | SIGNOFF PASS (29 checks) on a3, before the `scan_out` promise | r21, r22, r25, r33, r34 |
| `raster_crossbar` | xv (a7a79a9, xu's global route): detailed route ended after 20 passes with 1 short, ECO stage (threshold voltages only), finish, views and GDS; x2 (d89a33b): detailed route bounded to four passes, 5,738 router violations left, no ECO | s20 (7a08b76) on xv; s16 (d89a33b) on x2 | FAIL on xv: 20 checks pass; LVS (1 short, 239 opens), parasitics, routing, slack (hold), clocks, electrical and record open or failing | r26, r31, r32, r33, r34 |
| `gunzburg_atr` | not built on this RTL (trial t26 on early views stopped in its clock tree stage); t24 (a2a070d) and t25 (b5235ff) on the RTL before it, with the views of slice a3 and crossbar x2 | s18 (a2a070d) | FAIL: DRC (M7 pad spacing), LVS (1 short from the crossbar), levels and record open | r28, r29, r30, r34 |

## Signed off and open

Signed off: `ring_slice`, SIGNOFF PASS in s15 on a3 at d89a33b, with the constraints
before its `scan_out` promise. The crossbar and the top are not signed off, so the block
is not signed off.

Closed in the earlier passes: clock trees at every level, the SRAM channels
([r04](runs/r04_first_clock_tree_and_route.rst)), the crossbar's data pins placed by bit
([r07](runs/r07_crossbar_route.rst)), gate-level simulation from random starts, the scan
shift simulation at every level, the four-state reset run, the SLVT and clock checks,
coverage in CI, the post-route ECO stage ([r09](runs/r09_slice_eco.rst)), flat timing in
both modes, `make signoff` and the hand-off views target, the RTL freeze with the
outlines, the crossbar's wire by net group ([r14](runs/r14_crossbar_routability.rst)), the
scan chains' nearest-flop order and the `scan_enable` tree, the port budgets derived from
the routed top (Specification, Port budgets), the slice's chain heads and SRAM pin edge
([r15](runs/r15_slice_closure.rst)), the top's power grid
([r16](runs/r16_top_power_grid.rst)) and clock ([r17](runs/r17_top_clock.rst)), the top
stations that a partition output or a pin enabled ([r19](runs/r19_top_station_gates.rst)),
the hand-off views standing alone and the pin orders for both neighbour teams
(`doc/pins_north.rst`, `doc/pins_south.rst`, `doc/pins_slices.rst`), the ECO stage's
repeating last round ([r25](runs/r25_last_round_in_stage.rst)), the ports' reference
register picked on timed clock wires ([r29](runs/r29_port_reference_and_v7_pads.rst)),
and the scan link budgets from the lockup latches
([r32](runs/r32_saved_route_and_scan_links.rst)).

Closed in the pass before ([r33](runs/r33_limits_as_levels.rst)): the limits lost across a core
reset and the limit minimums that let one primitive stop a slice (RTL, bench, model and
documents); the crossbar's `scan_in` budget, which its sign-off configuration now states
as its constraints do (250 ps, in both modes); the pending row of the top's
slack, which now covers setup at SS in the functional mode alone; and the interface's
reset timing in edges, the AXI reset's minimum length, credits, counting and clamps.

Closed in this pass ([r34](runs/r34_clock_offset_and_route_bound.rst)): how far `aclk`
may lead or trail `clk` at the pins, 30 ps each way, stated in Integration, Clocks and
resets and carried by the top's constraints and its hand-off SDC as inter-clock
uncertainty; the figures that the routed top gives are open below.

Open (every miss stands in `signoff/pending` with its figure):
- The slice's sign-off against its `scan_out` promise, on a database of this RTL. The
  ECO stage's route of every net after its repairs is slow to end (b3: 80 violations
  after 13 passes when stopped; b5: 7 after 43 passes, still running at this commit), and
  the router's step mode gives no cheaper route (e2).
- The crossbar's ECO stage: its threshold voltage swaps left 239 nets open on xv (s20).
- The crossbar's route. Its detailed route has not ended clean within one session (xr: 1
  violation after 49 passes, 6 h 33 min), so it now stops after 20 passes. xv ended there
  with one short on M2, which is for a repair on the routed database. The global route fills M2 and M4 to 65 to 75% of their tracks inside the
  specification's outline, and five different attempts have not brought the route near
  its two-hour goal ([r11](runs/r11_crossbar_detailed_route.rst),
  [r14](runs/r14_crossbar_routability.rst), [r26](runs/r26_crossbar_data_across.rst),
  [r27](runs/r27_crossbar_first_pass_and_slew.rst)). The crossbar's LVS shorts, DRC
  markers, clock pin slew, slew and slack rows come from x2, whose route was bounded to
  four passes.
- The top on this RTL: layout, its setup row (t25), DRC on the 120 nm stack pitch, LVS
  (one short from x2's GDS), levels and record. It waits for the routed crossbar.
- The crossings' figures for the 30 ps offset between `clk` and `aclk`: `make
  check-clock-offset` (row `gunzburg_atr-clock-offset`) and its bad-input test have run
  only on a placed top without a clock tree, where both fail for want of a tree. The own
  clock check's crossing pairs sit -24.5 to +44.6 ps apart at SS on t24 (the row
  `gunzburg_atr-clock-crossing`).
- Flat timing (f4, on a3, x2 and t23 with their sign-off parasitics): at SS in the
  functional mode setup -103 ps and hold -96 ps, and 31 of 61 partition port groups
  outside their budgets; the crossbar's parasitics are those of a route with 5,738
  violations.
- The cell total is 14.5% above about 110,000 (125,943 at synthesis), almost all in the
  crossbar (58,781 cells against an estimate of 30,000, its planned size 60,000 in the
  limits), with `SLOTS` at its smallest value. The die is 808.7 x 143.1 um (5.65 to 1),
  because the crossbar is 200 um wide.
- A clean rebuild of every level within six hours: the crossbar's route alone takes
  longer.
- Surviving mutants: in the slice, one changes only which queued read goes first. The
  interface leaves that order free where reads meet on one bank (Interface, Raster reads
  and responses), and the bench matches responses by tag, so no port-level test can tell
  the mutant from the design. In the crossbar (s5), one writes the free list at its tail
  position on every cycle. That position never holds a listed entry (proof in
  Specification, Response entry allocation), so no port shows the mutant. Sign-off's
  coverage measure drops branches inside functions that end in `return` and some `?:`
  arms; those run in passing bench checks but are not measured.
- Weaknesses of the new bench runs: `limit_at_reset` lowers the limits only, with one
  reset length (3 edges) and traffic on the slice under test alone; a limit that arrives
  late but within eight cycles looks the same at the ports as one that arrives at once.
  In `spanning_primitive` at a wave limit of 2, wave B's credit comes before wave A is
  exported, so the run shows that B is allocated and the ring drains, not that a credit
  comes while A waits.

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
`make bench` (the thirteen bench runs with Verilator), `make model` and `make model-faults`
(outside CI), `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `global-route-LEVEL`,
`route-LEVEL`, `eco-LEVEL`, `finish-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `image-LEVEL`,
`route-image-LEVEL`, the checks `check-floorplan-LEVEL`, `check-cells-LEVEL`,
`check-clock-LEVEL`, `check-clock-offset` (the offset between `clk` and `aclk` that the
top's crossings take), `scan-shift-LEVEL`, `xcheck`, `flat-timing`, their bad-input tests
(`*-test`, among them `check-floorplan-spans-test` for the top's pin spans), `make bumps`
(the top's bump feed points for IR drop), `make handoff-LEVEL`, `make pin-orders` and
`make signoff-LEVEL`.
`FLOW_THREADS` (4 by default) sets OpenROAD's threads and is held in the stages' content
stamps. `FLOW_THREADS_LEVEL` gives one level its own count without rerunning its stages.
The crossbar's detailed route runs at ten threads in the rebuild and stops after 20
passes (`flow/levels/raster_crossbar_detail_route.tcl`), since it holds its last few
violations for hours after about the 17th.

### Full rebuild and sign-off

`make signoff` rebuilds every level to GDS with its hand-off views, runs `signoff run`
at every level and the project's own checks, and prints a pass or FAIL line for each
(`build/signoff/results`). It runs `make -k -j rebuild` (`scripts/signoff.sh`), whose
schedule `scripts/rebuild.mk` gives. Work runs side by side as follows:

| Work | Threads | Starts |
|---|---|---|
| `ring_slice` flow | 4 | at once |
| `raster_crossbar` flow | 10 | at once |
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

| Level | Wall time from an empty build folder, by stage records |
|---|---|
| `ring_slice` | 1 h 49 min to its finished database at six threads (a1's stages up to the detailed route, a3's ECO stage of 80 min with three last rounds), sign-off 10 min at `-j 6` (s15) |
| `raster_crossbar` | 5 h 6 min from the netlist to its finished database at eight threads (x1's stages to the clock tree, x2's global route 47 min and bounded detailed route 4 h 5 min), sign-off 21 min at `-j 8` (s16) |
| `gunzburg_atr` | 1 h 58 min from its clock tree to its finished database at twelve threads on routed views (t24: clock tree 10 min, global route 6, detailed route 37, ECO stage 64, finish 1), sign-off 36 min at `-j 12` (s18) |
| `make signoff` in all | not measured: no clean run has ended |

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
