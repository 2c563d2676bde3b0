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
the routed crossbar of run x2 in `runs/img/raster_crossbar_route.png`.

## Targets

| Target (specification) | Goal | Measured | Run, commit |
|---|---|---|---|
| Line writes a cycle, sustained | 4.0 | 4.000 | bench `workload`, sign-off s15 of the slice (s13 of the top alike) |
| Line reads a cycle, reads spread evenly | at least 3.6 | 3.700 | bench `workload`, s15 |
| Far read (raster 0, slice 3), uncontended | at most 12 cycles | 9 | bench `far_read`, s15 |
| Retirements a cycle (recorded) | | 0.731, saturated 3.83 | bench `workload`, `saturated_retire`, s15 |
| Cells, all levels | about 110,000 | 126,105 standard cells at synthesis (slice 13,722 each, crossbar 58,781, top 12,436) | flow synthesis at 728e0eb (runs a5, xr and the top's synthesis; [r01](runs/r01_first_synthesis.rst), [r19](runs/r19_top_station_gates.rst), [r31](runs/r31_arrival_decode_and_rebuild.rst)) |
| Slice utilization at the start | 52% | 52.0% | floorplan check on a3 |
| Crossbar utilization at the start | 50% | 50.0% | floorplan |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | top floorplan |
| Die area (outline at RTL freeze) | slice 15,650, crossbar 24,500, top 115,730 um2 | slice 15,640 (s15), top 115,664 (s18); crossbar 24,444 (s16) | s15, s13, s16 |
| Setup, every mode, SS, extracted | met | slice +3.8 ps; top 0.0 ps on routed partition views (t24; +34.4 ps at FF); crossbar -85.6 ps (x2); flat -103 ps (f4, functional mode) | s15 at d89a33b, s18 at a2a070d, s16 at d89a33b, f4 |
| Hold, every mode, SS and FF, extracted | met | slice +2.1 ps SS, +1.6 ps FF; top +1.0 ps SS, +3.2 ps FF (t24); crossbar -18.1 ps SS, -30.8 ps FF (x2); flat -96 ps SS (f4, functional mode) | s15, s18, s16, f4 |
| Partition-boundary paths inside their budgets (flat) | met | 44 of 61 port groups outside in the functional mode on the first pass's databases, worst slice 3 `event_*` 446 ps over at SS; 12 of 15 in the shift mode | f3, [r18](runs/r18_flat_boundary_budgets.rst) |
| SLVT share at each level | at most 32% | slice 3.1% (a3), top 2.1% (t24, 365 of 17,589), crossbar 0.5% (x2, 330 of 67,484 cells) | `make check-cells-LEVEL` |
| Static IR drop | at most 2.5% per rail (0.75% partition, 1.75% top) | slice VDD 0.15%, VSS 0.17%; crossbar VDD 0.65%, VSS 0.57% (s16); top VDD 1.19%, VSS 0.76% (t24; own estimate g9 read 1.17% and 0.80%) | s15, s16, s18 |
| DRC and LVS | clean | slice: DRC and LVS clean; crossbar: 216 DRC markers, LVS 420 shorts (x2, 5,738 router violations left; d5 had 4,399 and 108 and 325); top (t24): LVS 1 short, VDD to VSS, from the crossbar's GDS; DRC 61,512 M7.S.2 markers between the M7 pads of the mesh's via stacks and 112 inside the crossbar (t23's 269 V7.M7.EN.1 are gone) | s15, s16, s18 |
| Clocks at port registers and clock pin slew | within 45.45 ps of the mean; at most 60 ps at TT | slice 28.0 ps, 47.3 ps; top passes (own check: worst 18.5 ps off at SS, 26.6 at FF), insertion delay 0.866 ns at SS (t9: 1.39 ns) | s15, s18, `make check-clock-gunzburg_atr` on t24 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | s15, s13, s5 |
| Mutants caught | 85% of 30, 70% of 20 | slice 96.7% and 100%, top 96.7% and 95% | s15, s13 |
| Sign-off at every level | SIGNOFF PASS | slice SIGNOFF PASS; crossbar FAIL; top FAIL (s18: slack met, DRC, LVS, levels and record open) | s15 at d89a33b, s16 at d89a33b, s18 at a2a070d |

Figures come from the runs named in each row (see [runs](runs/README.rst)). Top figures
of t21 and s13 (where a row still names them) rest on partition views written from each partition's clock tree stage,
with placement parasitics, so they are estimates wherever a path crosses a partition pin.

## Status of each level

`ring_slice` is signed off: sign-off run s15 on run a3 (commit d89a33b) says SIGNOFF
PASS with all 29 checks passing, and the own checks (floorplan and scan, SLVT share, clock
skew and insertion delay, scan shift, four-state reset run) pass on the same database. a3
reran the ECO stage, finish and views on the detailed route of a2, a clean rebuild from
synthesis in an empty build folder at six threads (abd71ab, record
[r22](runs/r22_slice_port_hold.rst)). Its ECO stage ran the repeating last round three
times, and the third found nothing to repair (record
[r25](runs/r25_last_round_in_stage.rst)).

`gunzburg_atr` was built again from its scan stage on the routed views of slice a3 and
crossbar x2 at a2a070d (run t24, record [r29](runs/r29_port_reference_and_v7_pads.rst)),
after the stages' pick of the ports' reference register was found to be 160 ps late of
the mean (they read the constraints before any clock wire was timed) and the mesh's V7
arrays were found to end flush with their M7 strips. It routed with no violation in eight
passes, and its ECO stage mended hold, the inputs among them, in two rounds and 64
minutes. Sign-off s18 on it meets setup (0.0 ps at SS, +34.4 ps at FF) and hold (+1.0 ps
at SS, +3.2 ps at FF) in both modes, and passes the clocks, routing, electrical, power
(170.1 mW) and IR drop (VDD 1.19%, VSS 0.76%) checks. The V7 enclosure markers are gone, but
pdngen lengthens the new M7 pads to 70 nm for M7's minimum area, and at the 96 nm cut pitch
they stand 26 nm apart: 61,512 M7.S.2 markers in the windows that the deck drew. Its LVS
finds one short, VDD to VSS, which comes from the crossbar's GDS. The earlier top t23 (s17,
[r28](runs/r28_top_on_final_views.rst)) missed hold by 65.8 ps at its inputs.

Run t25 built the top again from its grid stage with the stacks' M6 and M7 pads at a 120
nm cut pitch (b5235ff, record [r30](runs/r30_scan_enable_tiles_and_t25.rst)). It routed
clean in eight passes, but its ECO stage needed three rounds and 1,049 hold buffers (t24:
443), and it repairs setup only in the first, so finish and sign-off s19 read setup -16.1
ps on 11 endpoints, from slice 3's status outputs into the compare of its link's first
event station (t24 met that path at 0.0 ps). s19, and s19b with its remaining checks alone, were
stopped by the kernel for lack of memory beside the crossbar's route, so DRC, LVS and IR
drop on the 120 nm pitch are not measured yet.

Since b63cb8f the ECO stage's last round repeats on each new extraction until it finds
nothing to repair (at most three rounds), and since b38b4c0 its routes recover from the
router's pin access stop (DRT-1231) that ended the trial t22 on the top's saved database
([r24](runs/r24_top_last_round_trial.rst)). The slice's a3 is the first run of both inside
the stage, and t23 the first at the top.

`raster_crossbar` was routed again at d89a33b (run x2, from x1's clock tree, detailed
route bounded to four passes as in d5), so that the top gets routed views and a GDS. It
left 5,738 router violations, against d5's 4,399, and sign-off s16 on it says FAIL (record
[r26](runs/r26_crossbar_data_across.rst)). Since b693d1d the crossbar's detailed route has
no pass bound and runs at ten threads. Run x7 routes it at that commit; after eight passes it
reads 729 violations (x2 stopped at 5,738 after four), and it was still running at this
README's commit. e6a5b1f builds the `scan_enable` tree by location, which took the
crossbar's worst tree slew at global route from 930 to 132 ps and 7% of its wire away
(trial xs, [r30](runs/r30_scan_enable_tiles_and_t25.rst)); no routed crossbar has it yet.

