Lockup latches at the far end of their links, and the crossbar's next layout
============================================================================

This pass found the build folder of the last one in place: xw's crossbar, b10's slice and
t27's top. The ECO stage had changed since xw and b10 were made (37520cd routes every net
left without a wire), so their ECO stages ran again first: both gave their databases
back unchanged (the same netlist, DEF and views, and the same parasitics but for the date
line), so sign-offs s24 and s26 still stand for them.

The top's chain latches
-----------------------

t28 laid the top out on the views of b10 and xw (9fbf17f). Its global route read setup
-210.2 ps at SS, against -35.9 ps for t27, and all four failing paths ran from a chain's
lockup latch into the register file's ``axi_clk`` flops::

    Startpoint: scan_lockup_3_clk (negative level-sensitive latch clocked by core_clk)
    Endpoint: u_regfile.read_address[3]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by axi_clk)
      2350.7 v scan_lockup_3_clk/CLK (DLLx3_ASAP7_75t_SL)
      2423.2 v scan_lockup_3_clk/Q (DLLx3_ASAP7_75t_SL)
      2486.3 v wire5779/Y (BUFx16f_ASAP7_75t_SL)
      2583.7 v wire5778/Y (BUFx16f_ASAP7_75t_SL)
      2682.2 v u_regfile.read_address[3]$_DFFE_PP_/SI (SDFHx4_ASAP7_75t_L)
      -210.2   slack (VIOLATED)

Stitching puts the latch that closes a clock group beside the group's last flop. In t28
the last ``core_clk`` flop of chain 3's top segment, a configuration link register,
stood at x 558 um, and the next flop 544 um away in the register file. The latch opens
at the falling edge, so that whole wire fell in half a cycle, less the 217 ps by which the
``axi_clk`` flop's clock ran ahead of the latch's. t27's placement had put chain 3's
latch at x 172 um, and its worst path of this kind (from chain 4's latch) read -35.9 ps
at global route and was repaired.

The placement alone decides where these links fall, so the top's clock tree stage now
moves every top latch beside the first flop after it, and the buffers of its link lead
into it (``flow/levels/gunzburg_atr_clock.tcl``). The long wire is then timed over a whole
cycle from the group's last flop, and the latch's half cycle covers only the short one.
All ten latches of the top moved, by 187 to 547 um. t28 was stopped at its detailed
route, and t29 ran from its clock tree stage with the move:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree: setup, hold (ps)
     - Global route: setup, hold (ps)
   * - t28, latches at their groups' last flops
     - -243.5, -81.2 (435 endpoints)
     - -210.2 (5 endpoints), -81.8 (444)
   * - t29, latches at their next flops
     - 0.0, -94.0 (790 endpoints)
     - 0.0, -96.2 (570)

Hold at the top is repaired on the extraction in the ECO stage, as before; the failing
hold paths at global route are the register file's crossings, as in t27, and none of them
runs through a latch.

t29's detailed route was clean after five passes (12,470 violations after the first,
41 minutes). Its ECO stage (2 h 7 min) changed 2,085 cells on the first extraction,
routed every net clean again in ten passes, and ran its three last rounds, which left
no net without a wire:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Setup (ps)
     - Hold (ps)
     - Nets routed again
   * - round 1
     - -40.1 (20 endpoints)
     - -17.6 (6)
     - 265
   * - round 2
     - -37.6
     - +5.4
     - 14
   * - round 3
     - -37.5
     - +5.4
     - 14
   * - finish, before the swaps
     - -36.4 (17 endpoints)
     - +5.0
     -

Every failing setup path ran from ``raster0_read_slice[1]`` to a credit register of
raster 0's read station: the port's input buffer between two hold buffers (73 ps), then
its fanout and the credit count's logic. Each round's setup repair, on estimated
parasitics, left the port with at least 4 ps (the port was not listed as short after
it), and each new extraction read it 37 ps short again. The finish now swaps the cells on
failing setup paths to faster threshold voltages on the extraction that it has just read
(``flow/levels/gunzburg_atr_finish.tcl``, the swaps of ``flow/stages/vt_swaps.tcl``),
keeping every cell's hold slack at the level's 10 ps margin; a swap keeps the cell's
layout, so the extraction still holds. Six swaps gave setup 0.0 ps and hold +5.0 ps.

