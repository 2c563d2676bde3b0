# Gunzburg-ATR

Gunzburg-ATR is the vertex attribute ring manager of a four-shader-engine GPU. Each shader
engine exports its waves of shaded vertex attributes into its own ring slice, four raster
units read the 128-bit attribute lines back through a central crossbar, and their primitive
retirements count down a reference per vertex until whole waves are released. It is built
in ASAP7 at 1.1 GHz as the top level `gunzburg_atr` with four `ring_slice` partitions (four
256 x 128 SRAMs each) and one `raster_crossbar` partition, with an AXI4-Lite register file
at the top.

![gunzburg_atr routed](runs/img/gunzburg_atr_route.png)

The picture is the routed top of run t29 (commit 314ff70): slices 0 and 1, the crossbar,
and the mirrored slices 2 and 3 in one row, with the top's M6 and M7 buses over them and
its raster port stations in the south band. The placed top is in
`runs/img/gunzburg_atr_place.png`, the routed slice in `runs/img/ring_slice_route.png` and
the routed crossbar of run xv, whose wires xw keeps, in `runs/img/raster_crossbar_route.png`.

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
| Die area (outline at RTL freeze) | slice 15,650, crossbar 24,500, top 115,730 um2 | slice 15,640 (s26), crossbar 24,444 (s24), top 115,660 (s30) | s26, s24, s30 |
| Setup, every mode, SS, extracted | met | slice +3.7 ps (b10); crossbar +2.7 ps (xw); top 0.0 ps (t29); flat -107 ps at a slice 3 scan input (f5, functional mode) | s26 at 7e6b7e2, s24 at 4bdc90b, s30 at 314ff70, f5 |
| Hold, every mode, SS and FF, extracted | met | slice +5.7 ps SS, +1.0 ps FF (b10); crossbar met in both modes (+22.1 ps SS, +10.0 ps FF, the same in the shift mode under the functional minimums since s28; xw); top +13.9 ps SS, +4.4 ps FF (t29); flat +10 ps SS, +1 ps FF (f5) | s26, s24, s28, s30 at 314ff70, f5 |
| Partition-boundary paths inside their budgets (flat) | met | 26 of 61 port groups outside at SS in the functional mode (21 at FF), worst slice 3 `scan_out` 166 ps short at hold; 15 and 20 of 51 in the shift mode | f5 at e78b758, [r36](runs/r36_latch_links_and_crossbar_layout.rst) |
| SLVT share at each level | at most 32% | slice 2.9% (b10, 483 of 16,393), crossbar 0.3% (xw, 214 of 67,839), top 2.4% (t29, 427 of 18,054) | `make check-cells-LEVEL` |
| Static IR drop | at most 2.5% per rail (0.75% partition, 1.75% top) | slice VDD 0.15%, VSS 0.16% (b10); crossbar VDD 0.57%, VSS 0.53% (xw); top VDD 1.18%, VSS 0.76% (t29) | s26, s24, s30 |
| DRC and LVS | clean | slice: DRC and LVS clean (b10); crossbar (xw): DRC clean of judged rules on 51 of 252 windows, LVS clean; top (t29): DRC clean of judged rules on 243 of 1,215 windows, LVS clean | s26, s24, s30 at 314ff70 |
| Clocks at port registers and clock pin slew | within 45.45 ps of the mean; at most 60 ps at TT | slice 40.3 ps, 47.3 ps (b10); crossbar 51.2 ps on 2 of 1,515 port registers, 48.7 ps (xw); top 23.8 ps (`core_clk`), 22.5 ps (t29), insertion delay 0.824 ns at SS (mean of its `core_clk` sinks) | s26, s24, s30 at 314ff70, `make check-clock-gunzburg_atr` |
| Coverage, lines and branches | 90% | 100% and 100% at every level | s26, s24, s13 |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 100% (s26), crossbar 100% and 95% (s24), top 96.7% and 95% (s13) | s26, s24, s13 |
| Sign-off at every level | SIGNOFF PASS | slice SIGNOFF PASS (b10, and b11 with the same database); crossbar SIGNOFF OPEN (xw: clocks, electrical; slack met under this commit's constraints, s29); top FAIL in s30 (t29: every check of its own passes; it failed only on its pending rows of routing, LVS, parasitics and record, now removed, and levels is open on the crossbar, s32) | s26 at 7e6b7e2, s31 and s30 at 314ff70, s29 at 063ccd4 |

Figures come from the runs named in each row (see [runs](runs/README.rst)). Top figures
of t21 and s13 (where a row still names them) rest on partition views written from each partition's clock tree stage,
with placement parasitics, so they are estimates wherever a path crosses a partition pin.
The status below comes from runs xw and b10 and their sign-offs s24 and s26
(record [r35](runs/r35_wires_kept_and_metal_edit.rst)), and from s28 and s29 on xw, s30
on t29 and the runs t28, xx, xy and b11 of this pass (record
[r36](runs/r36_latch_links_and_crossbar_layout.rst)).

## Status of each level

The RTL of this commit carries the register file's limits to the slices as levels, through
plain registers that load at every edge, and clamps `WAVE_LIMIT` and `LINE_LIMIT` at 2
waves and 512 lines (Specification, RTL freeze and Settled decisions). The bench passes
its 13 runs, among them `limit_at_reset` and `spanning_primitive`, which fail on the RTL
before that change (record [r33](runs/r33_limits_as_levels.rst)). The ring protocol model
has the new minimums and a primitive over two waves (`make model`, `make model-faults`).

Since 38ed220 the ECO stage's repairs that keep every wire swap threshold voltages
through the database (`flow/stages/vt_swaps.tcl`): setup, hold and the drivers of slew
misses step to other flavours of the same layout, and the stage stops if any routed wire
is lost or changed. A level may also move points of its routed wires
(`flow/stages/wire_edit.tcl`), and the router's rule check must then be clean in the
boxes that the edits touch. Both partitions now take these repairs alone, since no route
after buffer repairs ended within a session (record
[r35](runs/r35_wires_kept_and_metal_edit.rst)).

`ring_slice` is signed off on this RTL: SIGNOFF PASS in sign-off s26 on run b10 (65625b8),
with 28 checks passing, among them its `scan_out` promise of -300 ps, which its
constraints state since 96d255c (the shift mode's setup at `scan_out` is +397.9 ps at SS
and hold is met). Setup is +3.7 ps at SS and hold +1.0 ps at FF, no pin is over the slew
limit, the port registers sit within 40.3 ps of their mean and the clock pins' slew is at
most 47.3 ps at TT. Its clean route is repaired by swaps alone. Two changes before the
route got it there: the SRAMs' clock buffers of their own come with the clock tree, so
the leaf that banks 0 and 1 shared keeps only its flops (b8, whose ECO stage no longer
added them, read 147 ps of clock pin slew at TT there), and the global route stage
repeats its slew rounds and counts loads on nets 80 um or longer from 20% under the
limit (b9 without that kept 12 pair data loads at 322 to 357 ps at SS after the route).
The top of the pass before (t27) was laid out on the views of b8, built before those two
changes on b5's route; the top of this pass (t29) is laid out on b10's. Since 063ccd4 the
slice's clock tree and global route hooks share their procs with the crossbar's, and
b11, run again from the clock tree on them, gives b10's database unchanged.

`raster_crossbar` is not signed off: its sign-off s24 on run xw (9bf980c) ends SIGNOFF
OPEN with 24 checks passing and three open, each in `signoff/pending`. xw is xv's route
(the detailed route stops after 20 passes since a7a79a9; xv's ended with one short) with
the ECO stage of 9bf980c. Its swaps took setup from -44.3 to +2.2 ps and hold from +7.4
to +10.0 ps with every wire kept, and a metal edit moved one net's pin landing off a gated
clock's M2 track, which cleared the short. LVS, routing, parasitics and DRC (judged rules,
51 of 252 windows) are clean; xv's sign-off s20 had found 239 nets open at the cells that
the resizer's swaps had left without wires. Setup is +2.7 ps at SS and hold is met at
every corner in the functional mode. In the shift mode s24 missed hold by 22.9 ps at SS
at functional inputs whose shift minimum budget was 0. Both of the crossbar's modes now
read each port group's functional minimum from one file, as the slice's do, and the
layout stages read only the functional constraints, so xw's database stands: sign-off
s28 on it with these constraints passes `sdc`, `constrained` and `slack`, with shift hold
+22.1 ps at SS and +10.0 ps at FF, and the whole run s29 at 063ccd4 ends SIGNOFF OPEN
with 25 checks passing. Open: 107 pins over the slew limit at SS (worst
396.9 ps) and two port registers 51.2 ps from the mean (at most 45.45), which need a
route of the crossbar. Its flow now ends the global route stage with the slice's slew
rounds and clocks each chain's last latch from the nearest ungated leaf; the next layout
xy, at global route, ends that stage with no load over the slew limit and all eight
latches on one ungated leaf. Its detailed route (about five hours at 32 GB) has not run
beside this pass's top. xv's metal edit left the crossbar's ECO stage for
`flow/edits/raster_crossbar_xv.tcl`, which no stage sources; it ran at 9bf980c.

`gunzburg_atr` is not signed off, because the crossbar is not. t29 lays out the top of
this RTL on the views of b10 and xw at ten threads. t28 before it read -210.2 ps at its
global route on the links from the chains' lockup latches into the register file, which
stitching leaves beside each clock group's last flop, so that a link of up to 544 um fell
in the latch's half cycle; since f52af6a the clock tree stage moves each latch beside its
next flop, and t29 reads 0.0 ps at its clock tree and global route. Its detailed route
was clean after five passes (41 minutes), and its ECO stage (2 h 7 min) changed 2,085
cells, routed every net clean again in ten passes and ran three last rounds, which read
setup -40.1, -37.6 and -37.5 ps on the paths from `raster0_read_slice[1]` to its read
station's credit registers while each round's repair on estimated parasitics found them
met. Since 314ff70 the finish swaps the threshold voltage of the cells on such paths on
its extraction, and six swaps gave setup 0.0 ps and hold +5.0 ps. Its sign-off s30
(37 minutes at `-j 12`) passes every check of its own: setup 0.0 ps at SS and hold
+4.4 ps at FF in both modes, no slew or capacitance miss, DRC clean of judged rules on
243 of 1,215 windows, LVS and routing clean with no open net, the port registers within
23.8 ps of their mean and IR drop 1.18% on VDD. It ended FAIL only on its pending rows of
routing, LVS, parasitics and record, under which nothing failed any more, so those rows
are gone, and its levels check is open on the crossbar's s29. On the finished database
`make check-clock-offset` passes in both modes: the crossings take `aclk` up to 35.6 ps
after `clk` (40.4 in the shift mode) and 35.4 ps before it, against the 30 ps that
Integration, Clocks and resets promises, and its bad-input test fails as it must.

| Level | Database | Sign-off run | Verdict | Records |
|---|---|---|---|---|
| `ring_slice` | b10 (65625b8): from the clock tree with the SRAM clock buffers and the long-net slew rounds, routed clean in seven passes, ECO stage of swaps alone; b8 (9bf980c, b5's route with swaps alone), whose views the top t27 used | s26 (7e6b7e2) on b10, s31 (314ff70) on b11; s22 on b8, s25 on b9 | SIGNOFF PASS (28 checks) on b10 and b11 | r21, r25, r33, r34, r35, r36 |
| `raster_crossbar` | xw (9bf980c): xv's route (a7a79a9, bounded to 20 passes, 1 short), ECO stage of threshold voltage swaps and one metal edit, finish, views and GDS | s29 (063ccd4) on xw; s28 (`sdc`, `constrained`, `slack`) and s24 (4bdc90b) before it | SIGNOFF OPEN, 25 checks pass; clocks (port skew) and electrical (slew) open | r26, r33, r34, r35, r36 |
| `gunzburg_atr` | t29 (314ff70, views of b10 and xw): the scan lockup latches beside their next flops, routed clean, ECO stage with three last rounds, finish with six setup swaps, views and GDS; t27 (9bf980c) on the views of b8 before it | s30 (314ff70) on t29; s27 on t27 | every check of its own passes; levels open on the crossbar | r35, r36 |

## Signed off and open

Signed off: `ring_slice`, SIGNOFF PASS in s26 on b10 at 7e6b7e2 and in s31 on b11 (the
same database, its GDS written again) at 314ff70, with its `scan_out` promise in its
constraints. The crossbar (SIGNOFF OPEN) and the top, whose own checks all pass but whose
levels check is open on the crossbar, are not signed off, so the block is not signed
off.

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

Closed three passes before ([r33](runs/r33_limits_as_levels.rst)): the limits lost across a core
reset and the limit minimums that let one primitive stop a slice (RTL, bench, model and
documents); the crossbar's `scan_in` budget, which its sign-off configuration now states
as its constraints do (250 ps, in both modes); the pending row of the top's
slack, which now covers setup at SS in the functional mode alone; and the interface's
reset timing in edges, the AXI reset's minimum length, credits, counting and clamps.

Closed two passes before ([r34](runs/r34_clock_offset_and_route_bound.rst)): how far
`aclk` may lead or trail `clk` at the pins, 30 ps each way, stated in Integration, Clocks
and resets and carried by the top's constraints and its hand-off SDC as inter-clock
uncertainty.

Closed in the pass before ([r35](runs/r35_wires_kept_and_metal_edit.rst)): the slice's sign-off
against its `scan_out` promise (SIGNOFF PASS in s26 on b10), so the crossbar keeps its
250 ps `scan_in` minimum; the ECO stage's repairs that keep every wire, which no longer
leave nets open and stop the stage if a wire is lost; the crossbar's last router
violation, cleared by a scripted metal edit that the router's rule check judges; the
crossbar's LVS, routing and parasitics, now clean, with their pending rows gone; hold in
the crossbar's functional mode; the slice's clock pin slew and slews after the route;
the top's setup at SS in the functional mode, met on t27 (s27), so its pending row is
gone; the offset between `clk` and `aclk` that the crossings take, measured on t27's
finished database (`make check-clock-offset`: up to 46.8 ps trailing and 31.0 ps
leading, stated in Integration, Clocks and resets) with its bad-input test failing as it
must, so its pending row is gone; and the top's DRC (clean of judged rules on t27 with
the 120 nm stack pitch, its pending row gone) and the VDD-to-VSS short that x2's GDS
brought into the top's LVS.

Closed in this pass ([r36](runs/r36_latch_links_and_crossbar_layout.rst)): hold in the
crossbar's shift mode, whose constraints now carry each port group's functional minimum
(s28 and s29 on xw: shift hold +22.1 ps at SS and +10.0 ps at FF), so its pending row is
gone; the top laid out again on b10's views (t29), whose ECO stage left no net without a
wire, so its routing, parasitics and LVS are clean (s30) and their pending rows are gone,
as is the row of its figures, now recorded; the links from the top's lockup latches,
each latch now beside its next flop; setup at the top's finish, met by threshold voltage
swaps on its extraction; and the offset between `clk` and `aclk` measured again on t29
(35.6 ps trailing and 35.4 leading, stated in Integration, Clocks and resets); the top's
floorplan and scan check, whose walk up the `scan_enable` tree stopped one buffer short
of the top's eight and so failed every top flop, now passing on t29 with a bad-input case
for it; and the pin orders, written again from t29.

Open (every miss stands in `signoff/pending` with its figure):
- The crossbar's slews (107 pins at SS, worst 396.9 ps) and two port registers 51.2 ps
  from their clock's mean (at most 45.45), which need buffers or a moved clock, and so a
  route of the crossbar. Its flow carries both fixes since this pass, and xy, at global
  route, waits for its detailed route. That route has not ended clean within one session (xr:
  1 violation after 49 passes, 6 h 33 min), so it stops after 20 passes; the global route
  fills M2 and M4 to 65 to 75% of their tracks inside the specification's outline, and
  five different attempts have not brought the route near its two-hour goal
  ([r11](runs/r11_crossbar_detailed_route.rst), [r14](runs/r14_crossbar_routability.rst),
  [r26](runs/r26_crossbar_data_across.rst), [r27](runs/r27_crossbar_first_pass_and_slew.rst)).
- The top is not signed off while the crossbar is not: its levels check reads the
  crossbar's OPEN run s29.
- Flat timing (f5, on b11, xw and t29 with their sign-off parasitics): at SS in the
  functional mode setup -107 ps at a slice 3 scan input (total -0.358 ns) with hold met,
  and 26 of 61 partition port groups outside their budgets, worst the slice 3 `scan_out`
  group 166 ps short at hold.
- The cell total is 14.5% above about 110,000 (125,943 at synthesis), almost all in the
  crossbar (58,781 cells against an estimate of 30,000, its planned size 60,000 in the
  limits), with `SLOTS` at its smallest value. The die is 808.7 x 143.1 um (5.65 to 1),
  because the crossbar is 200 um wide.
- A clean rebuild of every level within six hours: the crossbar's route alone takes
  longer.
- Surviving mutants: in the slice, one changes only which queued read goes first. The
  interface leaves that order free where reads meet on one bank (Interface, Raster reads
  and responses), and the bench matches responses by tag, so no port-level test can tell
  the mutant from the design. In the crossbar (s5, s24), one writes the free list at its tail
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
- Weaknesses of this pass's ECO tools: the stage's wire check compares each routed net's
  counts of shapes and of data entries before and after the swaps, so a change that kept
  both counts would pass it; the crossbar's metal edit names the points of xv's route, so
  a new route that ends with violations needs edits of its own; the ECO stage's option to route only the nets that
  its repairs touched (`eco_keep_untouched_wires`, trial b6) is set by no level.

## Test

The test command is

    make ci

which `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage,mutants` at
every level; the slice through placement with the flow's own checks and their bad-input
tests, the floorplan and scan check, the SLVT share check and the scan shift simulation's
bad-input test; the crossbar's synthesis; the four-state reset run and its bad inputs; and
`signoff run --early` at every level (the top's without partition views, which need routed
partitions, so paths into the partitions are left out there). At commit e3e387c it took
13 minutes on this machine, in a fresh clone with an empty build folder and an empty HOME
(17 passed, 0 failed). It aims at 20 minutes; the top's
function checks (10 minutes, most of it in its mutant proofs) set its length.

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
| `ring_slice` | 59 min from its clock tree to its finished database at four threads beside other runs (b9's clock tree 1 min; b10's global route 12 min, detailed route 44, ECO stage of swaps 1.5, finish 1.2), sign-off 16 min at `-j 4` (s26); its stages before the clock tree last took a few minutes (b3) |
| `raster_crossbar` | about 5 h 30 min from the netlist to its finished database (xu's stages to the global route; xv's detailed route bounded to 20 passes 4 h 51 min at ten threads; xw's ECO stage of swaps and its finish about 10 min at eight), sign-off 29 min at `-j 8` (s24) |
| `gunzburg_atr` | 3 h 6 min from its clock tree to its finished database at ten threads beside other runs (t29: clock tree 13 min, global route 3, detailed route 41, ECO stage 127 with three last rounds, finish 1); t24 took 1 h 58 min at twelve threads on its own; sign-off 37 min at `-j 12` (s30) |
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
