Crossbar: the first routing pass of the data-across trial, and the slew repair before routing
=============================================================================================

Record r26 judged trial v1 (each response data bit's logic in a column, its pins on the north
and south edges) at global route only. Its detailed route's first pass has now run on v1's
global route database, at four threads beside the top's route, with the router stopped after
that pass (``-droute_end_iter 0``).

The first pass
--------------

The router's own counts, against x2's first pass on the current pin plan (eight threads)::

                       30%      60%      80%     100%   after repair
    x2 (rows of bits)  18,325   37,326   50,251   62,684   74,210
    v1 (columns)       15,014   30,642   40,663   51,316   59,700

    v1, by layer      M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl          0      0      0      0   1265      0    434      0
    EOL                0   2225      0    872      0    728      0     31
    Metal Spacing   1391   5198      0   5665      0   2175      0     60
    Recheck           18   3590      0   3097      0   1482      0    197
    Short              0   6770    366   2901     92   2138     24     13
    eolKeepOut         0  11793      0   3369      0   3695      0    111

.. list-table::
   :header-rows: 1

   * - Figure
     - x2, first pass
     - v1, first pass
   * - Violations
     - 74,210
     - 59,700 (-19.6%)
   * - Wire after the pass
     - 884.6 mm (M2 196.9, M3 302.2, M4 315.1, M5 70.4)
     - 776.7 mm (M2 171.7, M3 268.0, M4 274.5, M5 62.6)
   * - Wall time, threads, peak memory
     - 47 min, 8, 29.1 GB
     - 97 min, 4, 27.6 GB

The columns take a fifth of the violations and an eighth of the wire away, in the same
classes and on the same layers as before: end-of-line keep-out, shorts and spacing on M2 to
M4 beside the cells' pins. That is still five times the first pass of the top's route in t23
(11,843 violations, cleared in nine passes in 58 minutes). So the pin plan is not what limits the crossbar's route, and v1 stays a trial:
it would also move 1,024 partition pins and the top's response buses, and widen every
entry's gated clock tree (record r26). The limit is the wire that the response storage
needs on two horizontal layers inside the specification's outline: the global route fills
M2 and M4 to 65 to 75% of their tracks with either plan, against the slice's 30 and 20%.

The slew repair before routing
------------------------------

Sign-off s16 counted 1,116 pins over the slew limit on x2, worst 2.545 ns at the inputs of
the ``scan_enable`` tree's second level. The cause is the net between the port's buffer and
the tree's 20 upper buffers: one BUFx4 near the west edge drives buffers spread over 160 x
100 um. The constraints hold ``scan_enable`` at 0 in the functional mode, repair_design
passes over a constant net, and the crossbar has no ECO stage to lift the case analysis as
the slice's does. That net and the SE pins below it hold 476 of the misses at SS; the
other 641 sit just over the limit (median 0.344 ns, worst 0.730 ns).

On x2's global route, with its parasitics, 591 pins were over the limit, 139 of them in the
``scan_enable`` tree (worst 2.79 ns). repair_design with the case analysis lifted and a 15%
slew margin left none, with 383 buffers in 229 nets and 14 cells resized (0.7% of area).

As the crossbar's own addition to its global route stage (run x3, from x1's clock tree like
x2, six threads), that step left no pin over the limit but setup fell from x2's -80.0 ps to
-153.7 ps, at the same response register and entry clock gate endpoints, and hold read
-32.9 ps (x2: -36.1). In a session on x3's database, setup repair on the global route's
parasitics then brought setup to 0.0 ps with 142 resized cells, most of them to a faster
threshold voltage, but left 231 pins over the slew limit again; a second slew repair (92
buffers) mended those with setup still at 0.0 ps. Hold repair on the same parasitics added
521 buffers and left the worst hold endpoint where it was (-32.9 ps, ``scan_in[6]`` into an
arrival register's scan input, whose clock comes 67 ps after the ports' reference register).

Run x4 put that sequence into the stage (slew, setup, slew), from x1's clock tree again. Its
steps did what they did in the session, apart from the last: the second slew repair added
116 buffers, and the incremental route after it ended with congestion (GRT-0115, not seen in
x2, x3 or the session). The stage then read setup -235.3 ps on 224 endpoints (TNS -11.8 ns)
and hold -32.5 ps. So each repair after the global route needs room that the crossbar's
global route does not have, and whether a repair leaves the route clean depends on where its
buffers land. The step stays on the local branch ``crossbar-x3`` and is not in the flow; x2
stays the crossbar's routed database.

.. list-table::
   :header-rows: 1

   * - At the end of the global route stage
     - x2
     - x3 (slew)
     - x4 (slew, setup, slew)
   * - Setup WNS, TNS (SS)
     - -80.0 ps, -1,189.3 ps
     - -153.7 ps, -2,396.6 ps
     - -235.3 ps, -11,763.7 ps
   * - Hold WNS (SS and FF)
     - -36.1 ps
     - -32.9 ps
     - -32.5 ps
   * - Pins over the slew limit (counted in a session on the saved database)
     - 591
     - not counted (none after the same step on x2's database)
     - not counted
   * - Last incremental route
     - no overflow reported
     - no overflow reported
     - GRT-0115, congestion
