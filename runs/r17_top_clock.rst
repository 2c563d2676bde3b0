Top clock built from the floorplan
==================================

The top's clock structure is now placed by its own script from the floorplan, and it is
balanced once, on the extracted parasitics of a route of the clock nets alone, made before
any signal net is routed. Runs t11 to t13 are the top on the slice's e3 and the crossbar's
d5 views, at four threads, from commit c47f059, and t14 to t17 the clock tree and global
route stages of the next change.

Cause
-----

Until run t10 the tree builder grew the top's whole register tree below the trunk's end,
and its branches reached the bands and channels by ways of different length. Four rounds of
padding then brought every register to the latest one, and chains of delay buffers brought
each partition pin and the ``axi_clk`` root to the same insertion delay: 680 delay buffers
in t9, and a mean of 1,390 ps at SS there. The padding was measured on global routes, whose
estimate of the long branches was far from the extraction, so the balance did not hold on
the routed top. On t10, extracted, the registers' mean was 1,258 ps at SS, 305 of 879 port
registers lay outside the window, ``axi_clk`` ran 55 to 245 ps after ``core_clk`` at the
crossing pairs, and hold repair stopped at its limit of 4,169 buffers.

Structure
---------

``flow/levels/gunzburg_atr_clock.tcl`` finds the partitions, the two bands and the columns
free of partitions (the west region and the four channels) by query, and places:

* the ``core_clk`` trunk, six ``BUFx12`` from the pin on the west edge along the south
  band to the die centre, unloaded;
* two branches of four nodes each, 95.9 um apart and mirrored about the centre along the
  south band, the west one ending in the middle of the west region;
* a riser of three nodes up each column to the north band, hung on the branch node nearest
  in x;
* ``axi_clk`` from its pin on the west edge along the north band, four nodes as far as its
  last register;
* a tap buffer for each partition clock pin, each clock gate and each cluster of top
  registers. A register joins the nearest node (a branch node in the south band, a riser
  node in a column or the north band), and each node's registers are cut into clusters at
  most 64 um long: 21 ``core_clk`` clusters, 32 clock gates and 6 ``axi_clk`` clusters.

The distribution's nets carry a double-spacing rule and are routed on M6 and M7 (the
level's ``clock_routing_layers``, which the global route and ECO stages now read; the
partitions set none and keep their layers, but their stamps from the global route stage
on will rerun). The global router applies that range to the
nets that drive no register, so the local trees stay on the signal layers. The builder
gets only the taps' nets and the clock gates' outputs (``-clk_nets``), so it grows the
local trees and never buffers the distribution again. The partition with the largest
insertion delay in its view, the crossbar, taps the trunk's end directly.

Every delay goes into a slot, a buffer whose output net is short: the root beside the
trunk's end, a slot beside each node's feed buffer, and each tap. Delay buffers in a slot
never change a long net. From the root down, each slot takes the delay that all taps below
it still need to reach the latest tap's mean, a partition counted through the mean of its
view's earliest and latest register, at both corners with a mix of RVT ``BUFx2`` and SLVT
``BUFx12``.

Balance on a clock-first route
------------------------------

After the builder, the stage writes a copy of the database, takes every net but the clock
nets out of it, routes the clock nets globally and in detail (two passes), extracts them
and reads that SPEF at both corners. The delay buffers' own effect is taken from the
placement estimate, where only short nets change, and added to the extracted arrivals. A
second round adds what the first one missed. From the clock tree stage of t11::

    clock balance: 63 taps, target 682.3 ps slow, 428.0 ps fast
    clock balance round 0: 0 delay buffers, sinks' mean 548.1 ps slow, 332.6 ps fast, tap means 215.3 to 682.3 slow, 128.2 to 428.0 fast
    clock balance round 1: 230 delay buffers, sinks' mean 669.6 ps slow, 412.2 ps fast, tap means 632.4 to 713.1 slow, 387.1 to 435.9 fast
    clock balance round 2: 40 delay buffers, sinks' mean 680.2 ps slow, 419.6 ps fast, tap means 660.8 to 713.1 slow, 408.8 to 435.9 fast
    clock balance: 270 delay buffers in all

The slices at both ends arrive, through their views, as late as the crossbar, so the root
took no delay; the feeds took 6 to 10 buffers each and the ``axi_clk`` root 15. The route
of the clock nets alone took 17 minutes and 8.3 GB for its two passes and left 331
violations among them. A first stage run with six passes was stopped during its second
pass, and the next one stopped at reading its SPEF::

    [ERROR STA-1670] build/flow/gunzburg_atr/8_cts_clocks.spef line 20486, syntax error

Taking the other nets out had also taken out the ports of nets whose type was not
``CLOCK``, among them ``clk`` and ``aclk``, which left an empty ``*PORTS`` section. The
ports' nets are now marked as clock nets.

Results
-------

