The ports' reference register and the V7 pads (t24)
===================================================

Sign-off s17 on t23 (record r28) missed hold by 65.8 ps at SS and 59.9 ps at FF, the worst
at inputs, while the flow's own finish report on the same database read hold +4.4 ps. Its
DRC found 269 V7.M7.EN.1 markers. Both causes are in the flow's shared stages, and both are
fixed at a2a070d.

The ports' reference register
-----------------------------

The port budgets count from the register nearest the clock's mean arrival
(``at_mean_arrival`` in the constraints). That register is picked while the constraints are
read, on whatever parasitics the session holds at that moment. ``load_stage`` read the
constraints right after the database, with no parasitics at all, so every stage from the
clock tree on picked the reference on clock arrivals without wires. At the top, where the
clock runs hundreds of microns on M6 and M7, that pick is far from the mean once the wires
are timed. We measured it on t23's database with its last ECO extraction:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its arrival, SS / FF
     - Mean arrival, SS / FF
   * - flow, two corners, constraints read without parasitics
     - ``scan_entry_6`` (scan entry latch)
     - 965.8 / 632.4 ps (the latest of 2,227 sinks)
     - 806.0 / 504.7 ps
   * - one corner, constraints read without parasitics
     - ``g_link[3].g_event[3].u_station.out_data[10]``
     - 806.8 ps
     - 806.0 ps
   * - flow, two corners, constraints read on the extraction (a2a070d)
     - ``g_link[3].g_config[1].u_station.out_data[7]``
     - 805.6 / 504.5 ps
     - 806.0 / 504.7 ps

On the wireless arrivals ``scan_entry_6`` is within 4 ps of the mean at both corners, so the
pick was right for the timing that it saw. With the flow's reference 160 ps late, every
input path launched 160 ps late in the flow and every output was captured 160 ps late,
so the stages saw input hold far better and output setup better than sign-off does:

.. list-table::
   :header-rows: 1

   * - Path, corner
     - Flow before a2a070d
     - Flow at a2a070d
     - Sign-off s17
   * - ``raster2_retire_slot2[6]`` to raster 2's retire station, hold at SS
     - +85.5 ps
     - -66.2 ps
     - -65.8 ps
   * - ``rst_n`` to ``u_reset_pipe.sampled``, hold at FF
     - +60.1 ps
     - -60.7 ps
     - -59.9 ps

The ECO stage's "inputs short of the FF reference" (349 after t23's third round) were this
offset seen from one corner; the stage measured 127.6 ps at FF and could not mend it by
sizing. The crossbar's pick on x2 sits 17.2 ps early at SS and 11.5 ps early at FF of its
extracted mean (``u_response_router.g_port[3].u_buffer.g_entry[7].u_reservation.q[2]``),
and the slice's 5 ps at FF (record r22).

``load_stage`` now times the tree before it reads the constraints, and reads the
parasitics again afterwards, since a ``set_load`` in the constraints is timed only once
parasitics are read again. The clock tree stage already read its constraints again on a
placement estimate after the tree was built. The global route stage reads them once the
global route is done, on its parasitics. The ECO stage extracts the routed database
before it loads it, and finish extracts the ECO's database before the fillers go in, so
that both read their constraints on extracted parasitics. Each extraction runs in a session
of its own, as the ECO stage's did before, because extraction rewrites the wires that it
reads. The views read the final extraction first.

The V7 enclosure markers
------------------------