Sign-off s30 on t29 (314ff70, 37 minutes at ``-j 12``) passes every check of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - s27 on t27
     - s30 on t29
   * - setup, SS
     - 0.0 ps
     - 0.0 ps (``u_slice3/scan_out[0]`` to ``scan_entry_0``)
   * - hold, FF
     - +5.2 ps
     - +4.4 ps
   * - routing, parasitics, LVS
     - 2 open nets
     - clean
   * - DRC, judged rules
     - clean on 243 of 1,215 windows
     - clean on 243 of 1,215 windows
   * - port registers, ``core_clk``, SS
     - 31.9 ps from the mean
     - 23.8 ps
   * - IR drop, VDD and VSS
     - 1.18%, 0.77%
     - 1.18%, 0.76%

It ended FAIL on its pending rows of routing, parasitics, LVS and record alone, under
which nothing failed any more; those rows are gone, and its figures are recorded. Its
levels check was open: the crossbar's s29 says OPEN, and the slice's s26 had judged b10's
GDS, which b11 wrote again. The slice's sign-off s31 on b11 (8 minutes at ``-j 8``) gives
SIGNOFF PASS with s26's figures, and the top's levels check run again alone (s32) then
passes the slice and stays open on the crossbar alone. On t29, ``make check-clock-offset`` reads ``aclk`` up to
35.6 ps late (40.4 ps in the shift mode) and 35.4 ps early, against the promised 30 ps,
and its bad-input test fails as it must. ``make check-clock-gunzburg_atr`` puts the
crossing pairs' clocks -1.6 to +70.2 ps apart at SS and -31.5 to +19.0 ps at FF, a
pending row with no limit of the specification's.

The crossbar's shift minimums
-----------------------------

The crossbar's shift constraints gave every input but ``scan_in`` and ``rst_n`` a minimum
budget of 0, and s24 on xw missed hold in the shift mode by 22.9 ps at SS on paths from
``raster_read_*`` and ``raster_retire_*``, whose functional minimums are 45 and 40 ps. As
the slice's do, both of the crossbar's modes now read every port group's minimum from one
file (``constraints/raster_crossbar.ports.sdc``), and its sign-off configuration states
them in the shift mode too. The layout stages read only the functional constraints, so
xw's database is the same under them. Sign-off s28 (``--only sdc,constrained,slack`` on
xw at this pass's constraints, 34 minutes) passes ``sdc`` and ``constrained``, and in
``slack`` every corner and mode:

.. list-table::
   :header-rows: 1

   * - Shift mode hold
     - SS
     - TT
     - FF
   * - s24, minimum 0 at the functional inputs
     - -22.9 ps (25 endpoints)
     - -19.2 ps (89)
     - -21.6 ps (130)
   * - s28, the functional minimums
     - +22.1 ps
     - +15.9 ps
     - +10.0 ps

Its one failing item was the pending row of the crossbar's slack, under which nothing
failed any more, so the row is gone. The whole sign-off s29 on xw at 063ccd4 (26 minutes
at ``-j 4``, figures recorded) ends SIGNOFF OPEN with 25 checks passing, and only clocks
and electrical stay open, as below.

The crossbar's next layout, judged at global route
--------------------------------------------------

xw's two other open items need the crossbar laid out again. Its 107 slew pins at SS sit
on 21 nets, 18 of them nets of placement buffers whose pins spread over 104 to 152 um and
whose detailed routes came out longer than the global route that the stage repaired on.
Its port register skew of 51.2 ps comes from the chains' last latches, which stitching
clocks with their chains' last flops: six of the eight sat behind clock gates, up to
465.6 ps at SS on xw's extraction against a mean of 417.5 ps, while the ungated leaves
nearest them clocked their flops at 407 to 419 ps.

