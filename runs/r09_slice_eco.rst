Slice: ECO stage on the routed database
=======================================

The slice's whole sign-off run on its database of 6f0b872 (run s2) failed in slack,
clocks, electrical and routing. The flow now has a stage ``10_eco`` between the detailed
route and the finish stage, which repairs the routed database on its extracted
parasitics and routes it again. It ran twice on the slice, at four threads, while the
crossbar's detailed route shared the machine at eight.

.. image:: img/ring_slice_route.png

The picture is the slice after run e3's ECO and route: the four SRAMs face in pairs
across the two channels, whose pin edges hold every short discussed below.

Stage
-----

``make eco-LEVEL`` (and every later target) runs ``flow/stages/eco.tcl`` on
``10_detail_route.odb``. A level takes part through ``flow/levels/LEVEL_eco.tcl``, which
sets the repair margins and may define its own edits before the repairs and its own swaps
after the route; without one, the stage writes the routed database through unchanged, as
for the crossbar and the top today. The steps are plain tool commands:

.. list-table::
   :header-rows: 1

   * - Step
     - Commands
     - Why
   * - Extraction
     - ``extract_parasitics`` in a session of its own on a copy, ``read_spef`` for both
       corners
     - Extraction in the stage's own session drops the router's patches.
   * - Level edits
     - the slice's hook (below)
     -
   * - Electrical repair
     - ``repair_design`` at 10% margins, new buffers moved onto the global route of the
       net they split, drivers of the remaining misses up to x4, a ``BUFx4`` halfway along
       each route whose load still misses
     - ``repair_design`` places buffers on the straight line between pins, across the
       SRAMs, and sees a net by its pins' spread, not by its route round a macro.
   * - Timing repair
     - ``repair_timing -setup`` (5 ps margin), ``repair_timing -hold`` (the level's
       10 ps)
     -
   * - Legalization
     - every unchanged cell ``LOCKED`` around ``detailed_placement``
     - Only new and resized cells move.
   * - Routing
     - ``global_route -end_incremental``, every signal net's wires destroyed,
       ``detailed_route`` (30 iterations), then the nets that the router still names
       routed again, twice at most (10 iterations each)
     - A route that kept the untouched wires stopped at about 820 violations in an
       earlier trial.

