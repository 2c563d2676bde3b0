Top: the routed top's own timing and electrical misses
=======================================================

Sign-off's slack, clocks and electrical checks on the routed top of run d3 (commit
42840f1, slice's final views, crossbar's clock tree views) failed on every group. This
record reads their paths, names a cause for each, and gives the fixes and the rerun of the
top from synthesis on the same views, which reached global route.

Tool lines
----------

The sign-off run on d3 that this record starts from::

    signoff run signoff/gunzburg_atr.toml --only slack,clocks,electrical --out /var/cache/gunzburg-atr/so_top_timing

The diagnosis used OpenROAD sessions with the top's flow settings on d3's
``9_global_route.odb`` (parasitics from the global routes) and ``11_finish.odb``
(extracted again with ``extract_parasitics -ext_model_file rcx_patterns.rules`` and read
with ``read_spef -corner`` at both corners), with the clock script's own
``register_arrivals`` and ``pin_arrival`` measures. The register file change was checked
with ``scripts/run_bench.sh`` on the new and the old register file, and with
``signoff run signoff/gunzburg_atr.toml --only lock,design,bench``. The top was then
rebuilt with ``make $O route-gunzburg_atr`` (FLOW_THREADS=4, the eight partition view
files held old with ``-o``), and its global route database checked with
``make $O check-clock-gunzburg_atr TARGETS_STAGE=9_global_route``.

Causes
------

Trunk nets named like their buffers
   The clock script named each trunk net after the buffer that drives it
   (``core_clk_trunk_N``). In the extracted parasitics an inner node of such a net,
   ``core_clk_trunk_5:109``, reads as pin 109 of the buffer, so the timer dropped the
   trunk's wires: sign-off's log stops its STA-1652 warnings at the limit of 1,000, and
   its timing facts list the six trunk nets as unannotated. Sign-off and the
   flow's finish report timed ``core_clk`` 186 ps early at SS: its registers' mean was
   898 ps, and 1,084 ps with the nets renamed. With the names fixed, d3 read setup
   -177.7 ps and hold -122.0 ps in a flow session (both corners), against -329.0 and
   -213.4 in the finish stage's report.

The balance measured on global routes
   The clock tree stage pads the register tree, the partition pins and the ``axi_clk``
   root on the global routes' estimate. On d3, extracted, the ``core_clk`` registers
   came 151 ps (SS) and 111 ps (FF) earlier than on its global routes, the partition
   pins 68 to 90 ps (SS) and 50 to 67 ps (FF) earlier, and the ``axi_clk`` registers
   only 10 and 4 ps. The error is in the long wires: a 100 um trunk segment took 71 ps
   on the estimate and 49 ps extracted, while the delay chains, whose wires are short,
   matched. So ``axi_clk`` ran 156 ps after ``core_clk`` (mean against mean) and the
   partitions' registers about 75 ps after the top's. No single scale of the layers'
   RC fitted all three: one that brought the registers right put ``axi_clk`` 40 ps
   early. The register-by-register error spread with a standard deviation of 29 ps at
   SS (111 to 227 ps), which no offset can follow.

The counter clear in one core cycle
   The worst setup path ran from ``u_regfile.write_address[2]`` (``axi_clk``) through
   the address decode and the write strobe to ``count[27]`` of slice 3's export error
   counter, about 600 um east, with 750 ps of data path (190 ps of it hold buffers) in
   the 909 ps core cycle that the strobe gives it. With the two clocks' skew at its d3
   value, that path fails whatever the balance does at the far counters.

Hold into the partitions and into the read data
   The worst hold paths, ``scan_in[7]`` and ``export0_valid`` into slice 0 and the
   counters into ``s_axi_rdata``, are the two skews above: the slices' registers late
   against the top's, and ``axi_clk`` late against the counters.

Scan enable unbuffered
   The functional constraints hold ``scan_enable`` at 0 by case analysis, and
   ``repair_design`` passes over a net that carries a constant. The port's net, with the
   32 clock gates' SE pins, five partition pins and the upper level of the stitched
   tree, stayed one wire across the die: 3.46 ns of slew at SS.

