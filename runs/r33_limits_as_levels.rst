Limits as levels, two-wave minimums, the slice again (b3, k1, b4, b5) and the crossbar's second repair (xu)
===========================================================================================================

The build folder was empty at the start of this pass, so every level was built again from
synthesis. Two faults of the register file's limits and two of the boundary budgets had
been found on the RTL of 4a88d43.

Limits lost across a core reset
-------------------------------

A limit reached its slice only on the register file's one-cycle ``config_valid`` pulse,
through one to three ``bus_station`` stages. A station clears its valid while its core
reset is in effect and loads its data at every reset edge, so a pulse that met the last
edges of a core reset moved the value only as far as the reset edges carried it, and the
register file never sent it again. 2f68621 carries the limits as levels through plain
registers that load at every edge, with no valid and no reset. ``config_valid`` and the
links' 8 clock gates are gone.

The new bench run ``limit_at_reset`` writes each limit of every slice with its write
response placed from 5 edges before to 2 edges after the last edge at which the readies
are low (64 writes, both ``aclk`` phases), checks every credit against the new limit from
eight cycles after the response, and fills the ring again 430 to 1,000 cycles later. On the
RTL of 4a88d43 it fails at slice 3 alone, one edge before the last, for both limits::

    BENCH FAIL: cycle 9635: slice 3 credit: wave limit 2 exceeded: 4 waves used, 0 credits outstanding
    BENCH FAIL: cycle 10062: limit at reset: slice 3 WAVE_LIMIT, response -1 edges from the last with the readies low: filled again 437 cycles after the write, the ring holds 6 waves with 0 credits out, expected 2 and none
    BENCH FAIL: cycle 29699: slice 3 credit: line limit 512 exceeded: 512 lines used, 0 credits outstanding
    BENCH FAIL: 18 checks failed in test limit_at_reset

On 2f68621 it passes (4.0 s).

A primitive over two waves at the smallest limits
-------------------------------------------------

With ``WAVE_LIMIT`` 1 (or a line limit of 288), a wave whose last primitive names vertex
0 of the next wave can never finish, because the next wave gets no credit. The lower
clamps are now 2 waves and 512 lines, two waves of the largest size. The bench run
``spanning_primitive`` writes 1 to ``WAVE_LIMIT``, and 288 to ``LINE_LIMIT`` in a second
case, exports wave A, retires eight primitives inside it, and then needs wave B for the
primitive on slots 30, 31 and 32. On 4a88d43::

    BENCH FAIL: cycle 34: spanning primitive at WAVE_LIMIT written 1: the limit read back: register 100 reads 00000001, expected 00000002 (mask ffffffff)
    BENCH FAIL: cycle 601: spanning primitive at WAVE_LIMIT written 1: wave B not allocated and exported in 400 cycles, so the primitive on slots 30, 31 and 32 can never retire (OCCUPANCY 00010040, 1 credits since the core reset)
    BENCH FAIL: 6 checks failed in test spanning_primitive

On 2f68621 both cases drain the ring with no error counted. The ring protocol model gained
the same case (a primitive that names vertex 0 of the next wave), and its faults 17 and 18,
which keep one old minimum each, fail "the ring drains". A three-entry run keeps a lowered
limit reachable, since at the model's base size the new minimums are the whole ring.

.. list-table::
   :header-rows: 1

   * - Model run
     - States before
     - States after
   * - ``ring_protocol``
     - 1,027,231
     - 1,110,152
   * - ``ring_protocol_reset``
     - 2,054,465
     - 2,220,305
   * - ``ring_protocol_three``
     - (new)
     - 2,890,026

The whole bench passes its 13 runs in 11.8 s. The four-state reset check passes, and its
bad input without the reset term in the clock gates now names the read server's response
registers, since the limits no longer pass a gate.

Budgets at the boundaries
-------------------------

The crossbar's constraints set a 250 ps minimum at ``scan_in`` (r32) while its sign-off
configuration still read 10 ps, which fails the ``sdc`` check of a whole run. Both now
say 250 ps in both modes, and the slice's sign-off configuration states its ``scan_out``
promise of -300 ps, so the slice's sign-off checks it.

The slice again (b3, k1, b4, b5)
--------------------------------