At 728e0eb each arrival register of the crossbar also holds its entry index decoded into
one bit per pool entry, so that each entry's clock gate enable is one gate after a flop
(Specification, RTL freeze). On it the crossbar's global route (run xr) reads setup -12.1
ps against x8's -110.7 ps on the previous netlist, with 6% less wire, but hold -56.6 ps
against -30.4 ps on `scan_in` paths into chain heads. xr's detailed route, without a pass
bound at ten threads, left 60,019 violations after its first pass (x7: 75,660), 4 after
19 passes in 4 h 22 min, 2 after 31 passes and 1 after 49 passes (6 h 33 min), and it was
lost when its session stopped ([r31](runs/r31_arrival_decode_and_rebuild.rst)). Since
958a661 the detailed route saves its database after a set number of passes and a later
run goes on from the save; run xt repeats xr pass for pass and saved its route with 4
violations after 24 passes (4 h 40 min), and it was still routing on from there at this
README's commit, so no routed crossbar on the new netlist has a sign-off yet
([r32](runs/r32_saved_route_and_scan_links.rst)).

The slice built again from synthesis on the new tree (a5) kept 214 overflow at the north
end of the SRAM channel between banks 2 and 3, where three tree buffers stood. Since
96d255c a tree buffer whose tile centre falls over an SRAM or in an SRAM channel goes up
to the band above, and the slice's global route (b1, b2) reads no overflow, setup +1.8 ps
and hold -30.5 ps (a5: -93.5 and -54.2 ps). b2's detailed route ends clean after 14
passes (a5: 42), but its ECO stage's routes do not: 14 violations after its route of every
net, then 60, 102 and 179 after its reroutes, so the slice's sign-off still stands on s15.
96d255c also sets the scan link budgets from the partitions' falling-edge lockup latches
(slice `scan_out` promises 300 ps, crossbar `scan_in` takes 250 ps), which gives the
crossbar's chain heads the hold window that the 10 ps minimum never left (Specification,
Port budgets and Crossbar scan ports).

