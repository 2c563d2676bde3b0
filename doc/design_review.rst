Design review
=============

The plan was read three times before design work, each reading with only the customer's
specification and the plan: once for ordinary operation, once for limits, errors and mode
changes, and once for the budgets. Each reading worked concrete cases through the plan and
kept only the faults it could show (R1 to R12). A second reading of the plan found C1 to
C4, one of them (C2) in the staggered reset release that the first readings had passed.
The fixes are written into the Specification and into Interface. The covering runs
named below are the testbench runs (``+test=NAME``) and the flow runs recorded in
``runs/``. Results are those of the bench at commit 26d9456, where all eleven runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A response buffer per port indexed by tag is 4 x 16 x 128 = 8,192 flops, about
       2,990 um², more than the 2,640 um² of cells that a 44 x 120 um crossbar holds at
       50%.
     - High
     - Responses reserve one of 16 entries per port at dispatch. The crossbar is sized
       from its storage (about 110 x 120 um) and the die grows to about 706 x 136 um.
     - First synthesis (run record r01): the storage is close to the estimate, but the
       crossbar came to about 72,000 cells and needed about 186 um of width. Two pools of
       8 entries per port brought it to 59,216 cells. Placed utilization in r03.
   * - R2
     - With 16 tags at 0.9 reads a cycle per port, the mean round trip may be 17.8 cycles.
       A 12-cycle path plus about 7 cycles of queueing needs 19, which gives 3.52 to 3.54
       reads a cycle.
     - High
     - A 5-bit tag (32 outstanding) and 16 response entries per port (3.88 reads a cycle
       estimated at 12 cycles). Any change to the path repeats the estimate.
     - ``workload`` run: 3.68 lines a cycle (3.64 to 3.70 over seven seeds) with 32 tags,
       after the read queue depth was raised (run record r02).
   * - R3
     - ``raster<r>_read_ready`` can not see the slice, so it falls when any of the port's
       four queues nears full. With 4-deep queues the read rate fell to 3.00 to 3.36.
     - Medium
     - Queues per port and slice in the crossbar (16 deep, from the measured read rate)
       and a slice read queue of 8. The remaining head-of-line blocking is stated in
       Interface.
     - ``workload`` run (8-deep queues gave 3.46 to 3.55, run record r02) and
       ``one_slice`` run (all four ports on one slice).
   * - R4
     - Four raster units retiring one primitive a cycle at random load each slice's three
       decrements a cycle to 100%. The block reaches about 3.8 primitives a cycle, and a
       workload that retires every cycle fills the ring and stalls export.
     - Medium
     - None to the count array, whose rate the specification fixes. The workload uses
       counts of realistic reuse and the saturated rate is recorded.
     - ``workload`` run (``retire_primitives_per_cycle``) and ``saturated_retire`` run,
       which records the saturated rate.
   * - R5
     - Raster 0 reads slot 37 of slice 3, then retires the primitive that holds its last
       reference. The wave is released and reallocated while the read waits in a full
       queue, and the read returns the new wave's line with no error.
     - Medium
     - A raster unit retires a primitive only after all responses to its reads of it have
       returned. The bench's raster models keep and check the rule, and the reference
       model flags a read of a released wave.
     - ``retire_overtake`` run, and the reference model check in every run. The flag is
       shown to fire by the bench's self-test only, since the raster models keep the
       rule.
   * - R6
     - A station's valid flop behind a clock gate enabled by valid never sees its
       synchronous reset, because the gate stays closed in reset. It keeps a random value
       and sends phantom retirements that release live waves.
     - High
     - Every ``clock_gate`` enable is ORed with its level's reset, and valid and state
       flops are never behind a data-dependent gate.
     - Planned: the project's four-state Icarus run (no control output unknown after
       reset) and sign-off's gate-level runs from random starts. Not run yet.
   * - R7
     - Retirement (3, 4, 40) arrives while slot 3 is already 0. Dropping all three leaves
       slots 4 and 40 at 1 for good, the tail stops and credits end within 8 waves. The
       whole-retirement check also puts a 256-wide reduction into the one-cycle loop.
     - Medium
     - Errors are handled per index inside each entry (saturate at zero, count), and the
       other indices still count.
     - ``errors`` run: duplicate and underflowing retirements, then normal traffic to
       completion.
   * - R8
     - An error pulse launched on a core edge that coincides with an ``aclk`` edge is gone
       before the next ``aclk`` edge and is never counted. Events in consecutive core
       cycles count once, and an AXI write strobe acts on two core edges.
     - Medium
     - Counters, sticky bits and watermark compares run on ``core_clk``. AXI reads their
       levels, and an AXI write becomes a one-core-cycle strobe.
     - ``registers`` run: events in consecutive cycles and on both phases, a sticky
       clear swept over the event's arrival.
   * - R9
     - During a core reset alone, an AXI write that clears a counter completes with OKAY
       and is lost. Small limit defaults after an AXI reset would stop credits, and large
       ones would lift the limits software had set.
     - Medium
     - Core-domain registers answer SLVERR during a core reset. Limits reset to the full
       ring, and credits then follow the wider limits.
     - ``core_reset`` and ``axi_reset`` runs, each in mid-traffic with an access in the
       first cycle after the reset.
   * - R10
     - Only M3 and M5 leave the 10 um channel of a facing SRAM pair (about 485 tracks),
       and two banks with their own read and write buses need 532 signals.
     - Medium
     - One shared write bus in and one read bus out per channel after a 2:1 mux, about
       276 signals. The channel may grow to 12 um.
     - The slice's first global route overflowed in the channel of banks 2 and 3, which
       carried both banks' data, the merged pair of banks 0 and 1 and the final merge,
       about 404 signals. Each pair is now merged on its own (``pair_data``, kept) and the
       final merge is moved above the SRAMs after global placement. The next global route
       had no overflow (run record r04).
   * - R11
     - On a clock spine from the west edge, the ``rst_n`` register and the raster 3 station
       are about 465 um apart and their clock arrivals differ by 185 to 280 ps, against a
       45 ps window at port registers.
     - Medium
     - The clock runs unloaded to the die centre, then in balanced branches, with every
       top sink and partition clock pin at one insertion delay.
     - The top's trunk runs to the die centre, the stock builder builds below it, and every
       branch, partition pin and the ``axi_clk`` root are padded to one insertion delay
       on global routes (run record r05, runs t5 and t6 at 18b579d). The top's registers
       now spread 123 ps at SS and 87 ps at FF after global route, against 473 ps before.
       Still open: on the extracted parasitics of the routed top (run t10, record r13)
       305 of 879 port registers lie outside the window at SS, worst 130.3 ps, and 13 at
       FF, since the balance is measured on global routes (``signoff/pending``).
   * - R12
     - At 192 slots, slot values 192 to 255 fit the port but name wave entries that do not
       exist (X in simulation). At 320 slots two groups of 16 do not cover the indices.
     - Low
     - Slots at or above ``SLOTS`` are dropped and counted, a read of one gets a defined
       response, and the predecode is written from ``SLOTS``.
     - ``errors`` run at ``SLOTS`` = 192: reads of slots 192 to 255 each get one
       zero-data response and a read error, and retirements that carry such slots still
       release their wave.
   * - C1
     - Four raster ports read one bank of slice 0 while engine 0 writes every cycle. The
       bank serves fewer than one read a cycle, the crossbar sends one a cycle with up to
       64 in flight, and the slice's 8-deep read queue overflows and loses reads.
     - High
     - The crossbar holds a credit for each slice read queue and dispatches a read only
       with both a response entry and a queue credit.
     - ``one_slice`` run: all four ports read one bank of slice 0 while engine 0 writes
       it every cycle, then bank 0 of every slice at once, and every tag returns.
   * - C2
     - Levels leave core reset west to east. A port station already out of reset accepts a
       read for a slice still in reset, or a slice still running returns an old response
       into a cleared crossbar, so the read is lost or misdelivered.
     - High
     - Equal reset depth of 6 cycles to every level and port station, so all enter and
       leave core reset in one cycle.
     - ``core_reset`` run with a one-cycle ``rst_n`` pulse and a long one in
       mid-traffic.
   * - C3
     - Credits held across a core reset were unspecified. The slice starts again at entry
       0, and an engine that allocates with its old credit for entry 5 hands out slots of
       entry 5 while its data goes to entry 0.
     - Medium
     - A core reset voids credits, waves, reads and retirements, and engines and raster
       units discard them. An allocation without a credit granted since the reset is
       ignored and counted.
     - ``core_reset`` and ``errors`` runs.
   * - C4
     - Software writes a line limit of 128 or a wave limit of 0. No credit can be granted
       even on an empty ring, so the engine stops for good.
     - Low
     - Limits are clamped from below to two waves and 512 lines.
     - ``ring_full`` and ``registers`` runs (every 4-bit WAVE_LIMIT value, line limits
       below 512).
   * - O1
     - Scan chain lengths and hold in shift mode were not reached by the review.
     - Open
     - Chain lengths are counted at scan insertion.
     - Planned: scan shift simulation through every chain and sign-off timing in
       ``shift``.
   * - O2
     - The AXI4-Lite ready paths were not reached by the review.
     - Open
     - None yet.
     - Planned: sign-off timing of the AXI4-Lite port budgets.
   * - O3
     - The number of hold buffers at the SRAM inputs at the fast corner was not reached by
       the review.
     - Open
     - None yet.
     - Planned: slice timing after the clock tree at the fast corner.
   * - O4
     - The SLVT share was not reached by the review.
     - Open
     - None yet.
     - Planned: the project's SLVT share check at each level (32% at most).
   * - O5
     - Power-on with ``scan_enable`` high was not reached by the review. A flop in shift
       takes its scan input, so a reset applied then has no effect.
     - Open
     - Integration keeps ``scan_enable`` low while ``rst_n`` is asserted (Integration,
       Clocks and resets).
     - None yet.

