Repairs that keep every wire, the crossbar's short by a metal edit, and the slice signed off
============================================================================================

This pass found the build folder of the last one in place: xv's routed crossbar, b5's
routed slice (its ECO stage had been stopped by the end of the session) and t26's trial.

Why xv's swaps left nets open
-----------------------------

Sign-off s20 found 239 nets of xv open at the pins of the cells that the ECO stage had
swapped to other threshold voltages. The stage's databases show why: in the routed
database ``scan_in[3]``, the net of ``input9221/A``, has its wire; in the ECO stage's
database it has none, and neither have ``slice_response_data[20]``, ``_10959_`` nor
``_00759_``. The layouts of the flavours are the same (the LEF macros of
``BUFx4_ASAP7_75t_L`` and ``_SL`` differ only in their threshold voltage layers, and the
kit's GDS cells of ``BUFx4``, ``INVx1`` and ``NOR2x1`` only in layers 97 and 98), and a swap
through the database (``swapMaster``) keeps both wires of ``input9221``. The wires went
with the resizer's swaps (``replace_cell`` and ``repair_timing -sequence vt_swap``), which
need an incremental global route: with the route's end, as in xv, every net of a swapped
cell lost its wire, and a first try that left out the route's end still changed the
wires of 45 nets, which the stage's new check caught (below).

Since 38ed220 the repairs that keep every wire (``flow/stages/vt_swaps.tcl``) swap
through the database alone, and the timer follows each swap. Setup steps each cell on a
failing path to a faster flavour while the path gains and the cell's hold slack stays
at the level's margin (or where it was); hold steps the cells of a failing path to
slower flavours where the setup slack at their pins allows it; since 9bf980c the driver
of each load over the slew limit steps to faster flavours while its hold slack holds.
Cells that drive a clock net keep their flavour. The ECO stage now records every routed
net's wire (its counts of shapes and of data entries) before these repairs and stops if
any is lost or changed after them. It stopped the try above::

    Error: eco.tcl, 164 ECO: 45 nets lost or changed their wires (_00733_ _10959_ clknet_leaf_180_clk_regs _20258_ scan_enable_tree_0_353_out), but this level keeps its wires

The crossbar's short by a metal edit
------------------------------------

xv's route ended with one short on M2 where ``net8616`` comes down to pin ``A1`` of
``_69507_`` (an ``OA22x2`` at x 29.43, y 36.72 um): its M4 run ends at x 29.673 um, drops
on M3 to y 36.909 um and lands through a short M2 piece and a via on the pin, while the
gated clock ``clknet_0_u_response_router.g_port[0].u_buffer.g_entry[10].u_data.gated_clk``
runs on that M2 track from x 25.821 to 31.725 um. The pin spans y 36.826 to 36.920 um on
M1, so the landing can move down.

``flow/stages/wire_edit.tcl`` decodes a net's wire into its paths, points, vias, patches
and pins and encodes it again with points moved. Decoded and encoded without a move, all
16,892 routed nets of b5's slice came back with their raw wire data unchanged. The
router's own rule check (``drt::check_drc`` on a box, 5 s on the crossbar) found the
short on xv's route and judged four other landings:

.. list-table::
   :header-rows: 1

   * - Landing (M3 drop x, landing y, um)
     - Rule check in the box around it
   * - 29.673, 36.909 (as routed)
     - short with the gated clock
   * - 29.673, 36.873
     - corner spacing to ``net8557``
   * - 29.673, 36.837
     - metal spacing and six end-of-line keep-outs (``net8557``, ``_12330_``)
   * - 29.745, 36.873
     - corner spacing to ``_12330_``, short on M3 with ``net8557``
   * - 29.709, 36.873
     - clean

The crossbar's ECO hook moves the landing to the last (``eco_metal_edits``), and the stage
runs the rule check on the box it returns and stops unless the report is empty. The edit
names xv's points, so on another route it stops the stage.

The crossbar's ECO stage on xv again (xw)
-----------------------------------------

xw is xv's route with the ECO stage of 9bf980c, run at eight threads (the stage itself
is single-threaded; 5 to 6 minutes with its extraction). On the extraction of the route
it read setup -44.3 ps on 34 endpoints and hold +7.4 ps, as before::

    ECO: 32 cells take a faster threshold voltage for setup, worst setup 2.2 ps
    ECO: 39 cells take a slower threshold voltage for hold, worst hold 10.0 ps
    ECO: 57 drivers take a faster threshold voltage for slew, 109 loads over the limit
    ECO: 0 cells take a faster threshold voltage for setup, worst setup 2.2 ps
    ECO: metal edit box 28500 35500 31000 38000 is clean