| Level | Database | Sign-off run | Verdict | Records |
|---|---|---|---|---|
| `ring_slice` | a3 (d89a33b): ECO stage, finish and views on the detailed route of a2 (abd71ab, clean rebuild), last round run three times | s15 (d89a33b) | SIGNOFF PASS (29 checks) | r21, r22, r25 |
| `raster_crossbar` | x2 (d89a33b): detailed route bounded to four passes, 5,738 router violations left, no ECO (d5 left 4,399) | s16 (d89a33b) | FAIL: 21 checks pass; routing, DRC, LVS, electrical, clocks and slack open; record fails | r11, r12, r14, r21, r26 |
| `gunzburg_atr` | t24 (a2a070d) on the routed views of slice a3 and crossbar x2: routed, ECO stage two rounds, no router violation; t25 (b5235ff) on the 120 nm stack pitch, setup -16.1 ps in s19 (stopped after its grid check) | s18 (a2a070d) | FAIL: 25 checks pass, slack, clocks, routing, power and IR drop among them; DRC (M7 pad spacing), LVS (1 short from the crossbar), levels and record open; the slack check fails only because its pending row was still listed | r28, r29 |

The RTL is frozen at bdace5d (`SLOTS` = 192). Five changes followed, each with its reason
in the specification (Specification, RTL freeze): assertions at e9f4766, the register
file's clear decode at c22c180 and d8cdf4e, at 8f2721e the top stations whose valid
comes from a partition output or a top input, and at 728e0eb the crossbar's arrival index
decoded ahead of its register. CI passed on the landing of 01bfe42 (1,270
s, empty build folder and HOME). It failed on 5a2db1c in the four-state reset check, whose
Icarus copy of the RTL could not read the new arrival decode; d96d81f mends the copy.

## Signed off and open

Signed off: `ring_slice`, SIGNOFF PASS in s15 on a3 at d89a33b. The crossbar and the top
are not signed off, so the block is not signed off.

