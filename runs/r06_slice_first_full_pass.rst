Slice: first routed database and sign-off run
==============================================

The slice went from its global route (run g3) through detailed routing, fill and GDS at
commit cae5844, four threads, and then through a whole ``signoff run``.

.. image:: img/ring_slice_route.png

The picture shows M4 (horizontal) and M5 (vertical) over the four SRAMs, facing in pairs
across the two channels that carry each pair's buses, and the link pins on the east edge.

Detailed routing
----------------

The router converged in its optimization iterations::

    Completing 100% with 0 violations.
    [INFO DRT-0198] Complete detail routing.

Two stage faults showed on the way and were fixed before this run: the router's layer
options are deprecated (DRT-0509), so the layers come from ``set_routing_layers``, and
filler placement needs fillers of every threshold flavour (DPL-0050 found none for the
RVT cells).

Extracted timing
----------------

The finish stage extracts the routed layout (OpenRCX with the platform's rules) and times
it at SS and FF::

    setup_wns_ps -13.6
    hold_wns_ps -22.5
    setup_violators 1
    hold_violators 9

Sign-off
--------

The run ended::

    SIGNOFF FAIL ring_slice (not signed off): 21 passed; failed: gatesim, structure, ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, fix
   * - slack
     - setup -13.6 ps (2 of 5,360 endpoints), hold -17.0 to -19.9 ps (4 to 6)
     - The setup misses are SRAM read paths into ``response_data``. The hold misses run
       from ``scan_in`` to a chain's first flop, which sits on a gated branch about 30 ps
       after the registers' mean. The ECO stage (below) repairs with the extracted
       parasitics.
   * - electrical
     - 55 pins over the 0.32 ns slew limit, worst 0.412 ns
     - No repair ran on extracted parasitics before; the ECO stage runs ``repair_design``.
   * - clocks
     - two clock pins at 66.1 ps of slew at TT (at most 60)
     - Open.
   * - ir
     - VDD 0.84% against the slice's 0.75% share, at (27.4, 85.6) um
     - The north end of the first SRAM channel, where the M5 straps over the SRAMs meet the
       logic band. Open: denser straps there.
   * - gatesim
     - 0 of 22 runs
     - From a random start a ``bypass_queue`` assertion in the crossbar's RTL checks its
       state before the reset pipeline has reached it. Open.
   * - structure
     - 8 latches not listed
     - The lockup latches, now listed under ``[[allow]]``.

LVS was clean, DRC found nothing beyond the classes that stock blocks break, and equivalence,
routing, power (30.6 mW), coverage and mutants passed. The record check wrote the run's 17
figures to ``runs/signoff.csv``.

The scan shift simulation passes all eight chains of the routed netlist (300 flops and one
lockup latch each, 298 on chain 7), and the project's clock check passes at SS and FF
(insertion 264 to 334 ps at SS).

ECO stage
---------

An ECO stage was written after this run and tried once on this database: extraction,
``repair_design``, setup and hold repair on the extracted parasitics, the wires of the
489 nets whose pins changed or moved destroyed, an incremental global route and a detailed
route. Hold repair added 50 buffers and left the worst hold path unchanged at -22.5 ps
(``scan_in[1]`` into ``u_count_array.count[1][16]``), since the setup budget of
``scan_in`` leaves no room. The detailed route then reported::

    Completing 40% with 248536 violations.

so the incremental route had not given the router what it needed for the untouched nets.
The run was stopped and the stage taken out of the flow; the cause is not found. The
slice's database is the one of this record, and its misses stand in ``signoff/pending``.