The crossbar's global route stage now runs the slice's slew rounds (now
``flow/stages/slew_rounds.tcl``, shared), which count loads on long nets from 20% under
the limit, and its clock tree stage hangs each chain's last latch on the output of the
nearest ungated leaf (``flow/stages/scan_out_clock.tcl``, shared with the slice, which
hangs its latches on the leaf's input). The slice's hooks only moved into those files:
b11, its stages run again from the clock tree on them, gave b10's netlist, DEF,
parasitics and views unchanged. xv's metal edit names points of xv's route alone, so it
left the crossbar's ECO stage for ``flow/edits/raster_crossbar_xv.tcl``, which no stage
sources; it ran in the ECO stage at 9bf980c.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route stage
     - Setup, hold at its end (ps)
     - Loads over the slew limit at its end
     - Fresh global route: usage, overflow, wire
   * - xu (f95cfcf), the global route of xv and xw
     - no slew rounds
     - -3.3 (2 endpoints), +9.9
     - 23, up to 381.8 ps
     - 50.63%, 0, 962,773 um
   * - xx
     - slew rounds (353, 96, 1 loads), then setup and hold (336 hold buffers)
     - -5.5 (5), +10.0
     - 13, up to 509.6 ps
     - 51.75%, 0, 985,936 um
   * - xy
     - setup and hold (342 hold buffers), then slew rounds (385, 75, 0 loads)
     - -5.5 (5), +10.0
     - 0
     - 51.79%, 0, 984,530 um

In xx the setup and hold repairs after the rounds, with their incremental route, took
nets that no round had listed over the limit (``net7015``, ten loads over 82 um behind a
``BUFx2``, to 509.6 ps), so the rounds now come last. The last column is a global route from scratch of the stage's
database, with the stage's layer settings, to read the congestion that an incremental
route does not report: the rounds' buffers cost 1.2 points of track usage and 2.3% of
wire against xu, with no overflow (M2 68.6% and M4 72.4% in xy). The clock tree stage
put all eight latches on ``clknet_leaf_184_clk_regs``, and its timing matched xu's
(setup +0.5 ps, hold +10.0 ps).

xy's detailed route takes about five hours at ten threads and 32 GB, which this pass's
top run (about 18 GB) left no room for, so it has not run.

Flat timing and the top's own checks
------------------------------------

Flat timing f5 (``make flat-timing`` at e78b758, 21 minutes) ran on b11, xw and t29 with
their sign-off netlists and parasitics (s31, s29, s30):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Port groups outside their budgets
   * - func SS
     - -107 ps at ``u_slice3/u_read_server.response_data[5]`` (scan input); f4: -103 ps
     - +10 ps; f4: -96 ps
     - 26 of 61; f4: 31
   * - func FF
     - +70 ps
     - +1 ps
     - 21 of 61
   * - shift SS
     - +4.40 ns
     - +10 ps
     - 15 of 51
   * - shift FF
     - +4.61 ns
     - +1 ps
     - 20 of 51

The worst groups at SS are slice 3's ``scan_out`` (166 ps short at hold), slice 3's
``status_*`` and ``event_*`` (132 ps over at setup), slice 0's ``export_*`` (102 ps over at
setup) and the crossbar's credit outputs (61 ps over at setup). Hold inside the levels now
meets flat.

The top's floorplan and scan check (``make check-floorplan-gunzburg_atr``) failed on t27's
and t29's placed databases with every one of the 2,435 scan flops "not enabled from
scan_enable": its walk up the enable tree stopped after eight buffers, and the top's
tree, with its port buffer and the repair's wire buffers, is eight deep. The walk now
stops at 64, the bad slice of its test also takes one flop's enable off the tree (the
check finds 1), and the check passes on t29. The pin orders under ``doc/`` had last been
written from t10; they are written again from t29, whose slice link pins run from y 15.0
to 130.6 um.

Not checked in this pass
------------------------

xy's detailed route, ECO stage and sign-off, and so the crossbar's slews and port skew
after a route.
