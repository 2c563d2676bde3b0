Crossbar: stricter global route reserves, and a bounded detailed route
=====================================================================

The crossbar's first detailed route (record r07) ended its first pass with 71,943
violations, 45% of them on M2 and 25% on M3, where the cells' pins are reached, while M5
carried 9% of the wire. Its first optimization iteration had done 40% in 74 minutes at
four threads, with 58,662 violations left, when the session ended.

Stricter reserves
-----------------

The idea was that the global route had promised more of M2 and M3 than the detailed
router could use next to the pins, so a global route that kept half of M2 and 35% of M3
free (and only 5% of M5) would hand the detailed router guides it could keep. The stage
ran with those reserves on the clock tree database (run g6), and a second copy (g7) also
gave them to the routability-driven global placement. The router's resources fell to::

    Layer     Direction    Original      Derated      Reduction (%)
    M2         Horizontal     777003       369476          52.45%
    M3         Vertical      1136969       703922          38.09%
    M4         Horizontal     872601       648121          25.73%
    M5         Vertical       841320       766707           8.87%

Neither converged. Run g6 kept overflow through 49 extra iterations (about two minutes
each by the end), then took the non-default rule off the clock root and began a second
round of 50::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

Both were stopped after 80 minutes. The crossbar's buses run east and west, so all of
its data wiring is on the horizontal layers (M2 and M4), and with half of M2 held back
the horizontal demand of the flat 25% route (868,630 of 1,205,347 tracks, 72%) no longer
fits. The reserves were taken out again (9d8ccca) and the detailed route started from
the flat 25% global route of run g5, which had converged after 30 iterations.

Detailed route
--------------

Run d5 is the stage ``10_detail_route`` on that database at eight threads
(``route_threads``), bounded by ``route_iterations`` so that a routed database reaches
finish, views and sign-off. The setting of 3 was meant as the first pass and two
optimization iterations, but the router counts its first pass as iteration 0 and ran a
third optimization iteration as well; the level's comment now says so. The first pass
gave the same 71,943 violations as the four-thread run of r07, in 65 minutes instead of
117. The first optimization iteration took 92 minutes and left 22,101, the second 90
minutes and left 19,755, and the third 62 minutes and left 4,399 (5 h 10 min in all,
peak memory 31.8 GB)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    181      0     66      0
    EOL                  0    131      0     68      0     89      0      7
    Metal Spacing      183    388      0    602      0    233      0     13
    Recheck              1     46      0     33      0      6      0      1
    Short                0    398     14    210      6    232      1      1
    eolKeepOut           0    648      0    300      0    517      0     24

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time at eight threads
     - Wire (um)
   * - first pass
     - 71,943
     - 65 min
     - 907,557
   * - first optimization
     - 22,101
     - 92 min
     - 903,942
   * - second optimization
     - 19,755
     - 90 min
     - 902,458
   * - third optimization
     - 4,399
     - 62 min
     - 905,287

The count fell by 69% in the first optimization iteration, by 11% in the second and by
78% in the third. The router's iterations differ in how far they rip up and in their
cost settings, so a flat second iteration was not a stall, as this record first read it
while the third was running. What is left is the same classes as after the first pass
(end-of-line keep-out, spacing and shorts on M2 to M4 beside the cells' pins), spread over
the block. The M1 spacing markers are at pin access, since M1 is not routed. M5 kept
under 10% of the wire throughout.

So the route converges, slowly: at this rate the remaining iterations should take a few
hours more, which the next run can give it (a larger ``route_iterations``). Padding the
cells at detailed placement, which spreads abutting pins, is the change to try if the
count stops falling.

Finish and views
----------------

The routed database went through the ECO stage unchanged (the crossbar has no ECO hook
yet), fill and extraction, then one timing view per corner, the abstract and GDS. The
finish stage's report on the extracted parasitics, with the router's violations still in
the wires::

    level raster_crossbar
    setup_wns_ps -107.5
    setup_tns_ps -3438.1
    hold_wns_ps -51.6
    hold_tns_ps -363.1
    setup_violators 128
    hold_violators 37

Setup lost about 105 ps against the global route's estimate (-2.6 ps), and hold stays
about where it was (-61.7 ps on the global route, 42 endpoints). The worst hold paths
at both corners run from ``scan_in`` into a chain's first flop (-51.6 ps from
``scan_in[7]`` at SS, -39.2 ps at FF), as in the slice before its ECO. Both need an ECO that keeps the routed wires, since routing every
signal net again, as the slice's ECO does, costs this block hours.

.. image:: img/raster_crossbar_route.png

The picture shows M4 and M5 over the whole block: the east and west edges hold the data
pins, and M5 carries the vertical runs of the control signals.