Clock pin slew
   Of the 55 clock pins over 60 ps at TT, 20 are the gated registers of one link event
   station (``g_link[2].g_event[2]``) and 13 those of raster 3's read request station,
   17 are ``axi_clk`` registers of the register file (read data, write data, limits)
   and 5 are scan entry latches. Below the station's clock gate the builder made a leaf
   net of 12 registers spread far apart, which a BUFx12 drove with 256 ps of slew at SS
   on the estimate.

Fixes
-----

Register file (c22c180)
   The counter and status bits that a write clears are decoded on ``aclk`` in the cycle
   of the write, into one register for each bit of each slice (44 flops), beside
   ``core_write``; the core-side strobe only gates them. The long way to the counters
   now runs on ``aclk`` with two core cycles, and the core cycle of the strobe starts at
   a register that placement puts by the counters. A clear acts on the same ``core_clk``
   edge as before: the eleven bench runs gave the same figures and the same logs (the
   sweeps of a clear across an event included) with the old and the new register file,
   and sign-off's lock, design and bench checks pass. The specification's RTL freeze
   section lists the change.

Trunk net names (d77a4b4)
   The trunk's nets are ``core_clk_trunk_N_out``.

Scan enable (d77a4b4)
   ``flow/levels/gunzburg_atr_global_route.tcl``, the top's hook at the end of the global
   route stage, lifts the case analysis on ``scan_enable``, runs ``repair_design`` and
   an incremental route, and sets the case analysis again. On d3's global route database,
   whose stage report listed 695 pins over their slew, capacitance or fanout limits, it
   left 37 pins over the slew limit on the estimate, the worst 549 ps on SE pins below the
   stitched tree's lower level.

Incremental routes of the balance (af700a4, c4a6489)
   The new tree's core_clk branches took 272 padding buffers (mean 1,071 ps, latest
   1,288 ps at SS before padding), and the balance's incremental routes stopped with
   GRT-0116, leaving no routes to measure. They now keep overflow, as the global route
   stage's do.

Tried and taken back (d77a4b4, 80cdf85)
   The partition pins and ``axi_clk`` were aimed below the registers' mean by d3's
   differences (75 and 55 ps for the pins, 141 and 107 ps for ``axi_clk``, SS and FF).
   Every repair after the tree then saw those offsets as skew on the global routes'
   estimate: the clock tree stage read setup -279.1 ps and hold -273.9 ps, and the
   global route stage's hold repair met 1,206 endpoints and stopped at the buffer cap
   (RSZ-0060 after 4,878 buffers). The next run wrote over the stage's log and reports,
   so which endpoints they were is not known. An offset in the balance
   alone cannot serve while the repairs work on the estimate. It also showed a conflict
   that no skew settles: the scan chains hand over from ``core_clk`` lockup latches,
   which open on the falling edge, to ``axi_clk`` flops, half a core cycle, and on d3
   extracted those paths kept 49 to 82 ps of setup only because ``axi_clk`` ran 156 ps
   late, while the counters' read data missed hold at FF by 91 ps for the same reason.

The rerun
---------