The global route of t12 had no overflow. The detailed route of t13 reached no violation
after seven passes (57 minutes, 12.2 GB at its peak). The routed database went to
sign-off's clocks check (``signoff run signoff/gunzburg_atr.toml --only clocks --out
build/signoff/clocks_1``, with ``final.odb`` a copy of t13's ``10_detail_route.odb``)::

    OPEN  clocks       13 of 16 items passed, 147 s
        fail port_skew/func/SS/core_clk: 0.046137 ns (at most 0.04545), g_raster[3].u_response_station.out_data[117]$_DFF_P_/CLK at 0.775, mean 0.7288; 7 of 874 port registers over
        fail slew/func/TT: 195.8 ps (at most 60), g_raster[2].u_response_station.out_data[75]$_DFF_P_/CLK; 69 of 2459 pins over
        fail slew/shift/TT: 195.8 ps (at most 60), g_raster[2].u_response_station.out_data[75]$_DFF_P_/CLK; 69 of 2459 pins over

The port window passes at TT and FF. Crossing slack and hold repair were read in an
OpenROAD session on t13 with the flow's settings, its parasitics extracted with
``rcx_patterns.rules`` and read at both corners; hold repair ran there with the level's
10 ps margin and nothing was routed again::

    [INFO RSZ-0046] Found 635 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 396 hold buffers.

The tool's line undercounts: the database held 1,229 new instances after the repair, all
``BUFx2_ASAP7_75t_R`` named ``hold*``, so 1,229 is the figure below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (t10 routed, sign-off s7)
     - After (t13 routed)
   * - ``core_clk`` registers' mean, SS / TT / FF (ps)
     - 1,258 / not read / 800 (extracted, own session)
     - 729 / 552 / 451 (sign-off)
   * - ``axi_clk`` registers' mean, SS / TT / FF (ps)
     - 1,374 / not read / 884 (extracted, own session)
     - 699 / 528 / 431 (sign-off)
   * - Delay buffers in the clock trees
     - 680 (t9)
     - 270
   * - Port registers off the mean, worst, SS / TT / FF (ps)
     - 95.9 / 66.7 / 51.0, 299, 159 and 67 of 874 over 45.45
     - 46.1 / under 45.45 / under 45.45, 7 of 874 over at SS
   * - Port registers off the mean with the partition pins, own check, SS / FF (ps)
     - 130.3 / 97.4, 305 and 13 of 879 over
     - 58.7 / 54.2, 26 and 25 of 879 over
   * - ``axi_clk`` minus ``core_clk`` at the 2,023 crossing pairs, own check, SS / FF (ps)
     - +55.0 to +244.7 / +33.2 to +125.3
     - -84.8 to -7.0 / -58.6 to +0.6
   * - ``core_clk`` to ``axi_clk`` setup at SS, hold at FF (ps, paths failing)
     - -99.6 (5), -20.1 (3), after 4,169 hold buffers
     - -24.5 (2), +47.8, before hold repair
   * - ``axi_clk`` to ``core_clk`` setup at SS, hold at SS / FF (ps, paths failing)
     - +17.9, +13.8 / +12.6, after 4,169 hold buffers
     - +267.0, -16.5 (14) / -30.3 (58), before hold repair
   * - Hold repair on extraction
     - 4,169 buffers, stopped at its limit (1,676 endpoints)
     - 1,229 buffers (635 endpoints), worst left -45.7 ps at ``scan_entry_6/D``
   * - Clock pin slew at TT, worst (pins over 60 ps)
     - 221.7 ps (53 of 2,459)
     - 195.8 ps (69 of 2,459)

What is left
------------

The port window misses at SS by 0.7 ps, on seven registers of raster 3's response
station, and the clock pin slew at TT misses on 69 pins: 60 of raster 3's response
station, 7 of raster 2's, ``u_slice0/clk`` (113.4 ps) and two scan entry latches. Both
stations' gated registers spread along a channel beside the crossbar and the south band,
and the builder's trees for them have leaves far from their registers: the leaf buffer of
raster 3's station stands at x 608 um, 80 um east of its 18 registers at x 524 to 534, and
one leaf of raster 2's station drives 8 registers spread over 75 by 48 um. The slice 0
tap took one delay buffer, and a ``BUFx2`` then drives the partition's clock pin. A tap
needs a strong last buffer ahead of a partition pin, and the stations' gated registers need
trees of their own size; both went into the flow afterwards (t14 to t17, below), which
has not been routed yet.

The same shows on the placement estimate of the clock tree stage: in a session that
repeats the stage up to the legalization, 18 of the builder's buffers stood more than
40 um from a sink, 17 of them in the two stations' gated trees, and 58 clock pins read over
80 ps of slew at SS. A try that set every clock cell on its row and site where it stood and
held it there while the legalizer moved the logic stopped the legalizer's checks
(``DPL-0033``): the cells met the edge tap cells, the flow's cell padding and, through a
sorting fault in the try, each other. It was not taken further.

