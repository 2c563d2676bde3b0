The clock offset at the pins, the crossbar's route bound (xv) and the slice's ECO stage (b5)
============================================================================================

This pass found the build folder of the last one in place, so the slice went on from b5's
global route and the crossbar from xu's.

The offset between ``clk`` and ``aclk``
---------------------------------------

The top's constraints timed every path between ``core_clk`` and ``axi_clk`` as if the two
pins were exactly aligned. Since 387e9d3 both modes give those paths 30 ps more uncertainty
each way (57 ps for setup and 38 ps for hold), the figure that Integration, Clocks and
resets now gives the chip team, and the hand-off SDC carries it, since it copies the
constraints.

``make check-clock-offset`` times the top's routed database at SS and FF in both modes
and reads the worst setup and hold slack from each clock to the other. With the 30 ps
already in the uncertainty, the offset that the crossings take is 30 ps plus the least
slack that the offset eats (hold into ``axi_clk`` and setup into ``core_clk`` when ``aclk``
trails), and the check fails when that is under 30 ps. Its bad input
(``make check-clock-offset-test``) clocks the AXI read data register of bit 0 late
through eight buffers, as the clock check's does, and must fail with less hold into
``axi_clk`` than the database as it is. The check ran only on the top's placed database
of a trial (below), where the clocks have no tree yet and every figure is meaningless,
so it has not yet been seen to pass or to fail on a real database, and no figure of it
stands in Integration.

The crossbar's route bound (xv)
-------------------------------

Runs xr and xt routed the crossbar's global route pass for pass alike, and both held a
few violations for hours: 4 from the 17th pass to the 24th, 2 after 31 passes and 1
after 49, when xr's 50th pass had run for 49 minutes on about seven cores. The route
never reached the ECO stage, the finish or the views within a session, so neither the
crossbar's sign-off nor the top could start. Since a7a79a9 the crossbar's route stops
after 20 passes. What it leaves is repaired on the routed database or stays listed, and
the views and GDS follow in the same run.

xv is xu's global route (f95cfcf, the RTL and constraints of this pass) routed again at
a7a79a9 at ten threads, beside the slice's ECO stage at four. Its first eight passes
repeat xu's exactly, and it ends with one violation, where xr and xt had four after 20
passes::

    pass        1       2       3      4      5    6    7    8    9   10  11  12  13  14  15  16  17  18  19  20
    xv     60,441  16,099  14,286  2,789  1,107  582  316  233  152  109  53  39  38  38   6   6   2   2   2   1
    minutes    40      70      54     37     17    9    6    5    4    3   2   3   3   2  21   1   7   2   1   3

    Route: 1 violations after 20 passes, the last 20 in 17457 s

The stage took 4 h 51 min and 32.2 GB. The one violation is a short on M2, 82 by 18 nm,
between a signal net and the gated clock of one response entry's data::

    violation type: Short
        srcs: net:net8616 net:clknet_0_u_response_router.g_port\[0\].u_buffer.g_entry\[10\].u_data.gated_clk
        bbox = (29.6590, 36.9000) - (29.7410, 36.9180) on Layer M2

``net8616`` is a select from buffer ``place8634`` to 28 ``OA22`` and ``OA222`` inputs, and the
short lies at the ``A1`` pin of one of them (``_69507_``, placed at x 29.4, y 36.7 um). It
must be repaired on the routed database before the crossbar's LVS and DRC can pass.

The ECO stage, which keeps every wire and swaps threshold voltages only, then stopped at
once::

    Error: eco.tcl, 111 can't read "::eco_setup_margin": no such variable

The crossbar's hook never set the margin that its swaps read. The trial k1 of these
repairs had run on the slice, whose hook sets it. 15d66b0 sets 5 ps, as the other levels
do, and the stage was started again on xv's route.

On the extraction of xv's route the stage read setup -44.3 ps on 19 endpoints and hold
+7.4 ps. Its swaps (17 cells to faster threshold voltages for setup, then 39 to slower
ones for hold) left setup +2.2 ps and hold +10.0 ps on the extraction read again, with
every wire kept. The finish, the views and the GDS followed (``runs/img/raster_crossbar_route.png``,
M4 and M5 shown).

.. image:: img/raster_crossbar_route.png
   :alt: The crossbar xv after its ECO stage, M4 and M5 over the whole block

Sign-off s20 ran on xv at ``-j 8`` from 10:13. Among its first results::

    OPEN  lvs          5 of 7 items passed, 251 s
            fail shorts: 1 shorts: clknet_0_u_response_router.g_port[0].u_buffer.g_entry[10].u_data.gated_clk to net8616
            fail opens: 239 of 67496 nets open: scan_in[3] (input9221/A on M1 at 2.683 117.378 um does not reach port scan_in[3]), ...
    FAIL  parasitics   0 of 3 items passed, 338 s
            fail SS: 239 of 67490 loaded nets have no or partial parasitics (unrouted or open?)
    OPEN  slack        26 of 30 items passed, 339 s
            fail hold/func/FF: -0.005769 ns ... 1 of 38720 endpoints miss
            fail hold/shift/SS: -0.023702 ns ... 31 of 38720 endpoints miss

