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
| Cells, all levels | about 110,000 | 124,501 standard cells at synthesis (slice 13,722 each, crossbar 59,054, top 10,559) | flow synthesis at e9f4766, [r01](runs/r01_first_synthesis.rst) |
| Slice utilization at the start | 52% | 52.0% | floorplan |
| Crossbar utilization at the start | 50% | 50.0% | floorplan |
| Plain channels between partitions | at most 12 um | 10.04 to 10.08 um | top floorplan |
| Setup, every mode, SS, extracted | met | slice -1.2 ps (1 endpoint, `scan_in`); crossbar -107.5 ps (127); top -273.1 ps (214); flat -272 ps | s6, s5, s7, flat f2 |
| Hold, every mode, SS and FF, extracted | met | slice -1.9 ps SS, -4.1 ps FF (`scan_in`); crossbar -39.1 ps SS, -31.3 ps FF (`scan_in`); top -2.4 ps SS, -48.8 ps FF; flat -5 ps SS, -22 ps FF | s6, s5, s7, f2 |
| Partition-boundary paths inside their budgets (flat) | met | slice pins up to 343 ps outside at SS, crossbar pins up to 239 ps | f2 |
| SLVT share at each level | at most 32% | slice 0.4%, crossbar 0.5%, top 2.6%, all routed | `make check-cells-LEVEL` on e3, d5, t10 |
| Static IR drop | at most 2.5% per rail (0.75% partition, 1.75% top) | slice 0.19%, crossbar 0.65%, top VSS 41.9% and VDD 2.58% | s6, s5, s7 |
| DRC and LVS | clean | slice: DRC clean (36 of 168 windows), LVS clean, 2 router spacing violations; crossbar: 108 DRC markers in 51 of 252 windows, LVS 325 shorts; top: 0 router violations, 1,153 M6 width markers at the power grid's via stacks and 74 inside the crossbar, LVS 5 shorts | s6, s5, s7 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | s5, s6, s7, CI at c9c4436 |
| Mutants caught | 85% of 30, 70% of 20 | pass at every level | s5, s6, s7 |
| Sign-off at every level | SIGNOFF PASS | slice OPEN, crossbar FAIL, top FAIL | s6, s5, s7 |

Figures come from the runs named in each row (see [runs](runs/README.rst)).

## Status of each level

This is the first full pass. Every level is routed, has its GDS and has had a whole
`signoff run`; flat timing has run across both levels in both modes. The RTL is frozen at
bdace5d (`SLOTS` = 192). Four changes followed, each with its reason in the
specification (Specification, RTL freeze): assertions at e9f4766, the register file's
clear decode at c22c180 and d8cdf4e, and at 8f2721e the top stations whose valid comes
from a partition output or a top input, which now hold their data by a load enable
instead of a clock gate. The routed top (t10) and its sign-off run s7 predate 8f2721e.
CI passed at c9c4436 (17 of 17 steps, 13 minutes,
empty build folder and HOME).

| Level | Database | Sign-off run | Verdict | Records |
|---|---|---|---|---|
| `ring_slice` | e3: routed, ECO stage on its extracted parasitics and routed again | s6 (fe137c2) | OPEN: 25 checks pass, gate-level simulation, equivalence, DRC, LVS, clocks, electrical and IR drop among them; slack and routing open | r06, r09 |
| `raster_crossbar` | d5: detailed route bounded to four passes, 4,399 router violations left; no ECO | s5 (e4789a8) | FAIL: 19 checks pass (bench, gate-level simulation, equivalence, mutants, coverage, IR drop); DRC and clocks fail; routing, LVS, electrical and slack open | r11, r12 |
| `gunzburg_atr` | t10: on the views of e3 and d5, routed, ECO with hold repair on extraction and routed again, no router violation | s7 (e319441) | FAIL: 21 checks pass (routing, bench, gate-level simulation, equivalence, mutants, crossings, coverage, power); structure (passes since, with the unread AXI write bits listed), IR drop, DRC, LVS and levels fail; slack, clocks and electrical open | r13 |

## Signed off and open

Nothing is signed off: no level has reached SIGNOFF PASS.