The cause is the builder's trees for the two stations' gates, not the logic round them:
with the logic lifted out while the clock cells alone were legalized, the same 18 buffers
stood more than 40 um from a sink, since each station's 133 gated registers spread along
the channel and the south band and the builder's H-tree over that L shape made leaves that
span both. In a session of its own (not committed, no balance or route), the gated
registers were cut into clusters below their gate like the others, each with a tap, the
builder got those taps' nets in place of the gates' outputs, and clusters were cut at
40 um on both sides. On the placement estimate at SS::

    as committed:                  worst 144.3 ps (raster 3's response station), 58 clock pins over 80 ps, 18 buffers over 40 um from a sink
    gated clusters, 64 um one way: worst 137.1 ps (raster 2's response station), 8 over 80 ps, 6 buffers
    gated clusters, 40 um both ways: worst 79.4 ps (u_slice0/clk behind its BUFx4 tap), 0 over 80 ps, 0 buffers

Gated clusters (t14 to t17)
---------------------------

The script now does the same in the flow (0d95be5): a gate's registers are cut into
clusters below it, each with a tap, the builder gets only taps' nets, every group is cut at
40 um on both sides, and a ``BUFx12`` beside each partition's tap drives its pin. In t14
the gates (``ICGx1``) drove their clusters' taps themselves, and on t15's global routes the
taps of raster 2's response station read 109 ps late; the balance's target had risen to
733 ps at SS. A ``BUFx12`` beside each gate now drives those taps (t16, t17)::

    clock balance: 76 taps, target 686.8 ps slow, 433.3 ps fast
    clock balance round 1: 269 delay buffers, sinks' mean 701.1 ps slow, 428.2 ps fast, tap means 682.4 to 758.6 slow, 413.6 to 443.0 fast
    clock balance round 2: 0 delay buffers, sinks' mean 701.1 ps slow, 428.2 ps fast, tap means 682.4 to 758.6 slow, 413.6 to 443.0 fast

The first round overshoots at SS on some taps by up to 72 ps, more than half a delay
buffer, and the second round cannot take delay out. Which taps those are was not read;
the overshoot is four times larger at SS than at FF, as chains of ``BUFx2`` driving longer
wires would be.

The same measures on the global routes of t12 and t17, clock pin slew in a session of its
own and the project's clock check (both on the global routes' estimate, which read the
routed t13 about 80 ps late at SS):

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - t12 (c47f059)
     - t15
     - t17 (0d95be5)
   * - Clock pin slew, worst over corners (pins over 60 ps)
     - 245.8 ps (96)
     - 38.5 ps (0)
     - 39.2 ps (0)
   * - ``core_clk`` port registers outside 45.45 ps, SS / FF
     - 29 / 27, worst 80.3 / 75.7 ps
     - 154 / 94, worst 116.8 / 58.9 ps
     - 1 / 2, worst 52.1 / 53.2 ps
   * - ``axi_clk`` minus ``core_clk`` at the crossing pairs, mean, SS / FF (ps)
     - -103.6 / -68.0
     - -37.3 / -81.3
     - -67.5 / -77.6
   * - Setup, hold at global route (ps, endpoints)
     - -86.9 (5), -128.0 (830)
     - -12.0 (2), -216.3 (1,250)
     - -33.9 (5), -120.4 (1,143)

t17 has no routed result yet: its detailed route, sign-off's clocks check and hold repair on
extraction are the next runs.

On the routed top ``core_clk`` came out about 49 ps later at SS than the balance predicted
(729 against 680 ps), ``axi_clk`` about 17 ps later, so ``axi_clk`` runs 30 ps ahead of
``core_clk`` at SS and 20 ps at FF. The clock-first route carries no coupling to signal
wires, and its routes need not be the final ones; which of the two moved ``core_clk`` was
not measured. The crossing pairs, whose skew the specification does not bound, are judged
by their paths: setup fails on two ``core_clk`` to ``axi_clk`` paths (at global route the
worst of that group were the scan hand-offs from ``scan_lockup_5_clk`` to
``scan_lockup_7_clk`` into register file SI pins), and ``axi_clk`` to ``core_clk`` hold
fails on 58 paths at FF before repair. After the repair the worst hold path was a scan
entry latch's input, and the crossing paths were not read again by group.

Hold repair took 1,229 buffers, under a third of t10's 4,169, which stopped at its limit,
but not the few hundred aimed at; which endpoints took them was not read.

Not checked: the ECO stage (10_eco), which repairs hold on extraction and routes again,
and the finish stage were not run on t13 or t17, so the hold figure is a repair in a session of
its own without the new routes, and no whole sign-off run, flat timing or GDS exists for
t13. Slack, electrical and the other checks of sign-off were not run on it, and the
clocks run read a ``final.odb`` that was t13's routed database copied in place, not a
finish stage's.