The short is the router's. The 239 open nets are new: ``input9221``, ``hold15007`` and
``hold15015``, named in the report, are among the cells that the ECO stage swapped to
another threshold voltage (each is ``_SL`` in the final database and had another threshold voltage in the
routed one), so the swaps in the stage, which keeps every wire, left the nets at those
cells' pins unconnected. The trial k1 of the same repairs on the slice read timing only
and never checked connectivity. Setup passes in every mode and corner, and 213 pins are
over the slew limit at SS (worst 405 ps, ``place7455/A``). Until the swaps keep their
nets whole, the crossbar's ECO stage is not fit for sign-off.

The run ended in 17 minutes::

    SIGNOFF FAIL raster_crossbar (not signed off): 20 passed; failed: drc, parasitics, record; open: routing, lvs, slack, clocks, electrical

DRC fails only because nothing fails under its pending row any more (the deck ran on 51
of the die's 252 windows, and its 21,619 markers lie in rules that stock blocks break
too), so the row is gone. Setup slack is +2.0 ps. Two port registers sit 48.7 ps from
their clock's mean at SS (at most 45.45), one of them the lockup latch of chain 7. The
record check fails because power, setup slack and wire moved from x2's figures, which
are not recorded again while the crossbar is not signed off.

Routing only what an ECO touched (e2)
-------------------------------------

The ECO stage removes every signal wire before its route, because the router's first
passes take every net again anyway and a route that kept the untouched wires ended at
about 820 violations. The router also has a step mode (``detailed_route
-single_step_dr`` and then ``drt::detailed_route_step_drt`` with a window size, offset,
costs and a rip-up mode for each pass), which could route a few nets without the first
passes. e2 tried it on b5's clean detailed route with the wires of 21 spread nets
removed, at one thread:

.. list-table::
   :header-rows: 1

   * - Pass after the router's set-up (442 to 471 s)
     - Violations
     - Nets left without wires
     - Time
   * - Rip-up at markers only (mode 0), two passes
     - 0
     - 21 of 21
     - 0 s each
   * - Incremental rip-up (mode 3), one pass
     - 103
     - not read, since the run was stopped in its next pass
     - 1,218 s

A pass that works only at the markers does nothing, since the set-up finds no markers
and an unrouted net makes none. The incremental mode visits every window and takes as
long as an ordinary pass (b5's route took 2,477 s for all its passes at four threads),
and it leaves 103 violations where there were none. The step mode therefore gives the
ECO stage no cheaper route, and the stage keeps its route of every net.

The slice's ECO stage on b5
---------------------------

b5's detailed route (9f897e9's global route stage, with the loads over the slew limit
buffered halfway along their routes) ended clean at four threads in 2,477 s::

    Route: 0 violations after 64 passes, the last 64 in 2477 s

The ECO stage then read the extraction as b3's had, and its repairs on placement
parasitics met both setup and hold before the route:

.. list-table::
   :header-rows: 1

   * - Slice b5, ECO stage
     - On the detailed route's extraction
     - After the repairs (placement parasitics)
   * - Setup WNS, TNS, endpoints
     - -19.7 ps, -80.2 ps, 6
     - +5.6 ps, 0, 0
   * - Hold WNS, TNS, endpoints
     - -7.8 ps, -78.3 ps, 25
     - +1.6 ps, 0, 0

It found 67 pins over the slew limit on the extraction (b3: 60), so the buffers that the
global route stage put in did not lower the count that the ECO stage meets, and it
changed 224 cells (b3: 253). Its route of every net read 7,835 after the first pass, as
b3's did, and then went down more slowly than the detailed route from the global route
had::

    b5 ECO route: 7,835  1,787  1,273  224  184  117  115  109  75  68  68  51  51  38  38
                  38  21  22  22  22  22  20  20  20  20  20  20  15  15  11  11  10  10
                  10  10  9  9  9  9  7  7  7  7

Passes took 2 to 4 minutes at four threads. A first start of the stage was killed by the
kernel for lack of memory in its route, beside the crossbar's route (31.4 GB) and the
top's clock tree stage of trial t26 (8.3 GB at one thread)::

    Out of memory: Killed process 15007 (openroad.bin) ... anon-rss:9655448kB ... oom_score_adj:1000

The top trial was then stopped and the stage started again from its beginning.

The top on early views (t26)
----------------------------

t26 built the top of this RTL at one thread on partition views written from b5's and
xu's global routes (``FLOW_VIEW_STAGE=9_global_route``, placement parasitics), to try the
offset constraints before the routed views exist. Its placement read setup +30.2 ps and
hold +20.8 ps with ideal clocks, 14,981 cells and 8 clock gates. Its clock tree stage ran
for about 55 minutes at one thread and was stopped when it took the memory that the
slice's ECO stage needed (above), so t26 gives no figure of the crossings. The offset
check ran on its placed database only, with no clock tree, where the clock nets' own delay
gives slacks of tens of nanoseconds and the check fails in both modes; its bad-input test
failed there too, because hold into ``axi_clk`` did not fall with the delayed register.

What is left
------------

- The crossbar's route xv, its ECO stage, finish, views and sign-off, and the top on
  them, were still to run at this record's commit.
- The slice's ECO route was still running, so b5 has no sign-off against the ``scan_out``
  promise yet.
- The offset check and its bad-input test have not run on a top with a clock tree.