The top was built again from synthesis at 80cdf85 on the same partition views. Its
synthesis gives 10,729 standard cells. The builder's tree came out more uneven than on d3
(``core_clk`` registers at a mean of 1,071 ps and a latest of 1,288 ps at SS before
padding, against 1,125 and 1,221), the padding took 274 buffers, and the balance's
incremental routes ran with overflow (49 GRT-0115 warnings in the stage's log). The clock
tree stage read setup -154.4 ps (285 endpoints) and hold -215.8 ps (504) on placement
parasitics. The global route had no overflow, and its hold repair added 67 buffers.

The detailed route was stopped by the kernel after 27 minutes, at the start of its first
optimization iteration (8,500 violations after the first pass, 12.1 GB), when memory ran
out beside the crossbar's detailed route (28 to 30 GB) and an ECO stage run of 9 GB. So
the rerun has no routed database, no finish stage and no sign-off run.

Before and after
----------------

Run d3 is the routed top at 7fdfcd9 (sign-off at 42840f1). "d3, trunk renamed" is the same
database with the trunk nets renamed and extracted again in a flow session. The rerun's
figures are on its global route database (commit 80cdf85), against d3's global route
(run t6). Setup at SS, hold at SS and FF together.

.. list-table::
   :header-rows: 1

   * - Figure
     - d3
     - d3, trunk renamed
     - Rerun
   * - Setup, extracted (ps, endpoints)
     - -329.0 (1,048)
     - -177.7 (941)
     - not routed
   * - Hold, extracted (ps, endpoints)
     - -213.4 (1,046)
     - -122.0 (851)
     - not routed
   * - ``core_clk`` registers' mean, extracted, SS / FF (ps)
     - 898 / 548
     - 1,084 / 693
     - not routed
   * - Setup at global route (ps, endpoints)
     - -135.2 (152)
     -
     - -251.8 (610)
   * - Hold at global route (ps, endpoints)
     - -72.8 (908)
     -
     - -134.8 (289)
   * - Electrical misses at global route, worst slew
     - 695 (slew, capacitance and fanout together), 4.50 ns (a clock gate's SE)
     -
     - 43, all slew, 0.60 ns
   * - Port registers outside 45.45 ps at SS, global route (own check)
     - 27 (worst 69.8 ps)
     -
     - 506 of 886 (worst 130.0 ps)
   * - ``axi_clk`` minus ``core_clk`` at crossing pairs, SS / FF, global route (own check)
     - -31 to +115 / -16 to +74 ps
     -
     - +15 to +109 / -28 to +86 ps

Sign-off's figures on d3 (setup -329.0 ps, hold -227.3 ps at SS, 531 pins over the slew
limit, 373 of 874 port registers outside the window, 55 clock pins over 60 ps at TT) stay
the latest sign-off figures of the top.

The rerun's worst setup paths at global route are raster read inputs into the read
stations' credits (-238.9 ps) and slice 3 into a link event station's clock gate
(-251.8 ps); the counter clears no longer appear among them. Its worst ``axi_clk`` setup
path is the scan hand-off from ``scan_lockup_6_clk`` into
``u_regfile.core_counter_write[26]`` (-79.2 ps).

Open, and what went unchecked
-----------------------------

* The rerun needs its detailed route, finish and sign-off, at a time when memory allows
  it (the top's detailed route holds up to 13 GB).
* Its clock window is worse than d3's on the global routes. There the registers behind
  the stations' clock gates came early, up to 190 ps before the ungated ones (link event
  station ``g_link[3].g_event[0]`` at a mean of 1,097 ps at SS, raster 3's response
  station at 1,120 ps, ``g_link[0]``'s configuration station at 1,286 ps), so the gated
  branches took too few padding buffers. The balance's measure on incremental routes
  with overflow is the likely cause, not measured apart.
* The estimate against extraction: the register-by-register error (29 ps standard
  deviation at SS on d3) is larger than the window allows, so the window and the
  crossing can only close on extracted parasitics, in the ECO stage (10_eco), which the
  top does not use yet.
* The crossing conflict above: the scan hand-offs from ``core_clk`` lockup latches to
  ``axi_clk`` flops want ``axi_clk`` late, the counters' read data wants it early. Hold
  buffers on the read data on extracted parasitics, or no functional check on those
  scan inputs, would settle it; neither is done.
* Clock pin slew at the stations and the ``axi_clk`` registers has no fix.
* The register file change was checked by the bench and by sign-off's lock, design and
  bench only; coverage, mutants, equivalence, gate-level simulation and the four-state
  reset run (``make xcheck``) were not run on it.
* The scan enable repair and the trunk names are measured on global routes and on d3
  extracted again, not on a routed rerun.
* Every figure rests on the crossbar's clock tree views.
