Runs
====

One row for each run that reached a stage worth recording, newest last. Slack is at the
slow corner (SS, 5% OCV, 27 ps setup uncertainty) with ideal clocks and placement
parasitics, so every figure before the clock tree is an estimate. Overflow comes from
global routing and DRC from the detailed router or sign-off, as each row says.
Wall time and peak memory of a run's stages come from ``tclsh scripts/stage_times.tcl rst``,
which reads the records that every stage leaves in its level's ``logs`` folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core (um), utilization
     - Record
   * - p1
     - b5fe3d5
     - ``ring_slice``
     - detailed placement
     - +12.7
     - 0
     - +18.8 (ideal clock)
     - not routed
     - not routed
     - 126.1 x 115.6, 52.0% start, 53.2% placed
     - r03
   * - p2
     - 26d9456
     - ``raster_crossbar`` (one response pool, superseded)
     - detailed placement
     - -0.5
     - -0.5
     - +18.3 (ideal clock)
     - not routed
     - not routed
     - 240.2 x 115.6, 50.0% start, 50.6% placed
     - r03
   * - p3
     - bb1b382
     - ``gunzburg_atr`` (on p1 and p2 views)
     - detailed placement
     - -390.2
     - -3,067
     - +21.3 (ideal clock)
     - not routed
     - not routed
     - 844.6 x 133.9, partitions as macros
     - r03
   * - p4
     - 792f5a8
     - ``ring_slice`` (2-bit export error event)
     - detailed placement
     - +12.7
     - 0
     - +18.9 (ideal clock)
     - not routed
     - not routed
     - 126.1 x 115.6, 52.0% start, 53.2% placed
     - r03
   * - p5
     - 792f5a8
     - ``raster_crossbar`` (two response pools)
     - detailed placement
     - +2.5
     - 0
     - +20.6 (ideal clock)
     - not routed
     - not routed
     - 200.0 x 115.6, 50.0% start, 51.0% placed
     - r03
   * - p6
     - 792f5a8
     - ``gunzburg_atr`` (on p4 and p5 views)
     - detailed placement
     - -51.2
     - -51.2
     - +19.5 (ideal clock)
     - not routed
     - not routed
     - 804.4 x 133.9 (die 808.7 x 138.2), partitions as macros
     - r03

   * - c1
     - 7f059a2
     - ``ring_slice``
     - clock tree
     - -13.2
     - -25.1
     - +10.0
     - 
     - 
     - 126.1 x 115.6
     - r04
   * - c2
     - 3650251
     - ``ring_slice`` (scan budgets split, chains out and back)
     - clock tree
     - +0.7
     - 0
     - -18.7
     - 
     - 
     - 126.1 x 115.6
     - r04
   * - g1
     - 3650251
     - ``ring_slice``
     - global route (stopped)
     - 
     - 
     - 
     - did not converge in 50 iterations
     - 
     - 126.1 x 115.6
     - r04
   * - g2
     - bdace5d
     - ``ring_slice`` (bank pairs merged apart)
     - global route (scratch)
     - 
     - 
     - 
     - M2 4,534, M4 2,073
     - 
     - 126.1 x 115.6
     - r04
   * - g3
     - b3fff99
     - ``ring_slice`` (final merge above the SRAMs)
     - global route
     - +1.8
     - 0
     - -23.6 (SS and FF)
     - 0
     - 
     - 126.1 x 115.6
     - r04
   * - d1
     - cae5844
     - ``ring_slice``
     - detailed route, fill, GDS
     - -13.6 (extracted)
     - -13.6
     - -22.5 (extracted)
     - 0
     - 0 router violations
     - 126.1 x 115.6
     - README
   * - s1
     - cae5844
     - ``ring_slice``
     - whole sign-off run
     - -13.6
     - 
     - -19.9 (FF)
     - 
     - clean (LVS clean)
     - 126.1 x 115.6
     - README
   * - c3
     - 7f059a2
     - ``raster_crossbar``
     - clock tree (stopped)
     - 
     - 
     - -51.3, 14,148 endpoints
     - 
     - 
     - 200.0 x 115.6
     - r04
   * - c4
     - 3650251
     - ``raster_crossbar`` (chains by clock gate)
     - clock tree
     - -70.3
     - -262.2
     - -46.9
     - 
     - 
     - 200.0 x 115.6
     - r04
   * - c5
     - d736a8f
     - ``raster_crossbar`` (450 ps link budget)
     - clock tree
     - -3.4
     - -3.4
     - -38.9
     - 
     - 
     - 200.0 x 115.6
     - r04
   * - g4
     - d736a8f
     - ``raster_crossbar``
     - global route (stopped)
     - 
     - 
     - 
     - not converged after 50 iterations (70 min)
     - 
     - 200.0 x 115.6
     - README
   * - t1
     - 7f059a2
     - ``gunzburg_atr`` (on c2 and c4 views)
     - clock tree
     - -479.2
     - -343,301
     - -628.1
     - 
     - 
     - 804.4 x 133.9
     - r05
   * - t2
     - c220eb4
     - ``gunzburg_atr`` (own partition branches, AXI flops at the turn)
     - clock tree
     - -526.9
     - -5,837
     - -5.4
     - 
     - 
     - 804.4 x 138.8
     - r05
   * - t3
     - 2f2c06e
     - ``gunzburg_atr`` (entry latch)
     - clock tree
     - -83.0
     - -1,999
     - +1.0
     -
     -
     - 804.4 x 138.8
     - r05
   * - t4
     - 2f2c06e
     - ``gunzburg_atr``
     - global route
     - -191.5 (after repair)
     - -65,241
     - 2,048 endpoints
     - 0
     - 
     - 804.4 x 138.8 (die 808.7 x 143.1)
     - r05
   * - p7
     - af1c2a2
     - ``raster_crossbar`` (density 0.55, routability-driven placement)
     - detailed placement
     - +4.7
     - 0
     - +20.5 (ideal clock)
     -
     -
     - 200.0 x 115.6, 50.0% start, 50.7% placed
     - README
   * - p8
     - 6f0b872
     - ``raster_crossbar`` (data pins by bit)
     - detailed placement
     - +17.9
     - 0
     - +19.5 (ideal clock)
     -
     -
     - 200.0 x 115.6, 50.0% start
     - r07
   * - c6
     - 6f0b872
     - ``raster_crossbar``
     - clock tree
     - -15.1
     - -36.5
     - -33.7
     -
     -
     - 200.0 x 115.6
     - r07
   * - g5
     - bbb601a
     - ``raster_crossbar``
     - global route
     - -2.6
     - -4.0
     - -61.7 (42 endpoints)
     - 0 after 30 iterations; not measured after the incremental routes
     -
     - 200.0 x 115.6
     - r07
   * - d2
     - 6f0b872
     - ``ring_slice`` (rebuilt, second set of M5 straps)
     - detailed route, fill, GDS
     - -23.6 (extracted)
     - -46.3
     - -16.4 (extracted, 69 endpoints)
     - 0
     - 1 router violation (M4 short at an SRAM)
     - 126.1 x 115.6
     - README
   * - s2
     - 6f0b872
     - ``ring_slice``
     - whole sign-off run
     - -23.6
     -
     - -16.1 (FF, 67 endpoints)
     -
     - LVS clean, 1 short
     - 126.1 x 115.6
     - README
   * - t5
     - 18b579d
     - ``gunzburg_atr`` (stock tree below the trunk, branches padded; slice views of d2, crossbar views of c6)
     - clock tree
     - -145.1
     - -16,340
     - -107.3 (371 endpoints)
     -
     -
     - 804.0 x 138.8
     - r08
   * - t6
     - 18b579d
     - ``gunzburg_atr``
     - global route
     - -135.2 (after repair)
     - -6,786
     - -72.8 (908 endpoints)
     - 0
     -
     - 804.0 x 138.8
     - r08
   * - d3
     - 7fdfcd9
     - ``gunzburg_atr`` (on the crossbar's clock tree views)
     - detailed route, fill
     - -329.0 (extracted)
     - -200,494
     - -213.4 (extracted, 1,046 endpoints)
     - 0
     - 0 router violations
     - 804.0 x 138.8
     - r08
   * - e1
     - f3a0bba
     - ``ring_slice`` (ECO stage on the database of d2)
     - ECO repair, detailed route stopped after 47 iterations
     - -1.1 (before the route)
     - -1.1
     - -0.9 (before the route, 1 endpoint)
     - not reported
     - 4 router violations when stopped
     - 126.1 x 115.6
     - r09
   * - e2
     - a5eec79
     - ``ring_slice`` (SRAM pin columns blocked on M5, buffers along long routes)
     - ECO repair, detailed route stopped at 44 violations after 12 iterations, when the session that ran it ended
     - -1.1 (before the route)
     - -1.1
     - -0.9 (before the route, 1 endpoint)
     - not reported
     -
     - 126.1 x 115.6
     - r09
   * - e3
     - a5eec79 (run again at 53c9acf)
     - ``ring_slice`` (as e2)
     - ECO repair and route, fill, GDS
     - -12.6 (extracted)
     - -66.3
     - +5.0 (extracted)
     - not reported
     - 7 router violations
     - 126.1 x 115.6
     - r09
   * - s3
     - a5eec79 (run again at 53c9acf)
     - ``ring_slice`` (database of e3)
     - whole sign-off run
     - -1.2
     -
     - -4.1 (FF, 2 endpoints)
     -
     - LVS clean, 2 spacing violations at an SRAM
     - 126.1 x 115.6
     - r09
   * - t7
     - c4a6489
     - ``gunzburg_atr`` (partition pins and ``axi_clk`` aimed for extraction, taken back)
     - clock tree; global route stopped at the hold buffer cap (RSZ-0060)
     - -279.1
     - -26,528
     - -273.9 (1,112 endpoints)
     -
     -
     - 804.0 x 138.8
     - r10
   * - t8
     - 80cdf85
     - ``gunzburg_atr`` (register file clears decoded on ``aclk``, trunk nets renamed, scan enable repaired)
     - clock tree
     - -154.4
     - -19,512
     - -215.8 (504 endpoints)
     -
     -
     - 804.0 x 138.8
     - r10
   * - g6
     - 80cdf85
     - ``gunzburg_atr``
     - global route
     - -251.8 (after repair)
     - -48,134
     - -134.8 (289 endpoints)
     - 0
     -
     - 804.0 x 138.8
     - r10
   * - d4
     - 80cdf85
     - ``gunzburg_atr``
     - detailed route, stopped by the kernel (out of memory) after its first pass
     -
     -
     -
     - 0
     - 8,500 after the first pass
     - 804.0 x 138.8
     - r10
   * - g7
     - eed754e
     - ``raster_crossbar`` (global route keeps 50% of M2, 35% of M3, 25% of M4, 5% of M5)
     - global route, stopped after 80 minutes
     -
     -
     -
     - not converged after 49 iterations and 12 of a second round
     -
     - 200.0 x 115.6
     - r11
   * - g8
     - eed754e, with a placement change not kept
     - ``raster_crossbar`` (as g7, and the same reserves in routability-driven placement)
     - global route, stopped after 70 minutes
     -
     -
     -
     - not converged after 48 iterations
     -
     - 200.0 x 115.6
     - r11
   * - d5
     - 9d8ccca
     - ``raster_crossbar`` (global route of g5, eight threads, three iterations)
     - detailed route (four passes)
     -
     -
     -
     - 0 (g5)
     - 4,399 router violations (71,943, 22,101 and 19,755 after the earlier passes)
     - 200.0 x 115.6
     - r11
   * - s4
     - fc90814
     - ``raster_crossbar`` (database of d5)
     - whole sign-off run, stopped by the session's end after its IR drop check (drc, gatesim, mutants, routing and clocks never reported)
     - -107.5
     - 
     - -39.1 (SS), -31.3 (FF, 27 endpoints)
     -
     - LVS 325 shorts
     - 200.0 x 115.6
     - r11
   * - e4
     - e4789a8
     - ``raster_crossbar`` (ECO on d5, wires kept)
     - ECO repairs, then stopped at 60% of the route's first pass
     - -48.4 (extracted, after repairs)
     - -601.2
     - -51.6 (8 endpoints)
     - 
     - 36,064 at 60% of the first pass (35,594 in d5's)
     - 200.0 x 115.6
     - r12
   * - s5
     - e4789a8
     - ``raster_crossbar`` (database of d5)
     - whole sign-off run: 19 pass, fails in drc and clocks, open in routing, LVS, slack and electrical
     - -107.5
     - 
     - -39.1 (SS), -31.3 (FF)
     - 
     - 108 sign-off DRC markers in 51 of 252 windows, LVS 325 shorts
     - 200.0 x 115.6
     - r12
   * - t9
     - e4789a8
     - ``gunzburg_atr`` (slice e3 and crossbar d5 views)
     - clock tree; global route stopped by hold repair's buffer limit
     - -201.1 (clock tree)
     - -18,315.3
     - -225.4 (clock tree, 4,138 hold buffers in)
     - 
     - 
     - 804.0 x 138.8
     - r13
   * - t10
     - ba3ab32, e319441
     - ``gunzburg_atr`` (slice e3 and crossbar d5 views, hold repaired on extraction)
     - detailed route (7 passes, 0 violations), ECO with 4,169 hold buffers and a new route (14 passes, 0 violations), finish, GDS
     - -273.1 (extracted)
     - -9,697.5
     - -43.2 (extracted, 80 endpoints)
     - 
     - 0 router violations
     - 804.0 x 138.8
     - r13
   * - s6
     - fe137c2
     - ``ring_slice`` (database of e3)
     - whole sign-off run, recorded: 25 pass, open in routing and slack only
     - -1.2
     - -1.2
     - -1.9 (SS), -4.1 (FF)
     - 
     - 2 router spacing violations, sign-off DRC clean in 36 of 168 windows, LVS clean
     - 126.1 x 115.6
     - r09
   * - s7
     - e319441
     - ``gunzburg_atr`` (database of t10)
     - whole sign-off run, recorded: 21 pass, fails in structure, IR drop, DRC, LVS and levels, open in slack, clocks and electrical
     - -273.1
     - 
     - -2.4 (SS), -48.8 (FF, 175 endpoints)
     - 
     - 1,227 sign-off DRC markers (1,153 of them M6 width at the grid's via stacks), LVS 5 shorts
     - 804.0 x 138.8
     - r13
   * - f2
     - ef20e6a
     - flat, both levels (slice e3, crossbar d5, top t10)
     - flat timing, four sessions
     - -272 (func SS)
     - -43,586
     - -5 (SS), -22 (FF)
     - 
     - 
     - 
     - r13
   * - t11
     - c47f059
     - ``gunzburg_atr`` (own clock distribution and taps, balanced on the extraction of a clock-first route; slice e3 and crossbar d5 views)
     - clock tree
     - -71.7
     - -180.4
     - -94.1 (664 endpoints, hold left to extraction)
     -
     -
     - 804.0 x 138.8
     - r17
   * - t12
     - c47f059
     - ``gunzburg_atr``
     - global route
     - -86.9
     - -219.8
     - -128.0 (830 endpoints, hold left to extraction)
     - 0
     -
     - 804.0 x 138.8
     - r17
   * - t13
     - c47f059
     - ``gunzburg_atr`` (database of t12; sign-off clocks run on it)
     - detailed route (7 passes, 0 violations); no ECO, finish or GDS
     - -24.5 (extracted)
     -
     - -62.7 (extracted, before repair; 1,229 hold buffers in a session of its own)
     - 0 (t12)
     - 0 router violations
     - 804.0 x 138.8
     - r17
   * - t14
     - c47f059 with the gated clusters of 0d95be5, no BUFx12 after the gates (not kept)
     - ``gunzburg_atr`` (a gate's registers in 40 um clusters below it, each with a tap)
     - clock tree
     - -24.9
     - -47.1
     - -139.4 (1,111 endpoints, hold left to extraction)
     -
     -
     - 804.0 x 138.8
     - r17
   * - t15
     - as t14 (not kept)
     - ``gunzburg_atr``
     - global route
     - -12.0
     - -20.1
     - -216.3 (1,250 endpoints, hold left to extraction)
     - 0
     -
     - 804.0 x 138.8
     - r17
   * - t16
     - 0d95be5
     - ``gunzburg_atr`` (as t14, a BUFx12 beside each gate drives its clusters' taps, a BUFx12 drives each partition pin)
     - clock tree
     - -10.6
     - -18.6
     - -83.9 (583 endpoints, hold left to extraction)
     -
     -
     - 804.0 x 138.8
     - r17
   * - t17
     - 0d95be5
     - ``gunzburg_atr``
     - global route (not routed further)
     - -33.9
     - -64.2
     - -120.4 (1,143 endpoints, hold left to extraction)
     - 0
     -
     - 804.0 x 138.8
     - r17
   * - t19
     - 8f2721e
     - ``gunzburg_atr`` (slice e3 and crossbar d5 views)
     - global route
     - -204.1 (global route)
     - -3,289.1
     - -168.8 (global route, no hold repair before extraction)
     - 0
     - 
     - 804.0 x 138.8
     - r19
   * - g9
     - a065a11
     - ``gunzburg_atr`` (slice e3 and crossbar d5 views, new power grid)
     - global route; IR estimate and grid DRC on the power grid stage
     - -235.1
     - -4,517.2
     - -211.7 (not repaired before the ECO stage)
     - 0
     - grid alone: no M6.W.2, V6.S.1-2-3 or M8.S.8
     - 804.0 x 138.8
     - r16
   * - f3
     - fbe615b
     - flat, both levels (slice e3, crossbar d5, top t10)
     - flat timing, four sessions, with every partition port group against its derived budget (44 of 61 groups outside in the functional mode, 12 of 15 in the shift mode)
     - -272 (func SS)
     - -43,586
     - -5 (SS), -22 (FF)
     - 
     - 
     - 
     - r18
   * - d6
     - 38b12d8, d7ae14d
     - ``ring_slice`` (port budgets of 717dcc6, chain heads at the ``scan_in`` pins, end latches one buffer up, blockages along the SRAM pin edges)
     - global route; stopped in the detailed route when the stitch change of 8dd84a5 came
     - -56.3 (global route, ``scan_in``)
     - -442.9
     - -44.4 (global route, 360 endpoints)
     - 0
     - not routed
     - 126.1 x 115.6
     - r15
   * - d7
     - 08643fb
     - ``ring_slice`` (as d6, with the stitch change of 8dd84a5 and the ``scan_in`` paths held from the clock tree to the ECO stage)
     - detailed route, ECO repair and route, fill, GDS, views
     - +0.4 (extracted)
     - 0
     - -12.0 (extracted, 17 endpoints, ``read_*`` inputs)
     - 0
     - 7 router violations, all at bank 2's north-east corner
     - 126.1 x 115.6
     - r15
   * - s8
     - 120681d
     - ``ring_slice`` (database of d7)
     - whole sign-off run, recorded: 25 pass, fails in electrical (3 slew misses), open in routing and slack
     - +0.4
     - 0
     - -18.4 (shift SS, ``scan_in``), -13.9 (func FF, ``read_slot``)
     -
     - 2 router violations (bank 2's north-east corner), sign-off DRC clean in 36 of 168 windows, LVS clean
     - 126.1 x 115.6
     - r15
   * - g11
     - 8dd84a5
     - ``raster_crossbar`` (response entries as a datapath, padding, nearest-flop scan order, budgets of a1f04ab)
     - global route (stopped after its routing, before its repairs)
     - not read
     - 
     - 
     - 11 after 100 iterations (M2 4, M4 7)
     - 
     - 199.6 x 115.6
     - r14
   * - g12
     - e747b80 without the datapath hook
     - ``raster_crossbar`` (free placement, padding, nearest-flop scan order, budgets of a1f04ab)
     - global route
     - -115.3
     - -1,937.8
     - -64.7
     - 0 after 66 iterations
     - 
     - 199.6 x 115.6
     - r14
   * - d8
     - e747b80 without the datapath hook
     - ``raster_crossbar`` (database of g12)
     - the router's first pass alone, 44 min at eight threads, 28.8 GB
     - 
     - 
     - 
     - 
     - 75,265 router violations
     - 199.6 x 115.6
     - r14
   * - g13
     - 78d9de0
     - ``raster_crossbar`` (free placement, the entry index flops on a copy of their gate)
     - global route
     - -80.0
     - -1,189.3
     - -36.1
     - 0 after 65 iterations
     - 
     - 199.6 x 115.6
     - r14
   * - s9
     - 50ede29
     - ``ring_slice`` (database of d7, shift budgets split between the levels)
     - sign-off, slack alone: open
     - +0.4
     - 0
     - -8.1 (SS, ``read_slot``), -14.9 (shift FF, ``limit_waves[0]``)
     - 
     - 
     - 126.1 x 115.6
     - r15
   * - t20
     - 231a879
     - ``gunzburg_atr`` (slice d7 and crossbar d5 views; new clock, grid and stations)
     - detailed route (the ECO stage was cut off when the machine was replaced)
     - 0 (global route)
     - 0
     - -95 (global route, 529 endpoints, left to the ECO stage)
     - 0
     - 0 router violations
     - 804.0 x 138.8
     - r20
   * - m1
     - e555f6a
     - ``ring_slice`` (clean rebuild, empty build folder, four threads)
     - finish and views (ECO stage 0 router violations)
     - +6.4 (flow, extracted)
     - 0
     - -1.6 (flow, FF, 2 endpoints)
     - 0
     - 0 router violations
     - 126.1 x 115.6
     - r21
   * - s10
     - e555f6a
     - ``ring_slice`` (database of m1)
     - whole sign-off run: 25 pass, FAIL only because the routing row in pending was clean, open in slack and electrical
     - +1.9
     - 0
     - -2.3 (FF, both modes, 10 endpoints, ``retire_slot1[3]``)
     -
     - sign-off DRC and LVS clean
     - 126.1 x 115.6
     - r21
   * - m1
     - e555f6a
     - ``raster_crossbar`` (clean rebuild, eight threads)
     - detailed route, second pass (stopped with the session)
     - -80.0 (global route)
     -
     - -36.1 (global route)
     - 0
     - 74,210 after the first pass, 23,465 after the second
     - 199.6 x 115.6
     - r21
   * - a1
     - 1a3042b
     - ``ring_slice`` (six threads; ECO stage with hold and slew repaired on its new route)
     - finish
     - +6.4 (flow, extracted)
     - 0
     - +2.2 (flow, FF)
     - 0
     - 0 router violations
     - 126.1 x 115.6
     - r22
   * - s11
     - 1a3042b
     - ``ring_slice`` (database of a1)
     - whole sign-off run: 26 pass, electrical clean (FAIL only because its pending row is now clean), slack open
     - +1.7
     - 0
     - -2.2 (FF, both modes, 8 endpoints, ``retire_slot1[3]``)
     -
     - sign-off DRC and LVS clean
     - 126.1 x 115.6
     - r22
   * - x1
     - 1a3042b
     - ``raster_crossbar`` (eight threads, for early views only)
     - clock tree, views from it
     - -4.9 (clock tree)
     - -4.9
     - -10.5 (clock tree)
     - not routed
     - not routed
     - 199.6 x 115.6
     - r23
   * - a2
     - abd71ab
     - ``ring_slice`` (six threads; ECO stage sizing input paths against the FF reference)
     - finish
     - +0.5 (flow, extracted)
     - 0
     - +4.3 (flow, FF)
     - 0
     - 0 router violations
     - 126.1 x 115.6
     - r22
   * - s12
     - abd71ab
     - ``ring_slice`` (database of a2)
     - whole sign-off run: 27 pass, FAIL only because the slack row in pending was clean
     - +3.1
     - 0
     - +1.5 (FF), +2.1 (SS)
     -
     - sign-off DRC and LVS clean
     - 126.1 x 115.6
     - r22
   * - t21
     - 1a3042b (ECO stage's last round of abd71ab)
     - ``gunzburg_atr`` (slice a1 and crossbar x1 views from their clock trees)
     - finish
     - 0.0 (flow, extracted)
     - 0
     - -14.5 (flow, 2 endpoints)
     - 0
     - 0 router violations
     - 804.0 x 138.8
     - r23
   * - s13
     - abd71ab
     - ``gunzburg_atr`` (database of t21)
     - whole sign-off run: 21 pass, clocks and electrical clean (FAIL only by their pending rows), slack open, power, IR drop, DRC, LVS and levels not run (no crossbar GDS), record fails
     - 0.0
     - 0
     - -14.5 (SS, ``scan_entry_3``), -3.2 (FF, ``u_slice0/scan_in[2]``)
     -
     - not run
     - 804.0 x 138.8
     - r23
   * - s14
     - abd71ab
     - ``ring_slice`` (database of a2, pending rows removed)
     - whole sign-off run: SIGNOFF PASS, 29 checks pass
     - +3.1
     - 0
     - +1.5 (FF), +2.1 (SS)
     -
     - sign-off DRC and LVS clean
     - 126.1 x 115.6
     - r22
   * - t22
     - b63cb8f
     - ``gunzburg_atr`` (one more last round on t21's saved ECO database, in a session of its own)
     - failed in the detailed route of 4 nets (625 violations after the first pass, then DRT-1231)
     - 
     - 
     - -14.5 before the round
     - 
     - 625 router violations
     - 804.0 x 138.8
     - r24
   * - a3
     - d89a33b
     - ``ring_slice`` (six threads; ECO stage, finish and views on a2's detailed route, last round repeated)
     - finish (ECO stage 0 router violations, three last rounds)
     - +6.4 (flow, extracted)
     - 0
     - +4.3 (flow, FF)
     - 0
     - 0 router violations
     - 126.1 x 115.6
     - r25
   * - s15
     - d89a33b
     - ``ring_slice`` (database of a3)
     - whole sign-off run: SIGNOFF PASS, 29 checks pass
     - +3.8
     - 0
     - +1.6 (FF), +2.1 (SS)
     -
     - sign-off DRC and LVS clean
     - 126.1 x 115.6
     - r25
   * - x2
     - d89a33b
     - ``raster_crossbar`` (eight threads; continues x1 from its clock tree)
     - finish (detailed route bounded to four passes, 4 h 5 min and 32.8 GB at eight threads), views and GDS
     - -80.0 (global route)
     - -1,189.3
     - -36.1 (global route)
     - 0 after 66 iterations
     - 5,738 router violations (74,210, 23,465, 21,189, 5,738)
     - 199.6 x 115.6
     - r26
   * - s16
     - d89a33b
     - ``raster_crossbar`` (database of x2)
     - whole sign-off run: FAIL, 21 pass; routing, DRC, LVS, slack, clocks and electrical open, record fails (figures moved from d5's)
     - -85.6
     -
     - -18.1 (SS), -30.8 (FF)
     -
     - 216 DRC markers, LVS 420 shorts
     - 199.6 x 115.6
     - r26
   * - v1
     - d89a33b (trial branch)
     - ``raster_crossbar`` (six threads; response data pins by bit on the north and south edges)
     - global route
     - -92.9
     - -379.1
     - -77.2 (41 endpoints)
     - 0 after 9 iterations
     - not routed
     - 199.6 x 115.6
     - r26
   * - v2
     - d89a33b (trial branch)
     - ``raster_crossbar`` (as v1, response controls at the middle of those edges)
     - global route
     - -169.8
     - -1,644.8
     - -125.4 (1,659 endpoints)
     - 0 after 9 iterations
     - not routed
     - 199.6 x 115.6
     - r26
   * - v1 route
     - d89a33b (trial branch)
     - ``raster_crossbar`` (four threads; v1's global route, the detailed route's first pass only)
     - detailed route, first pass (97 min, 27.6 GB)
     -
     -
     -
     -
     - 59,700 router violations (x2's first pass: 74,210)
     - 199.6 x 115.6
     - r27
   * - x3
     - d94a2e5 (with the crossbar's slew step)
     - ``raster_crossbar`` (six threads; global route from x1's clock tree, slew repair with ``scan_enable`` unheld)
     - global route
     - -153.7
     - -2,396.6
     - -32.9 (65 endpoints)
     - 0 after 66 iterations
     - not routed
     - 199.6 x 115.6
     - r27
   * - x4
     - d94a2e5 (with the crossbar's slew, setup and slew steps)
     - ``raster_crossbar`` (six threads; as x3, then setup repair and a second slew repair)
     - global route (last incremental route with congestion, GRT-0115)
     - -235.3
     - -11,763.7
     - -32.5 (42 endpoints)
     - not measured after the last incremental route
     - not routed
     - 199.6 x 115.6
     - r27
   * - t23
     - d94a2e5 (flow of d89a33b)
     - ``gunzburg_atr`` (eight threads; routed views of slice a3 and crossbar x2)
     - finish (ECO stage three rounds, 0 router violations), GDS
     - -57.9 (flow, extracted, against its pick of reference register)
     - -3,098.1
     - +4.4 (flow)
     - 0 after 17 iterations
     - 0 router violations (11,843 after the first pass)
     - 804.0 x 138.8
     - r28
   * - s17
     - d94a2e5
     - ``gunzburg_atr`` (database of t23)
     - whole sign-off run (``-j 12``, 31 min): FAIL, 23 pass; slack, DRC, LVS, levels and record open
     - -14.5
     -
     - -65.8 (SS), -59.9 (FF)
     -
     - 272 DRC markers (243 of 1,215 windows), LVS 1 short
     - 804.0 x 138.8
     - r28
   * - f4
     - d94a2e5
     - flat (a3/s15, x2/s16, t23/s17)
     - functional mode at SS
     - -103
     - -3,747
     - -96 (SS)
     -
     -
     -
     - r28
   * - x5
     - f394745
     - ``raster_crossbar`` (twelve threads; detailed route of x2's global route without the pass bound)
     - stopped in the first pass after 60 minutes, to give the machine to t24
     -
     -
     -
     -
     - not measured
     - 199.6 x 115.6
     - r29
   * - t24
     - a2a070d
     - ``gunzburg_atr`` (twelve threads; routed views of slice a3 and crossbar x2; reference register picked on timed clock wires, V7 split)
     - finish (ECO stage two rounds, 3,869 s, 19.9 GB; 0 router violations), GDS
     - 0.0 (flow, extracted)
     - 0
     - +1.0 (flow)
     - 0
     - 0 router violations
     - 804.0 x 138.8
     - r29
   * - s18
     - a2a070d
     - ``gunzburg_atr`` (database of t24)
     - whole sign-off run (``-j 12``, 36 min): FAIL, 25 pass, slack met; DRC, LVS, levels and record open
     - 0.0
     -
     - +1.0 (SS), +3.2 (FF)
     -
     - 61,624 DRC markers (243 of 1,215 windows), LVS 1 short
     - 804.0 x 138.8
     - r29
   * - t25
     - b5235ff
     - ``gunzburg_atr`` (twelve threads; as t24, grid stacks at a 120 nm cut pitch, rebuilt from the grid stage)
     - finish, GDS (detailed route 0 violations after 8 passes, 14,398 after the first, 2,692 s, 18.4 GB; ECO stage three rounds, 1,049 hold buffers, 6,134 s, 20.3 GB)
     - -16.1 (flow, extracted; 11 endpoints)
     - -157.0
     - +7.3 (flow)
     - 0
     - 0 router violations
     - 804.0 x 138.8
     - r29, r30
   * - x6
     - a2a070d
     - ``raster_crossbar`` (three threads, beside t24; scan stage to global route)
     - global route
     - -108.2
     - -1,654.3
     - -42.9 (148 endpoints)
     - 0
     - not routed
     - 199.6 x 115.6
     - r29
   * - s19
     - b693d1d
     - ``gunzburg_atr`` (database of t25)
     - sign-off run (``-j 4``, beside x7) stopped by the kernel for lack of memory after the grid check: slack fails, electrical, placement, grid and corners pass
     - -16.1
     -
     -
     -
     - not run
     - 804.0 x 138.8
     - r30
   * - x7
     - b693d1d
     - ``raster_crossbar`` (scan stage to global route at three threads beside t25; detailed route at ten threads without a pass bound)
     - detailed route running (75,660, 22,124, 20,615, 5,104, 2,461, 1,537, 979 and 729 after its first eight passes, 5 h 9 min; peak 33.5 GB)
     - -108.2 (global route)
     - -1,654.3
     - -42.9 (148 endpoints)
     - 0
     - running
     - 199.6 x 115.6
     - r30
   * - xs
     - e6a5b1f (the scan enable tree by location)
     - ``raster_crossbar`` (two threads; trial, grid stage to global route)
     - global route (wire 1,019,612 um against x7's 1,100,412)
     - -110.7
     - -227.4
     - -30.4 (69 endpoints)
     - 0
     - not routed
     - 199.6 x 115.6
     - r30
   * - xs2
     - e6a5b1f with the clock tree built and routed on M4 and M5
     - ``raster_crossbar`` (three threads; trial, scan stage to global route)
     - global route, congested after the repairs' incremental route; rejected
     - -592.2
     - -97,998.2
     - -23.7 (9 endpoints)
     - congestion (GRT-0115)
     - not routed
     - 199.6 x 115.6
     - r30
   * - s19b
     - 0cca36c
     - ``gunzburg_atr`` (database of t25; DRC, LVS, IR drop, power, routing, clocks and macros alone at one core)
     - stopped by the kernel for lack of memory beside x7's route, before any of its checks ended
     -
     -
     -
     -
     - not run
     - 804.0 x 138.8
     - r30
   * - a4
     - 0cca36c
     - ``ring_slice`` (four threads beside x7; rebuilt from the scan stage on the scan enable tree by location)
     - detailed route (7,240 after the first pass, 0 after 42 passes, 3,732 s, 9.2 GB); ECO stage running
     - -93.5
     - -544.0
     - -54.2 (477 endpoints)
     - 214 (SRAM channel between banks 2 and 3)
     -
     -
     - r30
   * - x8
     - d389069
     - ``raster_crossbar`` (synthesis to global route at eight threads, empty build folder, beside a5)
     - global route (1,067 s, 3.8 GB); the same figures as xs; not routed, xr went on in its place
     - -110.7
     - -227.4
     - -30.4 (69 endpoints)
     - 0
     - not routed
     - 199.6 x 115.6
     - r31
   * - xr
     - 728e0eb (each arrival's entry index decoded ahead of its register)
     - ``raster_crossbar`` (synthesis to global route at four threads; detailed route at ten threads without a pass bound, beside a5)
     - detailed route running (60,019 violations after the first pass, 4 after 19 passes, 4 h 22 min, 2 after 31 passes, 1 after 49 passes, 50th pass running 6 h 33 min after the start; peak 31.4 GB)
     - -12.1 (global route)
     - -16.2
     - -56.6 (47 endpoints)
     - 0 (wire 954,793 um against x8's 1,019,612)
     - running (1 router violation)
     - 199.6 x 115.6
     - r31
   * - a5
     - d389069 (ECO stage at 44e4601)
     - ``ring_slice`` (four threads, synthesis to GDS, empty build folder, beside x8 and xr)
     - ECO stage running (detailed route: 7,240 after the first pass, 0 after 42, 3,293 s, 9.1 GB; the ECO's route left 18 after its 30 passes)
     - -93.5 (global route)
     - -544.0
     - -54.2 (477 endpoints)
     - 214 (over banks 2 and 3 at the north end of the channel between them)
     - 0 after the detailed route; the ECO stage stopped with the session (about 105 left in its last round)
     - 126.1 x 115.6
     - r31
   * - xt
     - 958a661 (route saved after 24 passes)
     - ``raster_crossbar`` (xr's global route, detailed route at ten threads beside b1 and b2)
     - detailed route saved after 24 passes with 4 violations (16,812 s), the same pass figures as xr; going on from the save, 8 after four more passes
     - -12.1 (global route)
     - -16.2
     - -56.6 (47 endpoints)
     - 0
     - 4 router violations at the save
     - 199.6 x 115.6
     - r32
   * - b1
     - 958a661 plus the tree buffers lifted out of the SRAM channels
     - ``ring_slice`` (four threads, from global placement on a5's floorplan)
     - global route (196,327 um)
     - +1.8 (global route)
     - 0
     - -30.5 (169 endpoints)
     - 0 (a5: 214)
     - not routed
     - 126.1 x 115.6
     - r32
   * - b2
     - 96d255c
     - ``ring_slice`` (four threads, from the scan stage)
     - ECO stage running (detailed route 7,103 after the first pass, 0 after 14, 1,970 s, 8.9 GB; the ECO's route of every net left 14 after 30 passes, its reroutes 60 and 102, its first last round 179)
     - -23.9 (extracted, before the ECO), -17.7 (first last round)
     - -92.3
     - -8.2 (26 endpoints, before the ECO)
     - 0
     - 179 router violations in the ECO stage's last route
     - 126.1 x 115.6
     - r32
   * - b3
     - 2f68621 (ECO stage at 1019727)
     - ``ring_slice`` (four threads, synthesis to ECO, empty build folder, beside xu)
     - ECO stage stopped (detailed route 7,103 after the first pass, 0 after 14, 2,545 s, 9.3 GB; the ECO's route of every net, now run to the router's end, read 7,835, 1,944, 1,372, 413, 239, 213, 192, 144, 138, 138, 104, 93, 80 after 13 passes in about 70 minutes)
     - +1.8 (global route), -23.9 (extracted, before the ECO)
     - -92.3
     - -30.5 (global route), -8.2 (26 endpoints, before the ECO)
     - 0
     - 0 after the detailed route
     - 126.1 x 115.6
     - r33
   * - k1
     - b3's detailed route, trial of the repairs that keep every wire
     - ``ring_slice`` (four threads, ECO stage only, 2 min)
     - ECO stage with threshold voltage swaps alone, no route
     - +5.0 (extracted; 12 cells swapped for setup)
     - 0
     - -6.8 (13 endpoints; 152 cells swapped for hold)
     - 0
     - 0 (wires kept)
     - 126.1 x 115.6
     - r33
   * - b4
     - b3's placement and clock tree, trial of slew repairs in the global route stage
     - ``ring_slice`` (four threads, global route stage only, 1,227 s)
     - global route (99 drivers upsized, 8 buffers halfway along routes; 10 pins over the slew limit, b3: 24)
     - -21.2 (global route; b3: +1.8)
     - -93.4
     - -30.5 (178 endpoints)
     - not measured after the repairs' incremental routes
     - not routed
     - 126.1 x 115.6
     - r33
   * - b5
     - b3's placement and clock tree, slew repairs at global route without upsizing
     - ``ring_slice`` (four threads, global route stage only, 1,284 s)
     - global route (17 buffers halfway along routes; 10 pins over the slew limit, b3: 24)
     - +1.8 (global route)
     - 0
     - -30.5 (168 endpoints)
     - not measured after the repairs' incremental routes
     - not routed
     - 126.1 x 115.6
     - r33
   * - xu
     - f95cfcf
     - ``raster_crossbar`` (ten threads, synthesis to detailed route, empty build folder)
     - detailed route running (60,441 after the first pass, 16,099 after the second, 233 after the eighth; xr: 60,019, 15,611 and 235)
     - -3.3 (global route; -12.1 before the second repair)
     - -4.0
     - +9.9 (global route; -10.9 on 39 endpoints before the second repair)
     - not measured after the repairs' incremental routes
     - routing
     - 199.6 x 115.6
     - r33
   * - b5
     - 9f897e9 (b5's global route; detailed route and ECO stage at 39bb60e, same flow inputs)
     - ``ring_slice`` (four threads, detailed route and ECO stage, beside xv)
     - ECO stage running (detailed route 7,192 after the first pass, 0 at its end, 2,477 s; ECO repairs met setup +5.6 ps and hold +1.6 ps on placement parasitics, 224 cells changed; its route of every net at 7 violations after 43 passes)
     - -19.7 (extracted, before the ECO)
     - -80.2
     - -7.8 (25 endpoints, before the ECO)
     - 0
     - 0 after the detailed route
     - 126.1 x 115.6
     - r34
   * - xv
     - a7a79a9 (route bounded to 20 passes; ECO stage at 15d66b0)
     - ``raster_crossbar`` (xu's global route, detailed route at ten threads beside b5)
     - GDS and views; detailed route ended after its 20 passes with 1 short on M2 (60,441 after the first, as xu; 17,457 s, 32.2 GB); ECO stage stopped on a missing setup margin, started again at 15d66b0: threshold voltage swaps only, setup -44.3 to +2.2 ps and hold +7.4 to +10.0 ps on the extraction; finish, views and GDS
     - +2.2 (flow, extracted, after the ECO stage; -3.3 at global route)
     - 0
     - +10.0 (flow, extracted, after the ECO stage)
     - 0
     - 1 router violation (short)
     - 199.6 x 115.6
     - r34
   * - s20
     - 7a08b76
     - ``raster_crossbar`` (database of xv, ``-j 8``)
     - whole sign-off run (17 min): FAIL, 20 pass; LVS 1 short and 239 opens at swapped cells, parasitics fail, slew 213 pins at SS, hold misses (shift SS -23.7 ps on 31 endpoints, func FF -5.8 ps on 1), port skew 48.7 ps on 2 registers; DRC clean of judged rules on 51 of 252 windows
     - +2.0
     -
     - -23.7 (shift, SS)
     - 0
     - 1 short, 239 opens (LVS)
     - 199.6 x 115.6
     - r34
   * - e2
     - b5's detailed route, trial of the router's step mode
     - ``ring_slice`` (one thread; wires of 21 nets removed)
     - rip-up at markers only: nothing routed; incremental rip-up: one pass of 1,218 s, 103 violations; stopped
     -
     -
     -
     -
     - 103 after the incremental pass
     - 126.1 x 115.6
     - r34
   * - t26
     - 39bb60e with the offset constraints of 387e9d3
     - ``gunzburg_atr`` (one thread; partition views from b5's and xu's global routes)
     - clock tree stage, stopped after about 55 minutes to give its memory to b5's ECO stage
     - +30.2 (placement, ideal clocks)
     - 0
     - +20.8 (placement, ideal clocks)
     - not routed
     - not routed
     - 804.0 x 138.8
     - r34
   * - xw
     - 9bf980c (xv's route; ECO stage swapping through the database, with the metal edit of net8616)
     - ``raster_crossbar`` (eight threads; a first start at 38ed220 without the slew swaps was stopped in its views)
     - GDS and views; ECO stage: setup -44.3 to +2.2 ps (32 cells), hold +7.4 to +10.0 ps (39 cells), 57 slew drivers to faster flavours, every wire kept, metal edit box clean
     - +2.2 (flow, extracted, after the ECO stage)
     - 0
     - +10.0 (flow, extracted, after the ECO stage)
     - 0
     - 0 (the short moved off by the metal edit)
     - 199.6 x 115.6
     - r35
   * - s23
     - 9bf980c
     - ``raster_crossbar`` (database of xw, ``-j 8``)
     - whole sign-off run (29 min): FAIL, 22 pass; LVS and routing clean (their pending rows had nothing left to hold), parasitics pass; hold met in the functional mode; shift hold -22.9 ps at SS (25 endpoints, functional inputs with a 0 minimum); slew 107 pins at SS, worst 396.9 ps; port skew 51.2 ps on 2 registers; record off x2's figures
     - +2.7
     -
     - -22.9 (shift, SS); functional +10.0 (FF)
     - 0
     - 0 (routing and LVS); DRC clean of judged rules
     - 199.6 x 115.6
     - r35
   * - b6
     - 38ed220 before commit (b5's route; ECO route of only the 458 touched nets, every other wire kept)
     - ``ring_slice`` (four threads)
     - ECO route stopped after 10 passes at 255 violations (3,299 after the first; b5's route of every net: 7,835 and 68 after ten)
     - +5.6 (placement parasitics, after the repairs)
     - 0
     - +1.6 (placement parasitics, after the repairs)
     - 0
     - 255 when stopped
     - 126.1 x 115.6
     - r35
   * - b7
     - 38ed220 with a trial line in the slice's hook (b5's route; threshold voltage swaps only)
     - ``ring_slice`` (four threads)
     - GDS and views: setup 1 cell, hold 142 cells, every wire kept
     - +5.1 (flow, extracted)
     - 0
     - -7.1 (8 endpoints: scan_in paths and one export register)
     - 0
     - 0
     - 126.1 x 115.6
     - r35
   * - s21
     - 38ed220
     - ``ring_slice`` (database of b7, ``-j 4``)
     - whole sign-off run (14 min): FAIL, 26 pass; hold -7.0 ps at SS (scan_in[4], 7 endpoints), -0.5 ps at FF; clock pin slew 147.4 ps at TT on 2 flops of the SRAMs' shared leaf; slew 46 pins at SS, worst 615.4 ps; DRC, LVS, routing pass
     - +5.1
     -
     - -7.0 (SS)
     - 0
     - 0
     - 126.1 x 115.6
     - r35
   * - b8
     - 9bf980c (b5's route)
     - ``ring_slice`` (four threads)
     - GDS and views: swaps as b7, then the scan_in paths' flavours (worst scan entry slack from -7.1 to +2.8 ps), the SRAM pin edge blockages off, and 34 slew drivers to faster flavours (17 loads left over the limit in the stage)
     - +5.1 (flow, extracted)
     - 0
     - -0.5 (1 endpoint at FF)
     - 0
     - 0
     - 126.1 x 115.6
     - r35
   * - s22
     - 9bf980c
     - ``ring_slice`` (database of b8, ``-j 4``)
     - whole sign-off run (15 min): FAIL, 26 pass; hold -0.5 ps at FF (``u_export_writer.stage_data[16]``, both cells on the path already of flavour R); clock pin slew 147.4 ps at TT on 2 flops; slew 17 pins at SS, worst 551.8 ps; scan_out meets its promise (shift setup +398.6 ps at SS); DRC, LVS, routing pass
     - +5.1
     -
     - -0.5 (FF)
     - 0
     - 0
     - 126.1 x 115.6
     - r35
   * - b9
     - 9bf980c with the slice's clock tree and global route hooks of this pass (SRAM clock buffers at the clock tree, slew rounds repeated)
     - ``ring_slice`` (four threads, from the clock tree stage, beside the top)
     - GDS and views: slew rounds at global route 12, 2, 0 loads; detailed route clean after 10 passes (3,461 s); ECO swaps 2 setup, 117 hold, 34 slew drivers
     - +3.3 (flow, extracted; +0.6 at global route)
     - 0
     - +0.8 (flow, extracted; -13.5 on 120 endpoints at global route)
     - 0 after the repairs' rounds
     - 0
     - 126.1 x 115.6
     - r35
   * - s25
     - 9bf980c with b9's hooks
     - ``ring_slice`` (database of b9, ``-j 4``)
     - whole sign-off run (14 min): FAIL, 27 pass, slack and clocks among them; slew 12 pins at SS only (pair data loads, 321.6 to 357.4 ps); record (cell area 2,374.7 um2 against a3's 2,423.4)
     - +3.1
     -
     - +0.8
     - 0
     - 0
     - 126.1 x 115.6
     - r35
   * - b10
     - 65625b8
     - ``ring_slice`` (four threads, from the global route stage, beside the top)
     - GDS and views: slew rounds at global route 112, 5, 0 loads (long nets counted from 20% under the limit); detailed route clean after 7 passes (2,628 s); ECO swaps 2 setup, 117 hold, no slew load left
     - +3.8 (flow, extracted; +0.6 at global route)
     - 0
     - +1.0 (flow, extracted; -13.5 on 120 endpoints at global route)
     - 0 after the repairs' rounds
     - 0
     - 126.1 x 115.6
     - r35
   * - s26
     - 7e6b7e2 (run with ``--record`` at 65625b8)
     - ``ring_slice`` (database of b10, ``-j 4``)
     - whole sign-off run (16 min): SIGNOFF PASS, 28 checks; scan_out shift setup +397.9 ps at SS; port skew 40.3 ps; clock pin slew 47.3 ps at TT; IR 0.15% and 0.16%; figures recorded
     - +3.7
     -
     - +1.0 (FF)
     - 0
     - 0
     - 126.1 x 115.6
     - r35
   * - s24
     - 4bdc90b (run with ``--record``)
     - ``raster_crossbar`` (database of xw, ``-j 8``)
     - whole sign-off run (29 min): SIGNOFF OPEN, 24 pass; open: slack (shift hold at functional inputs), clocks (port skew 51.2 ps), electrical (107 slew pins at SS); figures recorded
     - +2.7
     -
     - -22.9 (shift, SS)
     - 0
     - 0; DRC clean of judged rules
     - 199.6 x 115.6
     - r35
   * - t27
     - 9bf980c (views of crossbar xw and slice b8)
     - ``gunzburg_atr`` (ten threads, from synthesis, beside b9, b10 and sign-offs)
     - GDS and views: placement +8.4 ps (ideal clocks, 14,984 cells); clock tree -105.6 ps (2 endpoints); global route -35.9 ps (3); detailed route clean after 8 passes (12,810 after the first, 4,011 s); ECO stage (10,722 s) on the extraction setup -25.6 ps, hold -112.4 ps, 1,742 cells changed, route of every net clean after 9 passes, last rounds -19.1/-7.5, -15.3/-5.7, -15.6/+5.2 ps; finish; ``make check-clock-offset`` passes (46.8 ps trailing, 31.0 leading), its bad-input test fails as it must
     - +1.0 (flow, extracted, finish)
     - 0
     - +5.2 (flow, extracted, finish)
     - 0 (detailed route)
     - 0 after the ECO stage's route; 2 nets left without wires
     - 804.0 x 138.8
     - r35
   * - s27
     - 37520cd (partition files of xw and b8, their reports s24 and s22)
     - ``gunzburg_atr`` (database of t27, ``-j 12``)
     - whole sign-off run (30 min): FAIL, 23 pass; setup 0.0 ps at SS, hold +5.2 ps at FF; DRC clean of judged rules on 243 of 1,215 windows; LVS no short; 2 open nets (routing, parasitics, LVS); levels (s22 FAIL, s24 OPEN) and record open; port skew 31.9 ps; IR 1.18% and 0.77%
     - 0.0
     -
     - +5.2 (FF)
     - 0
     - 2 opens (routing, LVS); DRC clean of judged rules
     - 804.0 x 138.8
     - r35

Runs c1 onwards have propagated clocks; their slack is on placement or global route
parasitics until the row says extracted. Hold is at SS and FF together.

Run records: r01 first synthesis and the choice of ``SLOTS``, r02 read rate and the read
queue depth, r03 first placement of every level, r04 the partitions' first clock trees and
global routes, r05 the top's clock tree, r06 the slice's first routed database and
sign-off run, r07 the crossbar's pins by data bit and its first converged global route, r08
the top's clock tree below its own trunk, its chain ends and its first route, r09 the
slice's ECO stage on its routed database, r10 the routed top's own timing and electrical
misses and the top built again with their fixes, r11 the crossbar's stricter global route
reserves and its bounded detailed route, r12 the crossbar's ECO on its routed database and
why its route costs a whole route, r13 the top built on the final partition views with its
hold repair moved to extraction, r14 the crossbar's wire by net group, its datapath
placement and global routes, r15 the slice's constant outputs, scan ports and SRAM pin edge,
rebuilt under the port budgets of the routed top, r16 the top's power grid (the band rails'
via stacks, the mesh pitch and the M6 pads of the stacks), r17 the top's clock distribution
built from the floorplan and balanced on a clock-first route, r18 flat timing of every
partition port group against the budgets derived from t10, r19 the top's stations whose
valid comes from a partition or a pin, built without a clock gate, r20 the top with its
new clock, grid and stations routed together (t20), r21 the clean rebuild m1 and the
slice's sign-off s10 on it, r22 the slice's hold and slew after the ECO stage's route and
the ports' FF reference, r23 the top on early partition views (t21) and its sign-off s13, r24 a second last round
tried on t21's saved ECO database (t22, failed), r25 the ECO stage's route recovery and its
repeating last round run inside the stage (slice a3, sign-off s15), r26 the crossbar's
response data turned across the block (v1, v2) and judged at global route, r27 v1's first
routing pass and the crossbar's slew repair before routing (x3, x4), r28 the top on the
routed partition views (t23), its sign-off s17 and flat timing f4, r29 the ports' reference
register picked on timed clock wires, the V7 pads of the top's stacks and the top on both
(t24), r30 the scan enable tree built by location (xs), the crossbar's clock on M4 and M5
(xs2, rejected), its route without a pass bound (x7) and the top on the 120 nm pitch (t25),
r31 the crossbar's entry index decoded ahead of its arrival register (xr), its unbounded
route, and the slice rebuilt from an empty build folder (a5). r32 the route saved after a set
number of passes (xt), the slice's channel overflow taken away by lifting the tree buffers
out of the SRAM channels (b1, b2), and the scan link budgets from the lockup latches. r33
the limits carried to the slices as levels and the two-wave minimums, the slice built again
on them (b3) with its ECO route run to the router's end, the repairs that keep every wire
(k1), the slice's slew repairs moved into its global route stage (b4, b5), and the crossbar's
second repair at global route (xu). r34 the offset between ``clk``
and ``aclk`` that the top's crossings take, the crossbar's route bounded to 20 passes (xv),
the router's step mode tried for the ECO route (e2), the slice's ECO stage on b5 and the
top on early views (t26). r35 the ECO stage's swaps through the database with every wire
kept and the crossbar's last short cleared by a metal edit (xw, s23, s24), the slice's
route of only the touched nets (b6), its swaps alone (b7, b8) and its rebuild from the
clock tree to sign-off (b9, b10, s26), and the top on the views of xw and b8 (t27).