Closed in the earlier passes: clock trees at every level, the SRAM channels of R10
([r04](runs/r04_first_clock_tree_and_route.rst)), the crossbar's global route with its
data pins placed by bit ([r07](runs/r07_crossbar_route.rst)), gate-level simulation from
random starts, the scan shift simulation at every level, the four-state reset run, the
SLVT and clock checks, coverage in CI, the post-route ECO stage
([r09](runs/r09_slice_eco.rst)), flat timing in both modes, `make signoff` and the hand-off
views target, the RTL freeze with the outlines, the crossbar's wire by net group
([r14](runs/r14_crossbar_routability.rst)), the scan chains' nearest-flop order and the
`scan_enable` tree, the port budgets derived from the routed top (Specification, Port
budgets), the slice's shared tie net, chain heads and SRAM pin edge
([r15](runs/r15_slice_closure.rst)), the top's band rails' via stacks
([r16](runs/r16_top_power_grid.rst)), the top's clock built from the floorplan
([r17](runs/r17_top_clock.rst)), the top stations that a partition output or a pin enabled
([r19](runs/r19_top_station_gates.rst)), the hand-off views standing alone and the pin
orders for both neighbour teams (`doc/pins_north.rst`, `doc/pins_south.rst`,
`doc/pins_slices.rst`).

Closed in the last two passes: the slice's last slack and slew misses, and its sign-off
([r22](runs/r22_slice_port_hold.rst)), signed off again at d89a33b with the ECO stage's
repeating last round run inside the stage and its routes' recovery from the router's pin
access stop ([r25](runs/r25_last_round_in_stage.rst)); the top's clock window and clock pin
slew in sign-off, and its setup, on early views ([r23](runs/r23_top_on_early_views.rst));
the specification's clock tree and power grid, and the integration notes' clocks and power,
as built; the top's IR drop and power on its new grid (s17 on t23); and the top's setup
and hold in every mode and corner, with the ports' reference register picked on timed
clock wires (s18 on t24, [r29](runs/r29_port_reference_and_v7_pads.rst)).

Open (every miss stands in `signoff/pending` with its figure):
- Crossbar routing ([r11](runs/r11_crossbar_detailed_route.rst),
  [r14](runs/r14_crossbar_routability.rst)). Its route of d5 stops after four passes with
  4,399 violations, which cause its LVS shorts and DRC markers. Four attempts have not
  changed the router's first pass much: stricter global route reserves, the response
  entries placed as a datapath, cell padding (75,265 violations after the first pass of
  d8, against 71,943 in d5), and one response pool per slice, which failed its design
  review and was not built. The clean rebuild m1 read 74,210 after the first pass
  ([r21](runs/r21_clean_rebuild.rst)). A fifth attempt turned the response data across
  the block, with the data pins by bit on the north and south edges, so that each bit's
  logic forms a column ([r26](runs/r26_crossbar_data_across.rst), trials v1 and v2). It
  took 10 to 13% of the wire away and the global route converged in 9 iterations against
  66, and its detailed route's first pass left 59,700 violations against x2's 74,210
  ([r27](runs/r27_crossbar_first_pass_and_slew.rst)): a fifth fewer, in the same classes
  on M2 to M4, and five times the top's first pass (11,843, cleared in nine passes in t23).
  So the pin plan is not what limits the route; the wire that the response storage needs on the two horizontal layers inside
  the specification's outline does (M2 and M4 at 65 to 75% of their tracks with either
  plan). v1 also widens every clock gate's tree to the block's width, so it stays a trial.
- The crossbar's setup: its gate enable paths missed by 80.0 to 110.7 ps at global route
  (g13, m1, x8). With the arrival decode of 728e0eb, xr reads -12.1 ps there, on an input
  path through hold buffers and the new decode, but hold -56.6 ps on `scan_in` paths, and
  the crossbar has no ECO stage ([r31](runs/r31_arrival_decode_and_rebuild.rst)). Those
  paths had no window at all with a 10 ps minimum budget; the 250 ps minimum of 96d255c
  gives them 183.5 ps or more on xr's global route, timed with the new constraints, but
  no crossbar has been built on it, and the worst hold endpoint then becomes an internal
  chain path (-10.9 ps at FF at global route) ([r32](runs/r32_saved_route_and_scan_links.rst)). A whole
  crossbar build still takes longer than the six hours that `make signoff` must fit (xr's
  route alone ran past 6 h 33 min), so a clean rebuild of every level in one session is
  open.
