First clock trees and global routes of the partitions
======================================================

The partitions went from placement through the new stages (``8_cts``, ``9_global_route``)
several times in one afternoon, each run on the committed flow at four threads. Each of
the faults below stopped a run or broke a target, and the fix went into the next run.
Timing is at SS for setup and at SS and FF for hold, with 5% OCV and propagated clocks on
placement or global route parasitics.

Slice scan ports after the clock tree
-------------------------------------

The slice's first clock tree missed its own port budgets on the chains::

    Startpoint: scan_lockup_1_clk (negative level-sensitive latch clocked by core_clk)
    Endpoint: scan_out[1] (output port clocked by core_clk)
    -13.2   slack (VIOLATED)
    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_export_writer.stage_data[105]$_DFF_P_
    -44.7   slack (VIOLATED)

The output side kept only 107 ps inside after a 320 ps budget outside the latch that
opens at the falling edge, and its clock came from a gated branch 40 ps after the mean.
The input side started each chain at the far end of a vertical strip, 120 um from the
``scan_in`` pin. The half cycle at a level boundary is now split as 137 ps for the latch
and its pin, 158 for the top wire and 133 for the next level's route to its first flop
(290 ps outside ``scan_out``, 750 outside ``scan_in``), and a chain that enters and leaves
on one edge runs out along the lower half of a horizontal strip and back along the upper
half, so both its ends lie at the pins. The next tree gave +0.7 ps setup.

SRAM channels (R10)
-------------------

The first global route of the slice did not converge: after 50 extra iterations it still
overflowed. A route of the same database with ``-allow_congestion`` showed where::

    M2              263445         69837           26.51%             2 /  0 / 4534
    M4              263278         41361           15.71%             2 /  0 / 2073
    violation type: Horizontal congestion
        srcs: net:u_read_server.pair_data\[100\] net:u_read_server.pair_data\[29\]
        comment: capacity:0 usage:2 overflow:2
        bbox = (39.9000, 9.1200) - (40.4700, 9.6900) on Layer -

The read data select was one OR chain over the four banks, so synthesis merged banks 0
and 1 in the channel between them and banks 2 and 3 together with that result in the other
channel, which then carried the write bus, both banks' data, the merged pair and the
result, about 404 signals against the channel's 485 M3 and M5 tracks less the 25% reserve.
The read server now merges each facing pair on its own (``pair_data``, kept through
synthesis). The next global route still overflowed, because global placement put the
final merge of the two pairs into the channel of banks 2 and 3 (130 ``OR2x2`` counted
there). A placement region for it failed at legalization, since the legalizer keeps every
other cell out of a region and could not place port and repair buffers. The placement
stage now moves the final merge above the SRAM row after global placement (a hook of the
slice's level), and the global route had no overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before (first route, overflow)
     - After
   * - M2
     - 26.5% usage, 4,534 overflow
     - 26.5%, 0
   * - M3
     - 27.9%, 0
     - 35.2%, 0
   * - M4
     - 15.7%, 2,073 overflow
     - 19.7%, 0
   * - M5
     - 5.5%, 0
     - 14.4%, 0

Crossbar hold after the clock tree
----------------------------------

The crossbar's first clock tree left 14,148 endpoints with hold violations at FF, nearly
all on ``SI`` pins, and hold repair stopped at its buffer limit::

    [INFO RSZ-0046] Found 14148 endpoints with hold violations.
    final |       0 |   13296 |            0 |    +7.6% | -51.309 | -28859.031 | u_retire_router.g_output[0].u_retire.q[18]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The crossbar has 536 clock gates, each with its own branch of the tree, and the chains
were stitched by location alone, so most scan paths ran between two branches tens of ps
apart. The chains now take the flops of one clock gate after another. The next tree had
1,081 endpoints and 2,488 hold buffers (the option ``-balance_levels``, tried in the same
run, is ignored by this OpenROAD, CTS-0132, and was dropped).

The same tree showed the crossbar's link budget was too tight where a clock gate's enable
comes straight from a link input, since the gate's clock arrives ahead of the registers'
mean::

    Startpoint: slice_response_valid[2] (input port clocked by core_clk)
    Endpoint: u_response_router.g_input[2].u_arrival.u_gate.u_icg
    -70.3   slack (VIOLATED)

The 632 ps outside came from the plan's allowance of 200 um of top wire at 382 ps. In the
placed top the farthest partner of a crossbar pin is about 170 um away, so the crossbar now
keeps 450 ps outside (250 for the far end, 200 for the wire). The next tree gave -3.4 ps
on one path, left to the global route stage's repair.

Netlists written from the stitched databases
--------------------------------------------

The scan shift simulation found two faults of the stitching stage in the netlists written
from the placed partitions: the old constant net of each ``scan_out`` kept the port's name,
so the netlist had two drivers on the port, and lockup latches and scan enable buffers
shared their names with nets. Stitching now removes what drove the constant, renames a
constant net that still serves other ports and names its nets apart.

Not yet checked
---------------

These runs stop at global route. Detailed routing, the extracted timing and sign-off follow
in the next records.