b3 is the slice built from synthesis at 2f68621 in an empty build folder at four threads.
Its flow inputs are those of b2 up to the detailed route, and it repeats b2 exactly: global
route 196,327 um with no overflow, setup +1.8 ps and hold -30.5 ps, and a detailed route
that ends clean after 14 passes (7,103 after the first, 2,545 s, 9.3 GB). The stage's
closing line counts the passes allowed, not those run::

    Route: 0 violations after 64 passes, the last 64 in 2537 s

.. image:: img/ring_slice_b3_route.png
   :alt: The slice b3 after its detailed route, SRAMs in one row along the south edge

The ECO stage ran at 1019727, where its routes go to the router's own end and the reroute
of named nets is gone. On the extraction it read setup -23.9 ps on 7 endpoints, hold -8.2
ps on 26 and 60 pins over the slew limit (worst 709 ps at SS against 320), and its repairs
changed 253 cells, as in b2. Its route of every net then went 7,835, 1,944, 1,372, 413,
239, 213, 192, 144, 138, 138, 104, 93 and 80 over 13 passes, with passes of 2 to 11
minutes at four threads. At that pace the route and the last rounds after it would not
end with a sign-off within this pass, so the stage was stopped. A first start of the
stage was killed by the kernel for lack of memory in its second pass, when the top's
function checks (run beside it to try the landing check) took 10.8 GB next to the
crossbar's route (32 GB)::

    Out of memory: Killed process 24091 (openroad.bin) ... anon-rss:9888936kB ... oom_score_adj:1000

The slews that the ECO stage repairs are already on the global route: b3's global route
kept 24 pins over the limit, up to 655 ps (``wire3729/A``), after the stage's
``repair_design``, which estimates a net again from its pins and so finds nothing on a
net whose route goes around the SRAMs. The ECO stage then adds stronger drivers and
buffers halfway along those routes among the routed wires. Those repairs now live in
``flow/stages/slew_repair.tcl``, and b4 and b5 tried them in a hook of the slice's global
route stage, on the global route's parasitics, before the detailed route. Two first tries of the
hook stopped on the estimator (EST-0005 with an incremental route open on a congested
route, EST-0104 after an incremental route run on the global route's parasitics); the
hook now finds the misses on the global route's parasitics and repairs them on placement
parasitics, as the stage repairs hold. The first try had upsized 99 drivers before it
stopped.

b4 ran that hook on b3's placement and clock tree at four threads (1,227 s for the stage,
against 889 s). It gave 99 drivers a stronger size, most of them the ``AO22`` cells of the
read data merge (x1 to x2), and put 8 buffers halfway along routes::

    Slew: _12783_ takes AO22x2_ASAP7_75t_L
    Slew: wire3737/A gets a buffer halfway along its route

.. list-table::
   :header-rows: 1

   * - Slice at global route
     - b3
     - b4
   * - Pins over the slew limit, worst
     - 24, 655.5 ps (``wire3729/A``)
     - 10, 682.6 ps (``_13011_/B``)
   * - Setup WNS, TNS, endpoints
     - +1.8 ps, 0, 0
     - -21.2 ps, -93.4 ps, 7
   * - Hold WNS, endpoints
     - -30.5 ps, 169
     - -30.5 ps, 178

The slews that were repaired are gone, but the incremental routes bring others, and
setup now misses from ``u_read_server.pending_bank[0]`` into ``response_data``: that
register drives the select of every merge cell, whose input load doubled. b4 was not
taken to the detailed route.

b5 keeps every driver's size and only buffers the loads that miss, halfway along their
routes (17 buffers, 1,284 s for the stage):

.. list-table::
   :header-rows: 1

   * - Slice at global route
     - b3
     - b5
   * - Pins over the slew limit, worst
     - 24, 655.5 ps (``wire3729/A``)
     - 10, 679.0 ps (``_13995_/A``)
   * - Setup WNS, endpoints
     - +1.8 ps, 0
     - +1.8 ps, 0
   * - Hold WNS, endpoints
     - -30.5 ps, 169
     - -30.5 ps, 168