The slice's hook gives each SRAM a ``BUFx8`` clock buffer of its own fed from the net
above its leaf. Banks 0 and 1 shared the leaf ``clknet_leaf_237_clk_regs`` with the two
``u_read_server.pending_bank`` flops, whose clock pins reached 65.8 ps of slew at TT and
which start the worst setup paths. The hook also sizes the buffers on each ``scan_in`` path for
the best of FF hold, SS hold and SS setup, and gives a chain's first flop a clock buffer
of its own where that leaves more. It keeps the ``scan_in`` paths out of design and setup
repair. In the second run it also puts an M5 blockage over each SRAM's pin column during
the route (below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, database of 6f0b872 (s2)
     - ECO run e1, before its route (f3a0bba)
     - ECO run e2, before its route (a5eec79)
   * - Setup at SS
     - -23.6 ps (4 endpoints)
     - -1.1 ps (1)
     - -1.1 ps (1)
   * - Hold, SS and FF
     - -11.4 ps at SS, -16.1 ps at FF (67)
     - -0.9 ps (1)
     - -0.9 ps (1)
   * - Slew or capacitance misses
     - 46 pins at SS, worst 0.575 ns
     - 2 pins, worst 0.470 ns
     - none
   * - Router violations
     - 1 (M4 short at bank 2)
     - 4 after 47 iterations (stopped)
     - running at this record

Sign-off's figures are its own extraction at every corner; the ECO's figures before the
route are the extracted parasitics of the old wires and placement estimates for the nets
that changed (``10_eco_placed_summary.txt``), so they are estimates. Each run added 97
buffers in ``repair_design``, 172 hold buffers and moved or resized about 350 cells. The
worst setup and hold path is the same one in both runs, ``scan_in[1]`` into
``u_count_array.count[1][16]``::

    scan_in[1]: worst slack -16.4 ps, -13.0 with its buffers sized
    scan_in[1]: worst slack -1.1 ps with a clock buffer of its own

On the database of 6f0b872 that flop was clocked 37.6 ps after the registers' mean at
FF, while the port budget counts from the mean, and the path had 26.1 ps of setup at SS
against -16.4 ps of hold at FF. Its ``BUFx4`` took 15.8 ps at FF and 34.9 ps at SS, so a
delay buffer costs SS about twice what it gains at FF and hold repair has no room there;
the clock buffer of its own takes most of the gap.

Run e1
------

The route of every signal net went from 7,448 violations after its first pass to 8 after
13 iterations and 4 after 27, and stayed at 4 for the next 20 (2 h 3 min in all, the last
"stubborn tiles" iterations up to 15 minutes each on the shared machine). It was stopped,
so e1 wrote no database. An earlier trial of the same route, without the buffer moves,
ended after 64 iterations with 2 violations, both M4 shorts of ``net3034`` (write data
bit 100 of ``g_bank[2]``, fed from above the SRAM) at the macro's edge, one with the SRAM
and one with VDD. The first route's one short was the same net's, 1.3 um higher.

Each SRAM pin is a 24 nm square on the macro's edge, inside the macro's M4 obstruction.
The shorts are M4 shapes 24 nm high at that edge which reach from x = 62.341 um, 39 nm
past the pins' inner side (62.380 um), into the obstruction. We take them for the
landing of a via from M5 with its patch for minimum area, which we have not confirmed
shape by shape. Run e2 therefore blocks M5 over each
SRAM's pin column during the route, so that every pin is reached along M4 from the
channel, and takes the blockages off before the database is saved. It also bounds the
route and its reroutes, and adds the buffers halfway along the two channel routes whose
slew upsizing left at 0.470 and 0.452 ns (``_13995_/A``, ``_13997_/A``, write data of
bank 0 fed from above the SRAMs).

Run e3
------

Run e2 was lost at 44 violations after 12 iterations, when the session that ran it ended,
and e3 ran the same scripts again. Its route went from 7,425 violations after the first
pass to 3 after 27 iterations, and its two reroutes of the named nets
(``net3863``, ``net959``, ``net1125`` and two ``u_read_server.pair_data`` bits) ended at 5
and 7. The M5 blockages did not clear the SRAM's pin edge: the violations are spacing and
one short between ``g_bank[2].u_bank.u_ram`` and write data nets on M2 and M4 at
x = 62.4 um, and one M2 short between the two read data bits::

    violation type: Metal Spacing
        srcs: net:net959 inst:g_bank\[2\].u_bank.u_ram
        bbox = (62.4040, 84.6540) - (62.4190, 84.6720) on Layer M2
    violation type: Short
        srcs: net:u_read_server.pair_data\[227\] net:u_read_server.pair_data\[99\]
        bbox = (61.4470, 88.7040) - (61.4930, 88.7220) on Layer M2

On the new wires the ``scan_in`` paths lost up to 35 ps of hold at FF, and the hook's
choice of threshold voltages for their buffers took most of it back::

    scan_in[1]: worst slack -8.0 ps on the new wires, -6.4 with its threshold voltages chosen
    scan_in[4]: worst slack -34.8 ps on the new wires, -4.6 with its threshold voltages chosen

The whole sign-off run on e3's database (run s3, ``signoff run signoff/ring_slice.toml
--out .../so_slice2 -j 4``) passed 24 checks, gate-level simulation, DRC (36 of 168
windows, no marker outside the classes that stock blocks break), LVS and IR drop (0.19%)
among them::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row ring_slice:electrical: remove the row
    OPEN  slack        31 of 36 items passed
            fail setup/func/SS: -0.001158 ns (at least 0), scan_in[2] to u_count_array.count[1][333]$_DFFE_PP_/SI
            fail hold/func/FF: -0.004125 ns (at least 0), scan_in[1] to u_count_array.count[1][16]$_DFFE_PP_/SI; 2 of 5360 endpoints miss
    OPEN  routing      5 of 7 items passed
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row ring_slice:clocks: remove the row
    SIGNOFF FAIL ring_slice (not signed off): 24 passed; failed: clocks, electrical; open: routing, slack

So the clock pin slew and every slew miss are closed, and their pending rows are
removed. What is left is a few ps on the ``scan_in`` paths and the SRAM pin edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - s2 (database of 6f0b872)
     - s3 (e3)
   * - Setup at SS
     - -23.6 ps (4 endpoints)
     - -1.2 ps (1, ``scan_in[2]``)
   * - Hold at SS and FF
     - -11.4 ps and -16.1 ps (67)
     - -1.9 ps and -4.1 ps (2)
   * - Slew, capacitance, fanout
     - 46 pins over, worst 0.575 ns
     - none
   * - Clock pin slew at TT
     - 2 pins at 65.8 ps
     - none over 60 ps
   * - Router violations (sign-off's routing check)
     - 1
     - 2
   * - IR drop
     - 0.225%
     - 0.19%

Open
----

The slice's ``scan_in`` paths miss by 1 to 4 ps, and its SRAM ``g_bank[2]`` keeps two
spacing violations at its pin edge. Sign-off's figures of s3 were not written to
``runs/signoff.csv`` (the run had no ``--record``). The slice's new views and GDS come
from e3; the top has not been built on them.