Every marker sat at an end cut of an M6 to M8 stack on the top's mesh, for example at
(2.44, 104.36) um under the M8 strap at y 104.36 to 105.96 um. The stack split V6 into
single cuts on 54 nm M6 pads (record r16), but V7 stayed one array of 21 cuts at 78 nm on
one M7 strip exactly as long as the array. M7 is as wide as the cut there (32 nm, as V6 and
V7 need along M7's width), so the end cuts had M7 on one side only, against the 11 nm on two
opposite sides that V7.M7.EN.1 asks. V7 is now split like V6, at 96 nm: each V7 cut sits
on the 32 x 54 nm M7 pad that its V6 cut below already has, with 42 nm between pads
against M7's 40 nm. A trial grid from t23's tap cell database had 176,069 V7 cuts, each on a
V6 pad, and the flow's via stack check passed on every rail.

The stopped crossbar route
--------------------------

A detailed route of the crossbar without the pass bound (x5, on x2's global route at twelve
threads) was started to see whether more passes converge. It was stopped in its first pass
after 60 minutes to give the machine to t24, so it measured nothing.

The top on the fixes (t24)
--------------------------

t24 builds the top again from the scan stage at a2a070d on the routed views of slice a3 and
crossbar x2, at twelve threads. The partitions' stages are stale at this commit too and were
not run again for it.

.. list-table::
   :header-rows: 1

   * - Stage
     - t23 (eight threads)
     - t24 (twelve threads)
   * - clock tree
     - 1,071 s, 10.5 GB
     - 580 s, 11.3 GB; 290 delay buffers, sinks' mean 775.8 ps at SS and 486.0 ps at FF
   * - global route
     - 496 s; no overflow; setup -54.6 ps, hold -81.7 ps
     - 335 s; no overflow; setup 0.0 ps, hold -82.8 ps on 349 endpoints
   * - detailed route
     - 3,509 s, 16.9 GB; 11,843 violations after the first pass, 0 after nine
     - 2,231 s, 17.8 GB; 12,949 after the first pass, 0 after eight
   * - ECO stage, its first extraction
     - setup -50.7 ps (237 endpoints), hold -107.7 ps (265 endpoints)
     - setup -15.4 ps (one endpoint), hold -98.8 ps (364 endpoints)

The top repairs hold only on its extraction, in the ECO stage, so the hold figures before
it are the misses that the stage is there to mend. With the reference at the mean they now
include the inputs.

The ECO stage then ran two rounds in 3,869 s (t23: three rounds in 12,617 s)::

    ECO: 1507 cells new, resized or moved
    ECO: the ports' reference register sits 0.0 ps from the FF mean arrival
    ECO: round 1 finds hold -7.0 ps, 0 slew misses, 3 inputs short of the FF reference
    ECO: 18 nets routed again for hold and slew on the new wires
    ECO: the ports' reference register sits 0.0 ps from the FF mean arrival
    ECO: round 2 finds hold 1.0 ps, 0 slew misses, 0 inputs short of the FF reference

Its first hold repair found 612 endpoints and inserted 443 hold buffers (t23: 489 endpoints
and 596 buffers, most of them elsewhere than at the inputs). Finish read setup 0.0 ps and
hold +1.0 ps on the extraction, against the register that sign-off picks too.

The own checks on t24: SLVT 2.1% of the cells (365 of 17,589); every port register,
partition clock pins among them, within 45.45 ps of the mean at SS (worst 18.5 ps off) and
at FF (worst 26.6 ps); insertion delay mean 866.1 ps at SS and 545.6 ps at FF. The
``axi_clk`` to ``core_clk`` crossing pairs sit -24.5 to +44.6 ps apart at SS and -51.2 to
+24.0 ps at FF, against the 8 ps that the check asks and that the specification does not
set.

The crossbar at a2a070d (x6)
----------------------------

x6 ran the crossbar from the scan stage to its global route at a2a070d, at three threads
beside t24, to see the global route with the reference register picked on its parasitics.
It has no overflow, with M2 at 73.4% and M4 at 74.1% of their tracks as before, and reads
setup -108.2 ps on 47 endpoints and hold -42.9 ps on 148 (x2: -80.0 and -36.1). The worst
setup path is inside the block, from a response arrival register into the ``chosen_valid``
register of port 0's buffer. Its launch register sits behind its input's arrival clock
gate and two delay buffers (``delaybuf_44`` and ``delaybuf_45``), so it is clocked at
501.7 ps, 102 ps after the capturing register (399.5 ps); and a ``BUFx2`` on the way
(``place8407``, 11 loads) takes 237.7 ps. Both are for the crossbar's next build. The
crossbar was not routed at this commit.

Sign-off s18
------------

``signoff run signoff/gunzburg_atr.toml -j 12 --out build/signoff/gunzburg_atr_s18`` on t24
took 36 minutes and says FAIL with 25 checks passed. Slack fails only because the pending row
for it was still listed::

    fail pending/*: nothing fails under the pending row gunzburg_atr:slack: remove the row
    fail rule/M7.S.2: 61512 of 'Min. vertical spacing between M7 : 40nm' at (229.26, 136.90) ...
    note: the deck ran on 243 of the die's 1215 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Check
     - s17 on t23
     - s18 on t24
   * - Setup, SS and FF, worst
     - -14.5 ps (two outputs), -1.8 ps register to register
     - 0.0 ps at SS, +34.4 ps at FF; shift mode +4.38 ns
   * - Hold, SS and FF, worst
     - -65.8 ps (149 endpoints), -59.9 ps (218)
     - +1.0 ps, +3.2 ps (+14.8 ps at TT)
   * - Clocks, routing, electrical, power
     - pass (170.0 mW)
     - pass (170.1 mW)
   * - IR drop
     - VDD 1.18%, VSS 0.74%
     - VDD 1.19%, VSS 0.76%
   * - DRC
     - 269 V7.M7.EN.1, 3 V4.S.1-2-3
     - 61,512 M7.S.2; inside the crossbar 58 M4.AUX.3, 26 M4.S.1, 24 M4.S.2, 3 V4.S.1-2-3,
       1 V3.W.1
   * - LVS
     - 1 short, VDD to VSS, from the crossbar's GDS
     - the same

The V7 enclosure markers are gone, and the split pads brought a new class. In the GDS each
M7 pad of the stacks stands 70 nm long, 16 nm more than the via's own 54 nm, because pdngen
adds an M7 patch for the layer's minimum area (0.0021875 um2 in the technology LEF, 68.4 nm
at 32 nm wide). At the 96 nm cut pitch the pads then stand
26 nm apart, against M7's 40 nm::

    M7 (229.244, 136.711, 229.276, 136.781)   patch in gunzburg_atr
    M7 (229.244, 136.719, 229.276, 136.773)   via6_7_120_1600_1_1_96_96
    M7 (229.244, 136.807, 229.276, 136.877)   patch in gunzburg_atr

A cut pitch of 110 nm or more for M6 and M7 together leaves the 40 nm. The commit after
s18 sets 120 nm. On a trial grid from t23's tap cell database, the least gap between the
pads of one stack, patches included, measures 26 nm on M7 and 42 nm on M6 at 96 nm, and
50 nm and 66 nm at 120 nm, and the flow's via stack check passes on every rail. Each stack
then has 13 cuts in place of 16 under its 1.6 um M8 strap, so IR drop may rise a little.
Neither DRC nor IR drop has been run on that grid. The crossbar's
markers lie where x2 keeps its router violations; the deck drew other windows than in s17.

The top on the 120 nm pitch (t25)
---------------------------------

t25 builds the top again from its grid stage at b5235ff, at twelve threads. Its clock tree
(752 s, 281 delay buffers) and global route (519 s; setup 0.0 ps, hold -92.6 ps on 372
endpoints, which the ECO stage repairs) ran, and its detailed route ended with no violation
after eight passes (14,398 after the first, 2,692 s, 18.4 GB). Its ECO stage had not ended
when this record was written, so DRC and IR drop on the new pitch are not measured yet.