- The top's DRC in s18: 61,512 M7.S.2 markers between the M7 pads of its mesh's via
  stacks ([r29](runs/r29_port_reference_and_v7_pads.rst)), which need a cut pitch of at
  least 110 nm once pdngen lengthens them to 70 nm. The grid sets 120 nm since b5235ff, and
  t25 is built on it, but its DRC has not run (s19 and s19b were stopped for lack of
  memory). Its LVS short (VDD to VSS, from the
  crossbar's GDS). The own clock check's `axi_clk` to `core_clk` crossing pairs sit -24.5 to
  +44.6 ps apart at SS (t24) against 8 ps, a limit that the specification does not set;
  sign-off s18 meets setup and hold on every path, the crossing paths among them.
- Flat timing (f4, on a3, x2 and t23 with their sign-off parasitics): at SS in the
  functional mode setup -103 ps and hold -96 ps, and 31 of 61 partition port groups outside
  their budgets (f3 on the first pass's databases: 44); at FF hold -71 ps and 21 groups
  outside. The crossbar's parasitics are those
  of a route with 5,738 violations.
- The cell total is 15% above about 110,000 (126,383 at synthesis), almost all in the
  crossbar (59,054 cells against an estimate of 30,000, its planned size now 60,000 in the
  limits), with `SLOTS` at its smallest value. The die is 808.3 x 143.1 um (5.65 to 1),
  because the crossbar is 200 um wide.
- The slice's sign-off margin is small (hold +1.6 ps at FF in s15). Its flow picked the
  ports' reference register before the clock wires were timed, 5 ps from the FF mean that
  sign-off counts from, and its ECO stage sized input paths against that offset. a2a070d
  picks the register on timed wires at every level, and the slice has not been built again
  on it.
- Every level's stages are stale at a2a070d and again at e6a5b1f, since both changes are
  in the shared stage scripts; the slice's s15 and the crossbar's s16 stand for d89a33b,
  and the top's t25 for b5235ff.
- The slice on e6a5b1f (runs a4 and a5) ended its global route with 214 overflow beside
  the north end of the SRAM channel between banks 2 and 3, where three buffers of the new
  `scan_enable` tree stood. With those buffers lifted out of the channels (96d255c, runs
  b1 and b2) the overflow is gone and the detailed route ends clean in 14 passes, but the
  ECO stage's routes still end with violations (b2: 14 after its route of every net, then
  60, 102 and 179 after its reroutes, each of which takes every net again), so the
  slice's sign-off stands on s15
  ([r30](runs/r30_scan_enable_tiles_and_t25.rst), [r31](runs/r31_arrival_decode_and_rebuild.rst)).
- The top's setup in s19 on t25: -16.1 ps on 11 endpoints (slice 3's status outputs into
  its link's first event station), after an ECO stage that repaired setup only before its
  hold rounds ([r30](runs/r30_scan_enable_tiles_and_t25.rst)). Since 44e4601 each last
  round repairs setup too; the top has not been built on it.
- Surviving mutants: in the slice, one changes only which queued read goes first. The
  interface leaves that order free where reads meet on one bank (Interface, Raster reads
  and responses), and the bench matches responses by tag, so no port-level test can tell
  the mutant from the design. In the crossbar (s5), one writes the free list at its tail
  position on every cycle. That position never holds a listed entry (proof in
  Specification, Response entry allocation), so no port shows the mutant. Sign-off's
  coverage measure drops branches inside functions that end in `return` and some `?:`
  arms; those run in passing bench checks but are not measured.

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
The crossbar's detailed route sets ten threads in its level settings and runs to the
router's own end (64 passes at most).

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