Setup and hold stay as they were and 14 of the pins are repaired, but the worst is not:
two loads that got a buffer (``wire3667/A`` 557 ps, ``wire3737/A`` 510 ps) still miss,
because the buffer goes to the nearest point of its net's route from the middle of the
straight line, which on a route around the SRAMs can lie near one end, and one new
buffer's own input misses (``long_route_early3814/A``, 489 ps). The hook of b5 is in the
flow since 9f897e9, judged at global route only. Its detailed route read 7,192 and 1,492
violations after its first two passes (b3: 7,103 after the first) when this record was written,
and no ECO stage or sign-off has run on it.

k1 tried the repairs that keep every wire, written for the crossbar (below), on b3's
routed database, in two minutes at four threads:

.. list-table::
   :header-rows: 1

   * - Slice, extracted
     - b3 before the ECO
     - k1
   * - Setup WNS, endpoints
     - -23.9 ps, 7
     - +5.0 ps, 0 (12 cells swapped to faster threshold voltages)
   * - Hold WNS, endpoints
     - -8.2 ps, 26
     - -6.8 ps, 13 (152 cells swapped to slower ones)
   * - Pins over the slew limit
     - 60
     - 50

What hold is left runs from one register straight into the next (``data_q`` into
``stage_data`` of the export writer, 1.5 ps at FF) or from ``scan_in`` into a chain head
(-6.8 ps at SS), where no cell but the launching one can be swapped. Its first version
stopped the session twice: a swap with no global route set up for it (``addDirtyNet``),
and paths found before a swap read after it. In the session the timer then read setup
-1,081.9 ps, and the same database loaded again read -6.5 ps, from one register swapped
to a slower threshold voltage whose own setup time grew (``bank_in_range``, 40.1 ps). The
final version checks the slack at every pin of a swapped cell and reads the extraction
again after the hold swaps.

The crossbar (xu)
-----------------

xu is the crossbar at the RTL and constraints of this pass, from synthesis in an empty
build folder at ten threads. Its global route read xr's setup, -12.1 ps on 4 input paths
from ``slice_response_entry``, and hold -10.9 ps on 39 endpoints, the worst between two
queue entries of one port whose clocks arrive 50.6 ps apart at FF, one of them through a
leaf buffer of 52.8 ps. The crossbar has no ECO stage with a route, since a route after an ECO takes
every net again, so f95cfcf repairs setup and hold once more on the global route's
parasitics at the end of the stage (530 hold buffers), and the detailed route was
started again on it:

.. list-table::
   :header-rows: 1

   * - Crossbar at global route
     - before the second repair
     - after it (xu)
   * - Setup WNS, TNS, endpoints
     - -12.1 ps, -16.2 ps, 4
     - -3.3 ps, -4.0 ps, 2
   * - Hold WNS, TNS, endpoints
     - -10.9 ps, -105.7 ps, 39
     - +9.9 ps, 0, 0
   * - Stage time
     - 539 s
     - 1,002 s

Its detailed route follows xr's: 60,441, 16,099, 14,286, 2,789, 1,107, 582, 316 and 233
violations after its first eight passes (xr: 60,019, 15,611, 13,519, 2,606, 1,185, 720,
402 and 235), the first three of about 55 minutes each at 32 GB. It saves its database
after 24 passes and was still routing when this record was written.

After the route, the crossbar's ECO stage now keeps every wire and only swaps threshold
voltages (92553b8, tried as k1 above). It has not run on a routed crossbar.

Not run or not checked
----------------------

* The slice's and the crossbar's sign-off on this pass's RTL and constraints: no routed
  database reached its ECO stage's end.
* The top's layout on this RTL, and with it the tolerance between ``aclk`` and ``clk``
  at the pins that Integration, Clocks and resets and the hand-off SDC must give, which
  is read from the top's final sign-off.
* The landing check was not run whole on this machine, for lack of memory beside the
  crossbar's route; the top's function checks (lock, design, bench, coverage, mutants)
  passed at 1019727's RTL and bench, with a note that the equivalence proof of survivors
  was killed for memory.
* The ECO stage's reroute path after the move of its slew repairs into
  ``flow/stages/slew_repair.tcl`` has not run; the procs themselves ran in the slice's
  global route stage (b4) and the stage's path that keeps every wire ran in k1.