Every wire was kept, and the finish, the views (one corner a session) and the GDS
followed. Sign-off s23 on xw (``-j 8``, 29 minutes, beside the slice's runs):

.. list-table::
   :header-rows: 1

   * - Check
     - s20 on xv
     - s23 on xw
   * - LVS
     - 1 short, 239 opens
     - clean (fails only because its pending row had nothing left to hold)
   * - Routing
     - 1 short, 239 opens
     - clean (the same)
   * - Parasitics
     - 239 nets without full parasitics
     - pass
   * - Setup, worst at SS
     - +2.0 ps
     - +2.7 ps
   * - Hold, functional mode
     - -5.8 ps at FF (1 endpoint)
     - met: +22.1 ps SS, +15.9 ps TT, +10.0 ps FF
   * - Hold, shift mode
     - -23.7 ps at SS (31 endpoints)
     - -22.9 ps at SS (25), -19.2 at TT (89), -21.6 at FF (130)
   * - Slew (limit 320 ps)
     - 213 pins at SS, worst 405 ps
     - 107 pins at SS, worst 396.9 ps (``place7455/A``)
   * - Port register skew at SS (limit 45.45 ps)
     - 48.7 ps
     - 51.2 ps (``scan_lockup_7_clk``, 2 of 1,515)
   * - DRC (judged rules)
     - clean
     - clean

::

    SIGNOFF FAIL raster_crossbar (not signed off): 22 passed; failed: routing, lvs, record; open: slack, clocks, electrical

The shift-mode hold misses that the reports show run from functional inputs into their
first registers: the five worst at SS from ``raster_read_slot`` and ``raster_read_tag``
pins, the worst at FF from ``raster_retire_slot1[12]`` (the other endpoints were not read
one by one). The crossbar's shift
constraints give those inputs a minimum budget of 0 where its functional ones give 45 and
40 ps; the slice's shift constraints carry every port group's functional minimum
(3ea7d64), on the ground that the top's shortest paths to a partition pin are the same
wires in both modes. The same change here would alter a file that every crossbar stage's
content stamp reads, so it waits for the crossbar's next layout, and the misses stay
listed. The slews left need buffers, and the latch's clock a new route; both need a route
of the crossbar. The pending rows of LVS and routing are gone, the others carry s23's
figures, and the record now holds xw's figures (power 29.6 mW, setup +2.7 ps, wire
787,404 um), which sign-off s24 wrote with ``--record``. s24 (29 minutes), run after the pending rows were brought up to date, ended::

    SIGNOFF OPEN raster_crossbar (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record


The slice: routes after its repairs, and swaps alone (b6 to b8)
---------------------------------------------------------------

b5's ECO stage, routing every net again after its repairs, had stood at 6 to 7
violations from its 30th pass to its 53rd when the session ended. b6 routed only the 458
nets that the repairs touched (the stage's ``eco_keep_untouched_wires``) and kept every
other wire::

    b6 ECO route: 3,299  534  438  335  312  304  276  276  266  255   (stopped)
    b5 ECO route: 7,835  1,787  1,273  224  184  117  115  109  75  68  ...  7

It went down more slowly than b5's from the fourth pass and was stopped after ten. No
route after the slice's repairs has ended in this pass or the last, while its own
detailed route from the global route ends clean in seven passes (7,192, 1,492, 972, 82,
11, 11, 0). The slice therefore takes the swaps alone too (b7, b8), and keeps b5's
clean route whole.

b7 ran the crossbar's swaps on b5's route as they stood at 38ed220: one cell to a faster
flavour for setup (+5.6 ps) and 142 to slower ones for hold, which left hold at -7.1 ps
on 8 endpoints, with every wire kept. Sign-off s21 on b7 (14 minutes, ``-j 4``) failed
with 26 checks passing, DRC, LVS and routing among them:

- hold -7.0 ps at SS on 7 endpoints, all behind ``scan_in`` pins (the ECO stage's
  scan entry choices do not run without a route), and -0.5 ps at FF on one;
- clock pin slew 147.4 ps at TT (at most 60) on two flops of the leaf that the clock tree
  stage gives the SRAMs of banks 0 and 1, whose own clock buffers the ECO stage added only
  in its repairs with a route;
- 46 pins over the slew limit at SS, worst 615.4 ps at ``_13995_/A``, whose driver is a
  hold buffer (``hold2758``, ``BUFx2`` of flavour R) on a long route.

b8 (9bf980c) adds to the swaps the slice's ``scan_in`` flavour choices, which took the
worst scan entry slack from -7.1 to +2.8 ps, takes the SRAM pin edge blockages off, and
steps the drivers of loads over the slew limit to faster flavours (34 drivers; 17 loads
left over the limit in the stage). Sign-off s22 on b8 (15 minutes) failed with 26
checks passing:

- hold -0.5 ps at FF on one endpoint, ``u_export_writer.data_q[16]`` to
  ``stage_data[16]`` through one inverter, with 41 ps of clock skew between two gated
  branches; the launching register and the inverter are already of flavour R;
- clock pin slew 147.4 ps at TT on the same two flops;
- 17 pins over the slew limit at SS, worst 551.8 ps, still at ``_13995_/A``.

Its ``scan_out`` pins meet their promise in both modes: the slack check passes at every
one, with setup +398.6 ps at SS in the shift mode (against 4.5 ns outside), and none is
among the hold paths near the limit. The record check passes, since b8's figures lie
within 2% of a3's.

b8 keeps b5's route, so what its swaps cannot mend needs the stages before the route.
b9 (at 9bf980c with the slice's clock tree and global route hooks changed) builds the
slice again from its clock tree:

- The SRAMs' clock buffers of their own, which the ECO stage used to add in its repairs
  with a route, now come with the clock tree (``ring_slice_clock.tcl``), so the leaf that
  banks 0 and 1 shared keeps only its flops.
- The global route stage's slew rounds repeat until none is left, at most three times:
  b5's stage had found its loads once, before its hold repair's buffers (``hold2758``
  among them) took other loads to 679 ps. b9's rounds found 12, 2 and 0 loads.

Its global route read setup +0.6 ps and hold -13.5 ps on 120 endpoints (b5: +1.8 and
-30.5 on 168), and its detailed route ended clean after ten passes (6,875, 1,236, 1,044,
121, 70, 14, 14, 1, 1, 0; 3,461 s at four threads beside the top's route). The ECO
stage then swapped 2 cells for setup, 117 for hold and 34 slew drivers, with 12 loads
left over the limit in the stage, and the finish read setup +3.3 ps and hold +0.8 ps.
Sign-off s25 on b9 (14 minutes) failed with 27 checks passing, slack and clocks among
them:

- 12 pins over the slew limit at SS only (TT and FF pass), from 321.6 to 357.4 ps at
  ``_13100_/A``: loads of the read server's pair data nets, whose pins lie 98 to 118 um
  apart and whose ``AO22x1`` drivers the stage had already made SLVT; the global route
  had seen them under the limit;
- the record, since its cell area (2,374.7 um2) lies more than 2% from a3's.

b10 counts, in the same rounds, the loads on nets whose pins lie 80 um or more apart from
20% under the limit (``long_net_pins``, which the ECO stage's route already used for the
slews that a route adds on long nets). Its rounds buffered 112, 5 and then no loads (114
buffers in all), its global route read the same worst setup and hold as b9's (+0.6 and
-13.5 ps), and its detailed route ended clean after seven passes (6,722, 1,255, 1,078,
68, 8, 8, 0; 2,628 s). The ECO stage found no load over the slew limit, swapped 2 cells
for setup and 117 for hold, and chose the ``scan_in`` flavours (worst entry slack from
-1.7 to +8.3 ps); the finish read setup +3.8 ps and hold +1.0 ps.

Sign-off s26 on b10 (``-j 4``, 16 minutes, run with ``--record``)::

    SIGNOFF PASS ring_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.7 ps at SS and +397.9 ps at ``scan_out`` in the shift mode (4.5 ns kept
outside), hold +5.7 ps at SS and +1.0 ps at FF in both modes, no pin is over the slew
limit, the 372 port registers sit within 40.3 ps of their mean at SS (at most 45.45), the
clock pins' slew is at most 47.3 ps at TT, and IR drop 0.154% on VDD and 0.160% on VSS.
DRC ran on 36 of the die's 168 windows with no judged marker. The slice is signed off
against its ``scan_out`` promise, so the crossbar keeps its ``scan_in`` minimum of 250 ps
(the fall-back to a 10 ps minimum is not needed). Its figures are recorded in
``runs/signoff.csv`` (cell area 2,385.2 um2, wire 161,053 um, power 31.0 mW).

b10 came after the top of this pass had started on b8's views (below), so the top's
timing at the slice pins rests on b8, whose routes and boundary cells differ from b10's.





The top on the final views (t27)
--------------------------------

t27 lays out the top of this RTL on the views of xw and b8 (written one corner a session
from their finished databases) at ten threads, from its synthesis, beside b9, b10 and
the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, SS)
     - Hold (ps)
     - Notes
   * - Placement
     - +8.4 (ideal clocks)
     - +20.7 (ideal clocks)
     - 14,984 cells, core 804.0 x 138.8 um
   * - Clock tree
     - -105.6 (2 endpoints)
     - -97.2 (414 endpoints)
     - 24 min; the two are scan lockup latches of ``core_clk`` (falling edge) into the scan
       inputs of ``axi_clk`` registers, half a cycle, with the 30 ps offset's uncertainty
   * - Global route
     - -35.9 (3 endpoints)
     - -95.3 (405 endpoints)
     - hold is repaired on the extraction (``hold_after_route``)
   * - Detailed route
     -
     -
     - clean after 8 passes (12,810, 2,783, 2,484, 231, 11, 9, 9, 0), 4,011 s
   * - ECO stage, on the extraction
     - -25.6 (15 endpoints)
     - -112.4 (436 endpoints)
     - 1,742 cells new, resized or moved; route of every net clean after 9 passes
       (13,230, 3,096, 2,753, 294, 92, 35, 6, 6, 0)
   * - ECO stage, last rounds
     - -19.1, -15.3, -15.6
     - -7.5, -5.7, +5.2
     - 54, 6 and 0 nets routed again; 10, 1 and 0 inputs short of their FF reference
   * - Finish (final extraction, both corners)
     - +1.0
     - +5.2
     - ECO stage 10,722 s at ten threads beside other runs

``make check-clock-offset`` on t27's finished database, with its extraction::

    slow  core_clk-axi_clk        1.0      23.2  u_regfile.s_axi_rdata[17]$_SDFFCE_PN0P_/D
    slow  axi_clk-core_clk       77.4      69.0  g_link[1].config_link[11]$_DFF_P_/D
    fast  core_clk-axi_clk      121.9      16.8  u_regfile.s_axi_rdata[17]$_SDFFCE_PN0P_/D
    fast  axi_clk-core_clk      429.0       6.7  u_regfile.g_slice[3].u_monitor.g_counter[4].u_counter.count[1]$_SDFF_PN0_/D
    func: aclk may trail clk by 46.8 ps and lead it by 31.0 ps
    pass clock offset func: 30 ps each way
    shift: aclk may trail clk by 46.8 ps and lead it by 36.7 ps
    pass clock offset shift: 30 ps each way

Slacks already carry the 30 ps as uncertainty. Trailing is bound by hold into the AXI
read data registers at FF, leading by setup from ``core_clk`` into ``axi_clk`` at SS in
the functional mode and by hold from ``axi_clk`` into ``core_clk`` at FF in the shift
mode. Its bad-input test (``make check-clock-offset-test``, placement parasitics) clocks
the AXI read data register of bit 0 through eight buffers; hold from ``core_clk`` into
``axi_clk`` at SS fell from 219.2 to 191.7 ps, and the check failed on it::

    FAIL clock offset func: the crossings do not take the promised 30 ps
    clock_offset caught the late AXI read data register

Integration, Clocks and resets now gives these figures beside the 30 ps that the block
promises.

Sign-off s27 on t27 (``-j 12``, with the partition files of xw and b8 and their sign-off
reports s24 and s22 in the build folder):

::

    SIGNOFF FAIL gunzburg_atr (not signed off): 23 passed; failed: routing, drc, parasitics, slack; open: lvs, levels, record

Setup is met at every corner (0.0 ps at SS in the functional mode, +96.2 ps at FF) and
hold is +8.7 ps at SS and +5.2 ps at FF, so the pending row of the top's setup had
nothing left to hold (that is the slack check's failure), and it is gone. DRC ran on 243
of the die's 1,215 windows with no judged marker, so its pending row (s18's M7 pad
spacing on t24) is gone too. LVS finds no short: s18's VDD-to-VSS short came from x2's
GDS. The 881 ``core_clk`` port registers sit within 31.9 ps of their mean and the 78
``axi_clk`` ones within 26.5 ps, clock pin slew is at most 25.5 ps at TT, and IR drop
1.18% on VDD and 0.77% on VSS. Routing, parasitics and LVS fail on two open nets, the
levels check reads the slice's s22 on b8 (FAIL) and the crossbar's s24 (OPEN), and the
record check finds the figures moved from t10's.

The two open nets, ``net5729`` and ``net5730``, run into and out of ``wire5750``, a
``BUFx12f`` that the last rounds kept in place; neither has any wire in the finished
database. The incremental global route takes the wires of the nets that a repair marks
even where the repair is undone and the cell keeps its place, as the crossbar's swaps
showed, and the rounds routed only the nets whose pins or cells had changed. Since
37520cd the rounds also route every net with two pins or more that has no wire; on t27's
finished database that list is exactly these two nets, and on b10's it is empty. t27
was built before that change.

What is left
------------

- The top of this RTL: a layout on b10's views with the ECO stage of 37520cd, and its
  sign-off with the slice's.
- The crossbar: shift-mode hold at functional inputs (a constraint change that waits for
  its next layout), 107 slew pins at SS and two port registers 51.2 ps from their mean,
  which need a route.