Closed in this pass: clock trees at every level (the top's below its own trunk, padded to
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

Open (every miss stands in `signoff/pending` with its figure):
- Crossbar routing ([r11](runs/r11_crossbar_detailed_route.rst),
  [r12](runs/r12_crossbar_eco_attempt.rst)). Its route stops after four passes with 4,399
  violations (mostly end-of-line keep-out, spacing and shorts beside the cells' pins on M2
  to M4), which cause its LVS shorts and DRC markers. An ECO route of it is no shortcut,
  since the router's first passes tear up and reroute every net as a fresh route does.
  The crossbar's repairs (its `scan_enable` tree, 1,707 pins over the slew limit and 9.5
  ns at the clock gates' SE pins; setup -107.5 ps) belong before its detailed route, which
  then needs a session-long run.
- The top's clock balance (r13). On extracted parasitics 305 of 879 port registers sit
  outside the 45.45 ps window at SS (worst 130.3 ps, the partitions through their views),
  the `axi_clk` to `core_clk` crossing pairs spread +55 to +245 ps at SS, and setup misses
  by 273 ps at a clock gate's enable, which sees the gate's early clock (no top gate is
  enabled from a partition or a top input since 8f2721e, not yet rebuilt). The balance is
  measured on global routes, and the placement estimate reads the long clock branches
  hundreds of picoseconds off, so it must move to extracted parasitics.
- The top's IR drop (41.9% on VSS): the worst cells sit in the rows that abut the
  partitions' halos. Between x 380 and 470 um the VSS rail on the south halo's edge
  (y 11.88 um) has its M1 and M2 wires but no via up to the M5 straps, while the VDD rail
  one row below has 17 such via stacks. The top's DRC finds 1,153 M6 shapes wider than
  640 nm, all under the M8 straps, so at the grid's M5 to M8 via stacks. Of the top's five LVS
  shorts, VDD to VSS comes with the crossbar's own shorts, and the other four join each
  slice's constant status bits 0 to 3, which the slice drives from one tie net.
- The slice ([r09](runs/r09_slice_eco.rst)): the `scan_in` paths into chains' first flops
  miss by 1.2 ps (setup) to 4.1 ps (hold at FF), and SRAM `g_bank[2]` keeps two spacing
  violations at its pin edge.
- Flat timing (f2): setup -272 ps at SS at the same clock gate enable, hold -5 ps at SS
  and -22 ps at FF, and partition pins outside their budgets by up to 343 ps. The
  partitions' registers are clocked 56 to 93 ps after the top's at SS (mean arrivals).
- The cell total is 13% above about 110,000, almost all in the crossbar (59,054 cells
  against an estimate of 30,000), with `SLOTS` at its smallest value. The die is 808.3 x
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
and Debian's `rumur` for `make model`. `build/` holds every result and is never committed.

## Build and hand-off

`make` builds every level to GDS and collects the hand-off views under
`build/handoff/LEVEL`: the assembled top's GDS, netlist, SPEF and an SDC for each mode,
and each partition's LEF abstract, Liberty at SS, FF and TT, netlist, SPEF and its port
budgets as an SDC for each mode. Every SDC stands alone: `scripts/handoff_sdc.tcl` writes
the port budgets' reference, the registers' mean clock arrival, as a virtual clock whose
latency it measures on the routed database at each corner. `make pin-orders`, part of
the hand-off, writes the pin tables for the neighbouring rows under `doc/` from the
routed top (Integration, Pin placement). `make signoff` builds everything and then runs
`signoff run` at every level and the project's own checks (`scripts/signoff.sh`); it
takes hours.

Other targets, with LEVEL one of `ring_slice`, `raster_crossbar`, `gunzburg_atr`:
`make bench` (the eleven bench runs with Verilator), `make model` and `make model-faults`
(outside CI), `make synth-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `global-route-LEVEL`,
`route-LEVEL`, `eco-LEVEL`, `finish-LEVEL`, `gds-LEVEL`, `views-LEVEL`, `image-LEVEL`,
`route-image-LEVEL`, the checks `check-floorplan-LEVEL`, `check-cells-LEVEL`,
`check-clock-LEVEL`, `scan-shift-LEVEL`, `xcheck`, `flat-timing`, their bad-input tests
(`*-test`, among them `check-floorplan-spans-test` for the top's pin spans), `make bumps`
(the top's bump feed points for IR drop), `make handoff-LEVEL`, `make pin-orders` and
`make signoff-LEVEL`.
Flow stages run at `FLOW_THREADS=4`, which their content stamps hold; the crossbar's
detailed route sets eight threads in its level settings.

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