The readings also checked and found sound the credit rule at ``N`` = 1, 4 and 8 with two
credits outstanding, the ring exactly full and exactly empty, the line wrap from base 896,
the skewed bank map, write rotation in either export order, count-0 vertices and three
matches on one slot, slice utilization, pin counts on the crossbar and slice edges, M6
tracks over the slices, each latency hop, the SRAM read cycle, the count loop (about
400 ps) and the port budgets.

Review of a proposed change: one response pool per slice
----------------------------------------------------------

Because the crossbar did not route (run records r11 and r14), we proposed splitting each
raster port's 16 response entries into four pools of 4, one pool per slice, in place of
two pools of 8 per crossbar edge. Only one slice would then write an entry, which removes
the 2:1 data select in front of each of the 8,192 entry bits and half of the loads on each
slice's response bus. The change was read once more, with only the customer's
specification and the changed plan. On the sustained workload it read 3.66 to 3.71 lines
a cycle over seven seeds, against 3.64 to 3.70 with the edge pools, so the workload could
not tell the two apart.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Raster 0 alone streams reads into slice 3, one a cycle. Its pool of 4 at that slice
       is empty after four reads, and an entry returns only when its response is sent, 7
       cycles after its read left. The pair then carries 4 reads in 7 cycles, and every
       fourth read waits 3 cycles longer than the one before, so the 12-cycle bound breaks
       from the ninth read on with no other traffic. Uniform reads ask each pair for about
       0.23 lines a cycle, which 4 entries hold, so the workload does not show it.
     - High
     - The change was not made. The crossbar keeps two pools of 8 per port, which cover
       the 7-cycle turnaround of one pair at a read a cycle.
     - ``far_read`` run, stream phase: raster 0 sends 64 reads into slice 3 back to back
       and every read must return within 12 cycles. The edge pools take 73 cycles, worst
       read 9 cycles. The per-slice pools, built as a package copy, take 118 cycles with a
       worst read of 32, and the run fails.
   * - P2
     - The two entry bits that name the pool would be tied at the top, so the slice carries
       bits that only ever hold constants through its read queue and response path.
     - Low
     - Not made, with P1. With the edge pools the top ties the one pool bit in the same
       way.
     - The crossbar asserts in every bench run that each response names an entry of its
       own slice's pool.
