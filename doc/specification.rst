Specification
=============

Gunzburg-ATR keeps the shaded vertex attributes of a four-engine GPU between export and
rasterization. Each shader engine writes its waves into its own ring slice. The four raster
units read attribute lines back through a central crossbar and retire primitives, and each
retirement counts down a reference per vertex until whole waves can be released and their
lines reused. The block is built in ASAP7 at 1.1 GHz as one top level with five hardened
partitions of two types. What is seen at the ports and registers is specified in
Interface.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level (module)
     - Instances
     - Own cells, estimate
     - SRAMs
     - Cell limit
   * - ``ring_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000 (13,722 at RTL freeze, 192 slots)
     - 4 x ``fakeram_256x128``
     - 40,000
   * - ``raster_crossbar``
     - ``u_crossbar``
     - 20,000, corrected to 60,000 (59,054 at RTL freeze)
     - none
     - 60,000
   * - ``gunzburg_atr``
     - top
     - 10,000 (10,559 at RTL freeze)
     - none of its own
     - 20,000

The cell limits and the SLVT share of at most 32% of the cells at each level are the
specification's. Slice ``e`` serves engine ``e``, with ``e`` running from 0 (west) to 3
(east).

Units
-----

Ring slice
^^^^^^^^^^

``count_array``
   One 6-bit reference count per slot. It applies one retirement (three slot indices) a
   cycle and is the hardest unit of the slice, described under Count and release pipeline.

``wave_allocator``
   Keeps the wave table (line base, lines per vertex, export done, finished) and the line
   ring head, and grants export credits.

``export_writer``
   Takes export beats, forms the line address, loads counts from attribute-0 beats and
   sends each write to its bank.

``release_coalescer``
   Advances the tail over every contiguous finished wave in one step and frees their
   entries and lines.

``read_server``
   Holds a read queue of 8, looks up the wave base, forms the line address, schedules the
   banks around the writes and returns each line with its tag.

``ring_bank``
   Wrapper around one ``fakeram_256x128`` (single port, 256 rows of 128 bits).

Raster crossbar
^^^^^^^^^^^^^^^

``read_router``
   A 16-deep queue for every pair of raster port and slice, and a round-robin arbiter per
   slice, so up to four reads leave a cycle. A port's registered ready falls when any of
   its four queues could overflow. The plan had 8-deep queues, which held the workload at
   3.46 to 3.55 reads a cycle (run record r02).

``response_router``
   Sixteen response entries per raster port, in two pools of eight: one for slices 0 and
   1 at the west edge and one for slices 2 and 3 at the east edge. A read is dispatched
   only when it has reserved an entry in its slice's pool at its port and holds a credit
   for the slice's read queue, so a response is never dropped and a slice queue never
   overflows. With the pools each entry takes data from two slices, not four, which
   saves about 17,000 cells of entry select against one shared pool. Each port sends one
   response a cycle, entries already waiting first in round-robin order, and an arriving
   response passes straight through when nothing waits.

``retire_router``
   Routes retirements to the owning slice with the same queue per pair (8 deep).

Top
^^^

``axi_regfile``
   The AXI4-Lite register file (Interface, AXI4-Lite register port). Configuration
   registers run on ``axi_clk``. Counters, sticky bits and the watermark compare run on
   ``core_clk``, because a half-rate sampler misses a one-cycle core event.

Configuration and event links
   Each slice's limits reach it as levels over a configuration link of plain registers, one
   per station (1 for slice 0, 2 for slices 1 and 2, 3 for slice 3). They load at every
   ``clk`` edge and have no valid and no reset, so the slice's credit logic always holds
   the register file's present limits within a fixed number of cycles, across a core or
   AXI reset too (Interface, Credits). Events and occupancy come back over a chain of
   ``bus_station`` registers with valid, one more than the configuration link has.

``bus_station``
   A pipeline register on the long buses. Where its valid comes from a top register (every
   event station after the first), its data is clock-gated on valid. Where valid comes
   straight from a partition output or a top input (the read, retire and response stations
   at the raster ports and each link's first event station), the data is held by a load
   enable on the ungated clock instead, because a gate's enable is timed to the gate's own
   clock, which arrives ahead of the registers' clock. Every clock gate of the top is
   therefore enabled from a top register.

``reset_pipe``
   The core reset pipeline (see Resets).

``clock_gate``
   Wrapper around the ASAP7 ICG with its test enable on ``scan_enable``. Its enable is
   ORed with the level's reset, so reset reaches every gated flop. Valid and state flops are
   never behind a data-dependent gate.

Ring organization
-----------------

A wave with ``N`` lines per vertex (1 to 8) owns ``32 * N`` consecutive lines from a base
that is a multiple of 32. Vertex ``v`` and attribute ``a`` live in line
``(base + 32 * a + v) mod 1024``, which is stored in bank
``(line[1:0] + line[6:5]) mod 4`` at row ``line[9:2]``. The four lines of one row differ
only in ``line[1:0]``, so they fall in four different banks and the map is one-to-one. The
skew term ``line[6:5]`` moves with the attribute, so both the vertices of one attribute
and the attributes of one vertex rotate over the banks.

As an example, take a wave with ``N`` = 8 at base 896. It owns lines 896 to 1023 and
then wraps to lines 0 to 127. Vertex 5 lands as follows.

.. list-table::
   :header-rows: 1

   * - Attribute
     - Line
     - ``line[1:0]``
     - ``line[6:5]``
     - Bank
     - Row
   * - 0
     - 901
     - 1
     - 0
     - 1
     - 225
   * - 1
     - 933
     - 1
     - 1
     - 2
     - 233
   * - 2
     - 965
     - 1
     - 2
     - 3
     - 241
   * - 3
     - 997
     - 1
     - 3
     - 0
     - 249
   * - 4
     - 5
     - 1
     - 0
     - 1
     - 1
   * - 5
     - 37
     - 1
     - 1
     - 2
     - 9
   * - 6
     - 69
     - 1
     - 2
     - 3
     - 17
   * - 7
     - 101
     - 1
     - 3
     - 0
     - 25

Vertices 0 to 3 of attribute 0 (lines 896 to 899) go to banks 0 to 3 in row 224.

Writes take bank priority, so export is never stalled by reads and a bank needs only one
write register. Reads wait in the slice's read queue and are served out of order across
the banks.

Credits
^^^^^^^

The credit rule is given in Interface, Credits. Its effect is that every credit is backed
by a free wave entry and 256 lines, enough for the largest wave, because the slice grants
the credit before it knows ``N``. With the limits at reset (6 waves at ``SLOTS`` = 192,
1,024 lines), one engine and no releases, the ring fills as follows.

.. list-table::
   :header-rows: 1

   * - ``N``
     - Lines a wave
     - Limit that binds
     - Ring at most
   * - 1
     - 32
     - Waves: credits stop at 6 waves allocated or promised, and the line test always
       passes
     - 6 waves, 192 lines
   * - 4
     - 128
     - Waves: credits stop at 6 waves allocated or promised, and the line test passes up
       to then (at most 512 + 2 x 256 = 1,024)
     - 6 waves, 768 lines
   * - 8
     - 256
     - Lines: with 2 waves allocated and one credit outstanding the second credit is
       granted (512 + 2 x 256 = 1,024), so the ring fills exactly
     - 4 waves, 1,024 lines

Note that the line test leaves part of the ring unused for some ``N``. The worst case is
``N`` = 5, where the ring holds 5 waves and 800 lines (the sixth needs 800 + 256 = 1,056).
This costs capacity, never correctness.

Count and release pipeline
--------------------------

Retirements reach a slice from ``retire_router``, one a cycle. The first stage checks each
of the three slot indices against ``SLOTS`` and predecodes it into two one-hot groups
(16 x 16 at 256 slots, written from ``SLOTS``), then registers them. In the update stage
every entry ANDs its pair of bits for each index, so each predecoded bit fans out to 16
entries, not 256. The entry subtracts its 0 to 3 matches, saturates at zero, detects zero
and writes back. Decrement and zero detect form a one-cycle loop (about 400 ps estimated
before synthesis).

Errors are handled per index inside each entry. A decrement below zero saturates at zero,
and an index at or above ``SLOTS`` or in a wave that is not both allocated and export-done
is dropped. Each is counted (Interface, Raster retirements), and the other indices of the
retirement still count. A load from ``export_writer`` and a decrement never meet on one
entry, because a slot is loaded before its wave is export-done and a retirement is legal
only 8 cycles after the wave's last beat.

A wave is finished when it is export-done and its 32 zero flags are all set. Waves finish
in any order. ``release_coalescer`` looks from the tail for the run of finished waves
without a gap, releases all of them in one step, and returns their entries and lines to
``wave_allocator``. The release is registered twice before the wave and line counts drop
in ``wave_allocator``, so the freed space counts for credits within four cycles, as in
Interface, Credits.

Retirement capacity is three vertices a cycle per slice. Four raster units that each
retire one primitive a cycle at random load each slice to exactly that rate, and with
8-deep queues the block then retires about 3.8 primitives a cycle (planning estimate).
That figure is recorded, not a target.

Read path
---------

A read is captured by its port station in the top's south band and queued in
``read_router`` by port and slice. Each slice's arbiter picks one port a cycle among the
reads that have both a response entry at their port and a credit for the slice's read
queue. The slice's ``read_server`` looks up the wave base, forms the line address, and
issues the read when its bank is not being written. The line returns with its tag to the
reserved response entry, and ``response_router`` drives one response a cycle at each port.

A read waits while its bank is written. An engine can write one bank for up to ``8 * N``
cycles in a row within a wave (all of the wave's lines in that bank), and up to twice that
across a wave boundary, so a read can wait that long behind export. This does not affect
the bound below, which is for a read without contention.

Latency budget
^^^^^^^^^^^^^^

The farthest read is raster 0 reading slice 3. The count starts in the cycle of the
request handshake on ``raster0_read_`` and ends in the cycle in which its response is valid
on ``raster0_response_``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Where
   * - 0
     - Request captured by the port station
     - Top, south band under the raster 0 pins
   * - 1
     - About 200 um of wire to the crossbar input register
     - Top
   * - 2
     - Queue write and per-slice arbitration
     - Crossbar
   * - 3
     - About 160 um of wire to slice 3's input register
     - Top
   * - 4
     - Wave base lookup, line address and bank choice, sampled by the SRAM at the end
     - Slice
   * - 5
     - SRAM read (218 ps plus derate), bank mux, output register
     - Slice
   * - 6
     - About 160 um of wire to the crossbar's response register
     - Top
   * - 7
     - Response entry bypass and port arbitration
     - Crossbar
   * - 8
     - About 200 um of wire to the port station
     - Top
   * - 9
     - Response valid on the port
     - Top

Nine cycles are planned against the specification's bound of 12. Up to two more may go to
a mid-strip station or a second arbitration stage, decided from the first placed timing.
The SRAM access time comes from the typical-only SRAM model and is an estimate.

Response entry allocation
^^^^^^^^^^^^^^^^^^^^^^^^^

Each pool of a port (8 entries, served by 2 slices) has an ``entry_allocator``. Free
entries wait in an 8-position circular list, and each slice has one pick slot that holds
an entry taken from the list ahead of need. A slot that is used or empty is refilled from
the front of the list in the same cycle, and the list is advanced past those entries at
the start of the next cycle. A released entry is written at the tail position, and the
tail moves on by one. We show that the tail position never holds a listed entry, so that
a write there without a release (sign-off's surviving crossbar mutant) changes nothing
that any port can see.

In a cycle let ``L`` be the number of listed entries (``current_count``, after the
advance), ``P`` the number of full pick slots, and ``F`` the number of entries reserved by
a read whose response has not yet been sent.

1. The tail equals ``current_head + L`` modulo 8. At reset the head is 0, ``L`` is 6 and
   the tail is 6. The advance moves the head forward and ``L`` back by the same number,
   and a release adds one to both the count and the tail.
2. ``L + P + F = 8``. At reset this is 6 + 2 + 0. A refill that finds a listed entry moves
   it from the list to a slot, a read moves it from its slot to reserved, and a release
   moves it from reserved back to the list. A release always names a reserved entry,
   because a response lands only in the entry that its read reserved (asserted in
   ``response_buffer``), each read returns exactly once, and the entry is released when
   its response is sent.
3. ``L`` is never 8. By (2) that needs ``P = 0`` and ``F = 0`` in some cycle ``t + 1``.
   A read that reserves an entry in cycle ``t`` leaves it reserved in ``t + 1``, so no
   read took an entry in ``t``. Both slots are then empty in ``t + 1`` only if both were
   empty in ``t`` and neither refill found an entry. Empty slots always refill, so the
   list was empty in ``t``, and in ``t + 1`` it holds at most the one entry released in
   ``t``.

The listed positions run from ``current_head`` to ``current_head + L - 1``, so by (1) and
(3) the tail is never one of them. A position past the tail joins the list only through a
release, which writes it first. The list window does read positions past the listed
ones, but a refill from such a position leaves its slot empty, and an empty slot's entry
is never used: a read is granted only with a full slot (asserted in ``entry_allocator``),
and the read's entry register loads only on dispatch or in reset. The mutant therefore
changes no port in any legal run, and no test at the crossbar's ports can catch it. The
allocator's own assertion that no release arrives while all 8 entries are listed checks
(3) in every cycle that has a release, in every bench run.

Throughput
----------

Each slice accepts one export beat a cycle, so the block writes four lines a cycle.
Reads are limited by the tags in flight. At 0.9 reads a cycle per port, 32 tags allow a
mean round trip of 32 / 0.9 = 35.6 cycles, against about 19 cycles for a 12-cycle path
with the queueing at the slice and the response port (about 7 cycles). Sixteen tags
would allow only 17.8.

The figures are measured by the testbench's ``workload`` run, in which every engine
exports every cycle, each raster unit reads every cycle from a uniformly random slice, and
retirements follow per-vertex counts of realistic reuse, so that they stay below one
primitive per slice per cycle. The latency is measured by the ``far_read`` run alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Specification's limit
     - Planning estimate
   * - ``write_lines_per_cycle``
     - ``workload``
     - at least 4.0
     - 4.0
   * - ``read_lines_per_cycle`` (four ports)
     - ``workload``
     - at least 3.6
     - 3.88 at 12 cycles, 32 tags, 16 entries (3.54 with 16 tags)
   * - ``retire_primitives_per_cycle``
     - ``workload``
     - recorded
     - below 4, set by the workload
   * - ``far_read_latency_cycles``
     - ``far_read``
     - at most 12
     - 9

The ``saturated_retire`` run retires one primitive per raster unit per cycle and records
the saturated rate. At commit 26d9456 the runs gave 4.000 lines written and 3.678 read a
cycle, 0.775 primitives retired a cycle in the workload and 3.69 when saturated, and a far
read of 9 cycles. The read rate falls as the path grows, so any change to the latency
budget repeats the measurement.

Sizing parameter SLOTS
----------------------

``SLOTS`` is the number of vertex slots in one slice. It is 256 as planned, and 192 to 320
in steps of 32 are allowed. The ring holds ``WAVES = SLOTS / 32`` wave entries (6 to 10).
``SLOTS`` is a constant in ``gunzburg_atr_pkg``, never overridden at an instance, and is set
once at the first synthesis to bring the total nearest 110,000 cells. The count array and
its predecode scale with it, and the slot and ``credit_wave`` port widths follow it
(``$clog2(SLOTS)`` and ``$clog2(WAVES)``).

The counts measured at the first synthesis are recorded here (run record r01, standard
cells from the flow's synthesis, macros aside). ``SLOTS`` only moves the slices, so 192,
the smallest allowed size, is the one nearest 110,000 and was set in the package. The
crossbar is far above its estimate, and its planned size is corrected to the measured
figure after the response pools. The last column is the count of the flow's synthesis
at commit 792f5a8.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - First synthesis
     - Planned now
   * - ``SLOTS``
     - 256
     - 192 (chosen)
     - 192
   * - ``ring_slice`` cells (each)
     - 20,000
     - 16,701 at 256 slots, 13,309 at 192
     - 13,609
   * - ``raster_crossbar`` cells
     - 30,000
     - 71,863
     - 59,216
   * - ``gunzburg_atr`` own cells
     - 10,000
     - 11,115
     - 10,564
   * - Total cells
     - 120,000
     - 136,214 at 192 slots
     - 124,216

The total stays about 13% above the customer's figure of about 110,000 cells. Nothing is
added or removed to reach it: the crossbar's storage is what the plan sized (about 19,000
flops with the deeper read queues), and its entry selects and queue logic come on top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Sinks
   * - ``core_clk``
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - Partitions, stations, counters
   * - ``axi_clk``
     - ``aclk``
     - 1.818 ns (550 MHz)
     - ``axi_regfile`` configuration and AXI interface

Both clocks come from one PLL and ``axi_clk`` rises with every other ``core_clk`` edge,
so the crossings between them are ordinary single-cycle synchronous paths. The
``axi_clk`` tree is built to the insertion delay of the ``core_clk`` tree at the crossing
registers, otherwise hold on those paths fails by the difference in latency. There are no
multicycle or false paths between the two clocks. Uncertainty is 27 ps for setup and
8 ps for hold in every mode, and the paths between the two clocks carry 30 ps more each
way, for the offset between ``clk`` and ``aclk`` that the chip may bring to the pins
(Integration, Clocks and resets).

There are two modes. In ``func`` both clocks run at speed with ``scan_enable`` at 0. In
``shift`` ``scan_enable`` is 1 and both clocks run at 10 ns (100 MHz).

Resets
------

Both resets are active low and synchronous to their own clock. No ASAP7 scan flop has an
asynchronous reset, so every flop has a synchronous reset or none.

A 1.1 GHz reset can not cross the strip in one cycle, so ``rst_n`` is pipelined. It is
registered at the west edge and passes through four stages in the top ahead of every
partition, then through two stages inside the partition that feed its own reset tree. The
top's own logic and every port station are tapped at the same depth. Every level and port
station therefore enters and leaves core reset exactly 6 cycles after the pin, in the same
cycle. The farthest partition pin, slice 3's link edge at x 675.6 um, is about 670 um from
the west register. As built in run t10, the placer put the second stage at the west edge
(x 3.5 um), so it drives the third stage of every site directly, up to 538 um away (slices
2 and 3 split at x 527.4 um), and the last hop to slice 3's pin is 146 um.

What a core reset alone does is given in Interface, Core reset. In short, the rings,
counts, queues and counters are cleared, every engine and raster port is held not ready,
and everything in flight is void while the configuration is kept. What an AXI reset alone
does is given in Interface, AXI reset. The configuration returns to the full ring and the
rings keep running.

Scan
----

Scan is full. After synthesis every flop is swapped to an ``SDFHx*`` scan flop and the
chains are stitched by location. Each level has eight chains. Top chain ``k`` enters at
``scan_in[k]``, threads slice 0, slice 1, the crossbar, slice 2 and slice 3, then the top's
own segment, and leaves at ``scan_out[k]`` on the east edge. A lockup latch sits at every
level boundary and wherever the clock changes, except at the chain's very end.

The top's segment comes last because ``scan_out`` keeps its 455 ps budget in the
functional mode too. ASAP7's scan flop has no timing arcs conditional on ``SE``, so the
path from a chain's last element to ``scan_out`` is timed in the functional mode as well.
A lockup latch opens at the falling edge (454.5 ps) and can never meet that budget, so
each top chain ends in a rising-edge ``core_clk`` flop of the south band near the east
edge. Inside a partition a chain still ends in its lockup latch, next to the ``scan_out``
pin, and the half cycle after it is split between the two levels and the top wire
(Sizes and margins, Port budgets).

The top's segment starts at slice 3's chain output with a latch that is open while the
clock is high, placed next to that pin, so the route to the first top flop has a whole
cycle. The segment then runs west along the lower half of its strip, takes the chain's
``axi_clk`` flops in the west region between two lockup latches, and comes back east
along the upper half to ``scan_out``. Each of those latches stands beside the first flop
after it, and the buffers of the link from the group's last flop lead into it. A link
between two groups can cross the register file, and this way its wire is timed over a
whole cycle from the last flop, while the latch's half cycle covers only a short one. A partition's chain that enters and leaves on one
edge runs the same way out and back, and every chain takes the flops of one clock gate
after another, so that most scan paths stay inside one branch of the clock tree. Within a
gate's flops the chain steps to the nearest flop not yet taken.

``scan_enable`` reaches every flop's and every clock gate's ``SE`` pin through a buffer
tree built at stitching by location. The first level cuts the pins into tiles of 32, in
bands from south to north, and each level above cuts the buffers below it into tiles of 4,
with a buffer at the centre of each tile. The signal is held constant in both modes, and
timing repair passes over a constant net, so the global placement stage repairs the tree
with the case analysis lifted. Beyond that the tree's shape keeps its slew within the
limit.

In the slice each chain starts at the flop nearest its ``scan_in`` pin, taken out of the
strips, and its last lockup latch is clocked from the ungated tree one buffer above the
leaves. Sizes and margins (Slice scan ports) gives the reasons. In the crossbar each
chain's last lockup latch is clocked from the output of the nearest ungated leaf, beside
that leaf's registers, and not from its last flop's clock gate, whose branch runs later
and put the latch outside the port registers' skew window.

The ASAP7 scan flop has only an inverted output (``QN``), so each flop on a chain inverts
the data passed to the next. The scan shift simulation (``make scan-shift-LEVEL``) finds
all eight chains of the routed slice non-inverting at ``scan_out`` (an even number of
flops each). The top's polarity is measured once it is routed; the earlier stitching gave
one inverting chain of eight.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - IR drop share
   * - Partitions
     - Rails on M1 and M2, straps on M5 (the partition's power pins), joined to the
       SRAMs' M4 rails
     - 0.75% (4.7 mV)
   * - Top
     - Mesh on M8 and M9, via stacks down to the partitions' M5 straps, M5 straps over
       its own rows
     - 1.75% (11.0 mV)

The specification's limit of 2.5% per rail at 0.63 V is 15.75 mV, and it is shared between
the levels because their drops add. Power enters at bumps modelled as sources on M9, one
every 50 um in x and y for each rail, with the two rails 25 um apart. Each SRAM is assumed
to draw 2 mW.

Grid as built
^^^^^^^^^^^^^

Every level has VDD and VSS rails on M1 and M2 along its rows (18 nm wide, 0.54 um pitch)
and 0.12 um straps on M5 every 5.4 um, joined by vias from M2 to M5. In a partition the M5
straps are the power pins. The slice and the top have a second set of M5 straps halfway
between the first, because with one set the slice's VDD drop reached 0.84% at the north
end of its first SRAM channel, and each SRAM's M4 rails join the straps that pass over it.
The top adds a mesh of 1.6 um straps on M8 and M9 every 6.25 um, an eighth of the bump
pitch, so each bump lands on two or three M9 straps of its net. The mesh reaches the top's
own M5 straps and, through via stacks, the M5 straps of every partition. Each stack gives
every V5 and V6 cut its own M6 pad, 96 nm apart, which keeps M6 under its width limit and
the V6 cuts at their spacing. The grid keeps 0.54 um off each partition, half of the
partitions' placement halo, so the rails along the bands keep their stacks. The pdn stage checks that every M1 rail of the
level has a full stack to M5 at least once per spacing of its net's M5 straps, and fails
otherwise. The bumps are given to sign-off as 288 VDD and 432 VSS feed points on M9 for the
48 bumps of each rail (``make bumps``).

The static drops below come from sign-off runs: s15 (slice a3) and s5 (crossbar d5). A
partition is analysed with ideal supplies at its M5 pins. The top's sign-off on this grid
needs a routed crossbar's GDS and has not run; its row gives the project's own estimate
on the placement and activity of run t10 with the bumps as the only sources (run g9,
record r16), and the figures of sign-off s7 on t10's earlier grid. The SRAM model is
typical-only, so every figure that includes SRAM power is an estimate.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Rail
     - Static drop
     - Share
     - Worst instance, x and y (um)
   * - ``ring_slice`` (s15)
     - VDD
     - 0.152% (1.07 mV)
     - 0.75%
     - SRAM clock buffer ``sram_clk_0``, 41.4, 91.0
   * - ``ring_slice`` (s15)
     - VSS
     - 0.174% (1.22 mV)
     - 0.75%
     - SRAM clock buffer ``sram_clk_1``, 41.4, 90.7
   * - ``raster_crossbar`` (s5)
     - VDD
     - 0.641% (4.48 mV)
     - 0.75%
     - Clock buffer of response input 3, 201.2, 77.0 (east edge)
   * - ``raster_crossbar`` (s5)
     - VSS
     - 0.654% (4.58 mV)
     - 0.75%
     - Clock buffer of response input 2, 201.2, 76.7 (east edge)
   * - ``gunzburg_atr``, own estimate (g9)
     - VDD
     - 1.17% (8.2 mV)
     - 1.75%
     -
   * - ``gunzburg_atr``, own estimate (g9)
     - VSS
     - 0.80% (5.6 mV)
     - 1.75%
     -
   * - ``gunzburg_atr`` (s7, earlier grid)
     - VDD
     - 2.583% (18.1 mV)
     - 1.75%
     - ``u_slice1`` clock delay buffer, 312.7, 19.2
   * - ``gunzburg_atr`` (s7, earlier grid)
     - VSS
     - 41.873% (293 mV)
     - 1.75%
     - Register clock buffer below the trunk, 429.2, 11.9 (top row of the south band)

Both partitions keep their shares. On t10's grid the top's VSS rail along the south halo's
edge (y 11.88 um) had no stack up to the M5 straps under the crossbar, because that grid
kept the full 1.08 um halo off each partition and the stack reached past it, and the mesh
was too sparse for the partitions' pins and the channels. The grid above fixes both in the estimate, which is not sign-off's figure. The
power that sign-off estimates for the workload is 31.25 mW for a slice (s15), 30.7 mW for
the crossbar (s5) and 170.0 mW for the top with its partitions (s7).

Floorplan
---------

The die is a strip of 808.3 x 143.1 um (5.65 to 1) between the shader-engine row to the
north and the raster row to the south, as built in run t10. The plan had about
706 x 136 um, and the strip grew because the crossbar came out 200 um wide, not 110. The
outline at RTL freeze is 808.7 um wide (RTL freeze), and the 0.4 um between the two is
the crossbar's width, 203.9 um as built (d5) against 204.3 um. The origin is the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um), run t10
     - Orientation
   * - Top region (``axi_regfile``, clock and reset entry)
     - 0 to 40.0
     -
   * - ``u_slice0``
     - 40.0 to 170.5
     - R0
   * - ``u_slice1``
     - 180.6 to 311.0
     - R0
   * - ``u_crossbar``
     - 321.1 to 525.0
     - R0
   * - ``u_slice2``
     - 535.0 to 665.5
     - MY
   * - ``u_slice3``
     - 675.6 to 806.0
     - MY

Every partition is 119.9 um tall and stands at y 13.0 to 132.8 um with a 1.08 um halo.
The plain channels between them are 10.08, 10.04, 10.04 and 10.08 um wide, west to east
(the specification allows 12 at most), and 2.2 um remain east of slice 3. The top's own
rows form a south band of 40 rows (y 2.2 to 13.0 um) under all partitions, which holds the
raster port stations, repeaters, the clock tree's trunk and branches, and the reset and
configuration stations, and a north band of 30 rows (y 132.8 to 140.9 um) for the engine
port buffers and the jog from the top's export pins to a slice's.

Pins
^^^^

Each engine's and raster unit's span is one quarter of the die width, 202.07 um on the
built die, from x = 202.07 * e to 202.07 * (e + 1) um. Engine ``e``'s export pins sit on
the north edge within its span, above the export pins on slice ``e``'s north edge. Each
raster unit's pins sit on the south edge at the end of its span nearest the crossbar. The
ranges as built are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Span, x (um)
     - Engine export pins, x (um)
     - Raster pins, x (um)
   * - 0
     - 0 to 202.07
     - 81.3 to 129.2
     - 187.9 to 202.0
   * - 1
     - 202.07 to 404.14
     - 221.9 to 269.8
     - 381.2 to 398.6
   * - 2
     - 404.14 to 606.20
     - 576.3 to 606.2
     - 406.7 to 426.1
   * - 3
     - 606.20 to 808.27
     - 716.8 to 764.7
     - 606.3 to 623.6

``clk``, ``aclk``, the resets, AXI4-Lite and the scan inputs enter on the west edge, with
``clk`` at y 8.9 um, level with the south band where the trunk runs. The scan outputs leave
on the east edge at y 39.5 to 40.4 um, next to slice 3, where the chains end. Every pin,
with its layer and position, is listed in Integration, Pin placement.

A slice's link pins (read requests, retirements, responses, configuration and events,
reset, scan and clock) sit on its east edge in R0, so the mirrored slices 2 and 3 face the
crossbar with the same pin placement. The crossbar's west edge serves slices 0 and 1 and
rasters 0 and 1, and its east edge serves slices 2 and 3 and rasters 2 and 3, so no top
bus crosses it. A slice's export pins are centred on its north edge, which puts them
inside the engine's span in slices 0, 1 and 3. Slice 2's centre (x 600.3 um) is inside
engine 2's span, but its pins run on to x 624.2 um, 18 um past the span's end, so the top
jogs those wires in its north band.

SRAMs
^^^^^

A slice's four SRAMs stand in one row flush with the south core edge as two facing pairs
(MY, channel, R0). The SRAM pins are on one short side, so each pair's pins face a
channel, 10.06 um wide as built, that holds both banks' data registers. Only M3 and M5
leave such a channel, so each carries one shared 128-bit write bus in and one 128-bit read
bus out after a 2:1 mux in the channel. The logic fills the band above the SRAMs and the
column on the link side.

Routing layers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Edge pins
     - Power
   * - Partitions
     - M1 to M5
     - M4 on the east and west edges, M5 on the north and south edges
     - M1, M2 and M5
   * - Top
     - M1 to M7, the eight 128-bit buses on M6 and M7 over the partitions
     - M4 on the west and east edges, M5 and M7 on the north and south edges
     - M1, M2, M5, M8 and M9

Repeaters on the top buses are placed only in the channels and bands.

Clock tree
^^^^^^^^^^

The clock enters on the west edge and runs unloaded to the die centre. From there it
branches east and west along the south band in balanced halves, with one tap up each
partition's link-side channel to its clock pin. Every top sink and every partition clock
pin (through the insertion delay in the partition's timing view) is balanced to one
insertion delay. A linear spine from the west edge would spread the top's port registers
by about 200 ps, far outside the 45 ps window (5% of the period) at port registers.

As built in run t21, ``core_clk`` runs from ``clk`` on six ``BUFx12`` trunk buffers along
the south band to the die centre, with no load on the way. Two branches of four nodes each
run east and west from there, mirrored about the centre, and a riser of three nodes goes up
each column free of partitions (the west region and the four channels) to the north band.
``axi_clk`` runs from ``aclk`` along the north band on four nodes. The script
``flow/levels/gunzburg_atr_clock.tcl`` finds these places by query and puts a tap buffer
at each partition clock pin, each clock gate and each cluster of top registers. A register
joins the nearest node, and each node's registers are cut into clusters of at most 40 um
both ways. In t21 that gave 53 ``core_clk`` register clusters, 16 clock gates and 6
``axi_clk`` clusters. A ``BUFx12`` beside each partition's tap drives its clock pin, and
one beside each clock gate drives the taps of that gate's clusters. The crossbar, which has
the largest insertion delay in its view, hangs directly on the trunk's end.

The distribution nets are routed on M6 and M7 with double spacing. The tool builds only the
local trees below the taps. The stage then routes the clock nets alone, extracts them and
balances once on those parasitics, before any signal net is routed. Each tap is brought to
the latest tap's mean with delay buffers in short-net slots, a partition counted through the
mean of its view's earliest and latest register. In t21 the balance had 58 taps and a
target of 790.0 ps at SS and 526.4 ps at FF, and its first round placed 313 delay buffers;
the second found nothing to add.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` mean arrival at the top's port registers
     - 846.6
     - 644.8
     - 529.6
     - s13
   * - ``axi_clk`` mean arrival at the register file's port registers
     - 898.4
     - 677.2
     - 551.9
     - s13
   * - ``core_clk`` at the slice clock pins
     - 538.5 to 575.6
     -
     -
     - t21
   * - ``core_clk`` at the crossbar clock pin
     - 461.8
     -
     -
     - t21
   * - Slice timing view, ``max_clock_tree_path`` at ``clk``, early view (a1, clock tree stage)
     - 343.6
     -
     - 243.3
     - t21
   * - Slice timing view, ``max_clock_tree_path`` at ``clk``, routed (a3)
     - 294.7
     -
     - 202.9
     - a3
   * - Crossbar timing view, ``max_clock_tree_path`` at ``clk``, early view (x1, clock tree stage)
     - 420.1
     -
     - 286.9
     - t21

On extracted parasitics (sign-off s13) all 873 ``core_clk`` port registers lie within
18.4 ps of their mean at SS (window 45.45 ps), and the worst clock pin slew is 26.6 ps at
TT (limit 60). The ``axi_clk`` registers of the 2,023 crossing pairs sit 16.6 to 79.0 ps
after their ``core_clk`` ends at SS, and every crossing path meets setup and hold. These
figures rest on the partitions' early views, whose clock tree path is about 40 to 50 ps
longer than the routed partition's (the slice's 343.6 against 294.7 ps at SS). A top
balanced to the early views therefore clocks the partitions' registers about 40 to 50 ps
early against its own, and the balance must be run again on the final views.

Sizes and margins
-----------------

Slice
   The four SRAMs take 4 x 16.72 x 84 = 5,618 um². At RTL freeze the slice synthesized to
   13,722 standard cells, of them 2,398 flops and 4 clock gates, which take 1,958 um² once
   the flops are scan flops (floorplan of run e3). With the SRAMs that is 7,576 um², and at
   52% it gives a core of 126.1 x 115.6 um and a die of 130.5 x 119.9 um. Routed, the
   standard cells take 2,390 um² (s6). The SRAM row is 2 x (2 x 16.72 + 10.06) = 87.0 um
   wide, which leaves a 39.1 um column on the link side and a 31.6 um band above the SRAMs
   (115.6 - 84).

Crossbar
   The plan sized the crossbar from its storage, about 14,000 flops with 8-deep read
   queues, at about 110 x 120 um. At RTL freeze it synthesized to 59,054 standard cells, of
   them 19,054 flops and 536 clock gates: the 16-deep read queues and the two response
   pools hold about 19,000 flops, and their entry selects and queue logic come on top.
   The planned size is therefore corrected to 60,000 cells, which the sign-off limits
   hold. The cells take 11,520 um² with scan flops (floorplan of run d5), and at 50% they
   give a core of 199.6 x 115.6 um and a die of 203.9 x 119.9 um. Routed, they take
   12,945 um² (s5). With the arrival decode (RTL freeze) it synthesizes to 58,781 cells,
   of them 19,086 flops.

Top
   The top's own logic synthesized to 10,559 cells at RTL freeze and 10,613 after the
   register file's clear decode (c22c180), of them 2,443 flops and 32 clock gates. Its
   cells take 1,582 um² (floorplan of run t10) beside the partitions' 87,004 um² in a
   core of 804.0 x 138.8 um, and 2,693 um² routed (s7). With the changes that RTL freeze
   lists it synthesizes to 12,274 cells, of them 8 clock gates. The total is 124,501
   standard cells at RTL freeze, and 125,943 after those changes (slices 4 x 13,722,
   crossbar 58,781, top 12,274).

Die
   Widths from west to east are 40.0 (top region) + 4 x 130.5 (slices) + 203.9
   (crossbar) + 10.08 + 10.04 + 10.04 + 10.08 (channels) + 2.2 (east margin) = 808.3 um.
   Heights from south to north are 2.16 (core margin) + 10.8 (south band, 40 rows) +
   119.9 (partitions) + 8.1 (north band, 30 rows) + 2.16 = 143.1 um.

SRAM channel
   A 10 um channel holds 10 / 0.036 = 277 M3 tracks and 10 / 0.048 = 208 M5 tracks, 485
   in all. One shared write bus, one read bus and two banks' addresses and controls need
   2 x 128 + 2 x 10 = 276 signals (57%). Two banks with their own buses would need
   2 x (128 + 128 + 10) = 532, which does not fit. At 12 um the channel holds 583 tracks.

Top buses
   A 120 um partition has 120 / 0.064 = 1,875 M6 tracks. The busiest stretch, over slice 1
   or slice 2, carries one slice link and one raster port, about 360 wires (19%).

Port budgets
   A partition's budget at a port is the part of the cycle that lies outside it, counted
   from the mean clock arrival of its own registers, as its own sign-off counts it (a
   ``BUFx4`` driving every input, 10 fF on every output). The partition keeps the rest,
   909 - 27 - budget = 882 - budget ps. The budgets below are measured on the top as
   placed and routed in run t10 (on the views of slice e3 and crossbar d5), timed on its
   extracted parasitics with the partitions' timing views at SS and FF, as the top's own
   sign-off times it. For each port group we took the pin with the largest top part at SS.

   Where the other end is a top register (a station or the reset pipeline) or a top port,
   the top's part is the register's clock to output, or the port's own budget and input
   driver, plus the top's wire and logic up to the pin. Toward a top register it is the
   wire and logic from the pin plus the register's setup, and at a clock gate's enable also
   the lead of the gate's clock over its registers. The budget is that part rounded up to
   5 ps. The ``-min`` budget is the smallest top part at FF or SS, rounded down, and 0 on
   an output that drives another partition.

   The scan links are the one exception. Every partition's chain leaves through a lockup
   latch that opens at the falling edge, 454.5 ps after the rising one, so a partition's
   ``scan_out`` can promise more than 0. The slice's ``-min`` of -300 ps at ``scan_out``
   holds it to changing no earlier than 300 ps after its mean clock arrival, and its own
   sign-off checks that. The crossbar's ``scan_in`` is always driven by slice 1's
   ``scan_out``, so its ``-min`` counts on the promise: 300 ps plus 29.4 ps of top wire at
   FF, less up to 79 ps between the two levels' mean arrivals, gives 250 ps. The slice's
   own ``scan_in`` keeps 20 ps, because in slice 0 it comes from the top's ``scan_in``
   port, whose functional minimum is 0.

   The crossbar and the slices drive each other's pins directly, with no repeater on the
   top's M6 and M7 wire, and the wire costs more than its own delay (W). It loads the
   sending partition's driver with up to 65 fF, which adds ΔA over its delay at 10 fF (from
   the sender's timing view), and it reaches the far pin with a slow edge (up to 714 ps at
   SS), which slows the first stage behind it by ΔB. We took ΔB as the receiving pin's own
   slack on its own parasitics less its inside slack in flat run f2, less W. The top's part
   of such a link is E = W + ΔA + ΔB, the two budgets add up to 882 + E, and the rest of the
   cycle, 882 - E, is shared in proportion to what each side takes at that group today
   (e3 and d5 on their own parasitics). A group on several links takes the largest budget
   that any of them gives.

   .. list-table:: Links between the partitions (ps, SS)
      :header-rows: 1

      * - Link
        - W
        - ΔA + ΔB
        - E
        - Taken today (sender, receiver)
        - Budgets (sender, receiver)
      * - crossbar ``slice_read_*`` to slice ``read_*``
        - 211.1
        - 65.2 + 141.0
        - 417.3
        - 401.8, 222.0
        - 585, 720
      * - crossbar ``slice_retire_*`` to slice ``retire_*``
        - 237.8
        - 62.8 + 152.3
        - 452.9
        - 343.1, 229.2
        - 625, 715
      * - slice ``response_*`` to crossbar ``slice_response_*``
        - 228.0
        - 71.4 + 122.8
        - 422.2
        - 196.1, 431.5
        - 740, 570
      * - slice ``read_credit`` to crossbar ``slice_read_credit``
        - 131.3
        - 55.8 + 78.7
        - 265.8
        - 176.9, 279.1
        - 645, 505
      * - slice ``scan_out`` to slice ``scan_in``
        - 99.1
        - 37.8 + 82.8
        - 219.7
        - 581.9, 133.1
        - 345, 760
      * - slice ``scan_out`` to crossbar ``scan_in``
        - 30.7
        - 19.5 + 16.9
        - 67.1
        - 581.9, 132.7
        - 220 (345 taken), 735
      * - crossbar ``scan_out`` to slice ``scan_in``
        - 45.0
        - 26.6 + 55.3
        - 126.9
        - 583.1, 133.1
        - 270, 745 (760 taken)

   .. list-table:: Port budgets in ps, -max / -min in the functional mode
      :header-rows: 1

      * - Level, port group
        - Other end
        - Before
        - Now
        - Top wire and logic, SS / FF
        - Station, port or gate
        - Top's part, SS
      * - slice ``export_*`` inputs
        - top port
        - 400 / 0
        - 425 / 10
        - 58.5 / 31.4
        - 360 port, 5.6 driver
        - 424.1
      * - slice ``export_ready``, ``export_credit*``
        - top port
        - 440 / 0
        - 440 / 20
        - 47.4 / 24.7
        - 400 port, ΔA -9.9
        - 437.5
      * - slice ``read_*`` inputs
        - crossbar
        - 632 / 0
        - 720 / 0
        - 211.1 / 200.3
        - see links
        - 417.3
      * - slice ``retire_*``
        - crossbar
        - 632 / 0
        - 715 / 5
        - 237.8 / 229.0
        - see links
        - 452.9
      * - slice ``read_credit``
        - crossbar
        - 632 / 0
        - 645 / 0
        - 131.3 / 118.2
        - see links
        - 265.8
      * - slice ``response_*``
        - crossbar
        - 632 / 0
        - 740 / 0
        - 228.0 / 218.4
        - see links
        - 422.2
      * - slice ``limit_*``
        - configuration station
        - 632 / 0
        - 395 / 30
        - 305.9 / 196.2
        - 88.7 clock to output
        - 394.6
      * - slice ``status_*``, ``event_*``
        - first event station
        - 632 / 0
        - 545 / -5
        - 495.0 / 329.6
        - 18.1 setup, ΔA 28.6
        - 541.7
      * - slice ``rst_n``
        - reset pipeline
        - 632 / 0
        - 110 / 30
        - 30.7 / 14.6
        - 77.7 clock to output
        - 108.3
      * - slice ``scan_in*``, ``scan_out*``
        - slice, crossbar, top
        - 750 / 0, 290 / 0
        - 760 / 20, 345 / -300
        - 99.1 / 93.6
        - see links
        - 219.7
      * - crossbar ``raster_read_*`` inputs
        - read stations
        - 450 / 0
        - 320 / 45
        - 191.2 / 113.1
        - 127.7 clock to output
        - 318.9
      * - crossbar ``raster_retire_*`` inputs
        - retire stations
        - 450 / 0
        - 350 / 40
        - 266.5 / 147.1
        - 79.9 clock to output
        - 346.3
      * - crossbar ``raster_read_credit``, ``raster_retire_credit``
        - read and retire stations
        - 450 / 0
        - 180 / 10
        - 118.0 / 89.1
        - 26.2 setup, ΔA 33.0
        - 177.2
      * - crossbar ``raster_response_valid``
        - response station's clock gate
        - 450 / 0
        - 430 / 50
        - 180.4 / 128.0
        - 66.4 setup, 186.7 gate lead, ΔA -5.4
        - 428.0
      * - crossbar ``raster_response_data``, ``raster_response_tag``
        - response stations
        - 450 / 0
        - 150 / -10
        - 62.0 / 57.7
        - 46.6 setup, ΔA 39.7
        - 148.3
      * - crossbar ``slice_read_*`` outputs
        - slices
        - 450 / 0
        - 585 / 0
        - 211.1 / 200.3
        - see links
        - 417.3
      * - crossbar ``slice_retire_*``
        - slices
        - 450 / 0
        - 625 / 0
        - 237.8 / 229.0
        - see links
        - 452.9
      * - crossbar ``slice_read_credit``
        - slices
        - 450 / 0
        - 505 / 5
        - 131.3 / 118.2
        - see links
        - 265.8
      * - crossbar ``slice_response_*``
        - slices
        - 450 / 0
        - 570 / 0
        - 228.0 / 218.4
        - see links
        - 422.2
      * - crossbar ``rst_n``
        - reset pipeline
        - 450 / 0
        - 225 / 85
        - 54.6 / 20.6
        - 166.8 clock to output
        - 221.4
      * - crossbar ``scan_in*``, ``scan_out*``
        - slice 1, slice 2
        - 750 / 0, 290 / 0
        - 735 / 250, 270 / 0
        - 30.7 and 45.0 / 29.4 and 42.1
        - see links
        - 67.1, 126.9

   ``scan_enable`` keeps 632 ps at the slice and 450 ps at the crossbar, since case
   analysis holds it in the functional mode. The shift mode's budgets follow under Shift
   budgets.

   Three things are assumed here, and the next flat run checks them.

   * The clock term of every link is zero. The top's tree is being rebuilt so that every
     top register cluster and partition clock pin is balanced to one insertion delay (Clock
     tree), with the port registers of each level inside the 45.45 ps window (5% of the
     period) around their level's mean, which each level's own sign-off holds. On t10 the
     partitions' registers run 56 to 93 ps after the top's at SS and 39 to 66 ps at FF
     (flat run f2, mean arrivals of 1,258 ps at the top, 1,316 in the crossbar and 1,314
     to 1,351 in the slices at SS, and 800, 839 and 840 to 866 ps at FF), and the budgets
     do not cover that.
   * A data clock gate on a port path leads its registers by its own branch only: 81.5 ps
     at the event stations' gates and 186.7 ps at the response stations' at SS, as t10
     gives them where no delay buffer sits below the gate. Below the gates of link 3's
     event station and raster 3's response station t10 has padding (239.9 and 303.1 ps),
     which the rebuilt tree must put above them.
   * The hold buffers that t10 has on the links into the partitions are left out of the
     top's part. Hold repair put them there against the t10 tree (up to 300 ps at SS on
     the export inputs, 62 ps on ``rst_n`` and 151 ps on ``scan_in``). With one insertion
     delay and the ``-min`` budgets above, those links need none.

   On their own parasitics the present builds are short of these budgets on the links
   between them: the slice by 60 ps at ``read_*``, 62 at ``retire_*``, 54 at
   ``response_*``, 45 at ``scan_out`` and 11 at ``scan_in``, the crossbar by 105 ps at
   ``slice_read_*``, 86 at ``slice_retire_*`` and 120 at ``slice_response_*``. Every other
   group fits, the crossbar's ``scan_in`` and ``scan_out`` with 14 and 29 ps and the rest
   with at least 60 ps. Repeaters in the channels on those links would give back most of
   ΔA + ΔB, up to 215 ps a link. Hold fits every group of both builds at SS and FF, except
   the crossbar's ``scan_in[7]`` into its chain's first flop (29 ps short at SS, 21 at FF,
   10 ps better than against the earlier budget).

   Flat timing holds every group of every partition instance to these budgets. It counts
   a pin's outside part as the port delay that the partition's own constraints would need
   to give the flat slack there, so the top's wire and its ΔA and ΔB fall outside both
   partitions of a link, and the clock term falls outside too. On the present builds (flat
   run f3) the data links between the partitions come within 79 ps of their budgets at SS,
   the scan links miss by up to 251 ps, and the top-facing groups miss most. The export
   inputs read 723 to 798 ps outside, where t10 keeps its hold buffers, and link 3's events
   991 ps. In run f3 the shift mode gave the top's ports and the partitions' pins 5 ns
   outside each, which a path between them cannot meet at both ends: the partitions'
   inputs read 5.20 to 5.56 ns outside and their outputs 5.02 to 5.07 ns.

Shift budgets
   At 100 MHz the shift cycle is 10 ns. The top keeps 5 ns outside its own ports, as the
   plan sets them, and its wire and buffers to a partition pin took up to 0.56 ns more in
   run f3. A partition pin therefore keeps 6 ns outside and 4 ns inside, which is far more
   than any partition path from a pin to its first flop or from its last flop to a pin
   needs. ``scan_out`` keeps its 4.5 ns, since the chain's last lockup latch opens at the
   falling edge. On a link between two partitions each end keeps 4 ns inside, which
   leaves 2 ns of the cycle for the top's wire between them.

   The minimum budget of a group is the top's shortest part of a path to or from its
   pins, and that part is the same wires, buffers and registers in both modes. Only the
   clock period and ``scan_enable`` change between the modes, and neither shortens a
   hold path outside a partition pin. So every input and output group of both partitions
   keeps its functional minimum in the shift mode too. At the slice these are 10 ps at the
   ``export_*`` inputs and 20 ps at their outputs, 5 ps at ``retire_*``, 30 ps at
   ``limit_*`` and ``rst_n``, -5 ps at ``status_*`` and ``event_*``, 20 ps at ``scan_in``,
   -300 ps at ``scan_out``, and 0 at ``read_*``, ``read_credit`` and ``response_*``. At
   the crossbar they are 45 ps at ``raster_read_*``, 40 ps at ``raster_retire_*``, 10 ps
   at the credit outputs, -10 ps at ``raster_response_data`` and ``raster_response_tag``,
   50 ps at ``raster_response_valid``, 5 ps at ``slice_read_credit``, 85 ps at ``rst_n``,
   250 ps at ``scan_in``, and 0 at the other slice link pins, ``scan_enable`` and
   ``scan_out``. Both modes of a partition read them from one file
   (``constraints/ring_slice.ports.sdc``, ``constraints/raster_crossbar.ports.sdc``).
   With 0 at every input of the shift mode, the slice missed hold by 14.9 ps at FF at
   ``limit_waves[0]`` on d7 (sign-off s9, slack alone). In the shift mode the slice's
   last latch opens 5 ns after the edge, so the 300 ps promise at its ``scan_out`` holds
   there too.

Slice scan ports
   Both scan budgets count from the mean clock arrival of the slice's registers. A port's
   reference and the clock of the register behind it share no path in the timing, so the
   5% derates take a tenth of the insertion delay from the window, about 29 ps at SS and
   18 ps at FF for a register clocked at the mean, whose insertion delays are about 290 and
   180 ps (run d7).

   Behind ``scan_in`` the slice keeps 882 - 760 = 122 ps. Setup at SS leaves 122 - 29 - 20
   (setup time at ``SI``) = 73 ps for the path and the first flop's clock offset from the
   mean, and hold at FF needs 8 + 18 + 5 (hold time) - 20 (the ``-min`` budget) = 11 ps of
   them. A path of cells is about twice as slow at SS as at FF, so both hold only while the
   path is known to a few ps. In run e3 the chains started 30 to 110 um from the pins, the
   route's delay moved by up to 35 ps between the ECO stage's estimate and its route, and
   the paths missed by 1 to 4 ps. Each chain now starts at the flop nearest its pin, a
   response data register 5 to 8 um from it, behind the port buffer alone, and the ECO
   stage gives that flop a clock buffer of its own fed from the net above its leaf where
   that leaves more, which sets its offset once the path is known. In run d7 the worst of
   setup at SS and hold at SS and FF leaves 2.9 to 12.6 ps on the eight chains, on the
   ECO stage's extraction after its route.

   Ahead of ``scan_out`` the slice keeps 882 - 345 = 537 ps. The chain's last lockup latch
   opens at the falling edge, 454.5 ps, which leaves 82 ps, less 29 for the derates at SS,
   for the latch's clock to output (about 55 ps at SS) and the port buffer (25 to 45 ps).
   The latch is therefore clocked from the input of the nearest leaf of the ungated tree,
   about 35 ps ahead of the mean at SS, which keeps it inside the 45.45 ps window around
   the mean that the clock check holds at port registers. It launches at the falling edge,
   so its hold is not at stake. The ``-min`` budget of -300 ps (Port budgets) turns
   that into a promise that the slice's sign-off checks. In run d7 the worst ``scan_out`` path has
   11.1 ps of setup at SS, with its latch about 38 ps ahead of the mean.

Crossbar scan ports
   Behind ``scan_in`` the crossbar keeps 882 - 735 = 147 ps. Its registers' insertion
   delay is about 490 ps at SS, so the derates take about 49 ps from the window at the
   reference and as much again at the chain's first flop, and with a ``-min`` of 10 ps no
   first flop could meet both setup and hold at SS. On the global route of run xr the
   worst chain, from ``scan_in[7]``, had 43.9 ps of setup and -56.5 ps of hold at SS, and
   ``scan_in[0]`` 3.1 and -28.9 ps. With the 250 ps minimum of the scan link the same
   database reads 183.5 and 211.1 ps of hold at SS on those two chains.

Latency
   Nine planned cycles leave 3 of the 12, of which up to two may be taken by a mid-strip
   station or a second arbitration stage.

RTL freeze
----------

The RTL is frozen at commit bdace5d, the last RTL change (the read data merge of each
facing bank pair, R10). A later change needs a reason from a report, a review or a failing
test, and is made as an ECO. One change followed, for a failing test, in the RTL itself
and not as an ECO, since it touches only assertions: at e9f4766 the assertions of the
crossbar's queues, allocator, read router and response buffer wait until reset has been
held for longer than the reset pipeline, because sign-off's gate-level runs start every
register at random and the assertions fired before reset had reached them. The change adds
no logic, but synthesis of the crossbar now names and orders its cells differently and
gives 59,054 cells in place of 59,216, with the same 19,054 flops and 536 clock gates. The
outlines that the measured utilization gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization at the start
   * - ``ring_slice``
     - 130.464 x 119.880
     - 126.144 x 115.560
     - 52.0%
   * - ``raster_crossbar``
     - 204.336 x 119.880
     - 200.016 x 115.560
     - 50.0%
   * - ``gunzburg_atr``
     - 808.704 x 143.100
     - 804.384 x 138.780
     - partitions as blocks, 40-row south band, 30-row north band

The die is 5.65 times as long as it is tall, against about five in the plan, because the
crossbar is 200 um wide, not 110.

A second change, at c22c180, answers the slack check of the routed top, whose worst setup
path ran from the register file's AXI write address through the counter decode to the
event counters of slices 2 and 3, about 600 um east, in the one core cycle of the write
strobe. The counter and status bits that a write clears are now decoded in the ``aclk``
cycle of the write and held in registers of their own (4 slices, 11 bits each), and the
strobe only gates them. A clear acts on the same ``core_clk`` edge as before and the bench
gives the same results. It was made in the RTL, since only the top's own logic changes
and the top is built again from synthesis, where its layout was not final.
At d8cdf4e the same decode is written as continuous assignments ahead of those
registers, with the same logic, because Icarus could not compile the first form and the
four-state reset run failed on it.

A third change, at 8f2721e, answers the slack check of the top routed in run t10
(sign-off s7). Its worst setup path, -273.1 ps at SS, ran from ``u_slice3/event_read_error``
through the link word's valid logic into the enable of link 3's first event station's
clock gate. A gate's enable is timed to the gate's own clock, which the tree delivers well
ahead of the registers' clock (835 ps against 1,446 ps at the slice's launching register
in flat run f2). A path from a partition output or a top input to a gate enable therefore
never gets the whole cycle that a partition link is budgeted with (Sizes and margins,
Partition links), and no repair of the routed top can give it one. We listed the
startpoints of every gate enable of the synthesized top. Of its 32 gates, 16 were enabled
straight from a partition output or a top input: each link's first event station (from the
slice's event and occupancy outputs), the four response stations (from the crossbar's
response valid) and the eight read and retire port stations (from the raster units' valid
pins). These stations now hold their data by a load enable on the ungated clock
(``bus_station`` with ``GATED`` = 0). It loads on valid or reset, as the gate opened, so
every port sees the same values in every cycle, and no cycle count in Interface changes.
The valid flops stay as they were, outside any gate, and the other 16 gates are enabled
from top registers. Synthesis of the top gives 12,441 cells in place of 10,618 (16 clock
gates in place of 32, the same 2,443 flops), most of the difference being the load
enables of 788 data bits. The change was made in the RTL, as at c22c180, because only the
top's own logic changes and the top is built again from synthesis. The routed top of run
t10 predates it.

A fourth change answers the crossbar's slack check. Its worst setup paths ran from the
response arrival registers into the clock gate enables of the response entries: -85.6 ps
at SS on 201 endpoints in sign-off s16, and -110.7 ps at global route in run x8. As at the
top's stations, a gate takes its enable on its own early clock, and here each arrival's
entry index was compared with every entry's number after the register, across the
crossbar's width. Each arrival register now also holds the index decoded into one bit per
pool entry (8 bits for each of the 4 slices), so each entry's write select is one gate
after a flop, and the tag lookup of an arrival uses the same bits. The cycle counts and the
bench's figures are unchanged. Synthesis gives 58,781 cells in place of 59,054 (19,086
flops in place of 19,054, the same 536 clock gates), and the global route of run xr reads
setup -12.1 ps (x8: -110.7 ps) with 6% less wire. It was made in the RTL, as the changes
above, because the crossbar is built again from synthesis and has no signed-off layout yet.

Two more changes answer faults of the register file's limits. A limit reached a slice
only on a one-cycle valid pulse through the configuration link's stations, which a core
reset clears, so a write whose pulse met the last edges of a core reset never reached the
slice. The links now carry the limits as levels through plain registers that load at every
edge (Units, Configuration and event links), and the top loses the links' 8 clock gates.
The lower clamps of ``WAVE_LIMIT`` and ``LINE_LIMIT`` rise to 2 waves and 512 lines
(Settled decisions). Synthesis of the top gives 12,274 cells in place of 12,436. Both were
made in the RTL, as the changes above, because only the top's own logic changes and the
top is built again from synthesis.

Settled decisions
-----------------

These points were left open by the first version of this plan and are now fixed. The
cases that led to them are C1 to C4 in Design review.

* The crossbar holds a credit for each slice's read queue and dispatches a read only with
  both a response entry at its port and a credit for the slice's queue, so a hot bank can
  not overflow a slice's queue. A credit comes back about 4 cycles after it was spent
  (dispatch, wire, queue pop, wire), so 8 credits do not limit one read a cycle.
* Every level and port station enters and leaves core reset in the same cycle, 6 cycles
  after the pin.
* A core reset voids credits held, allocated waves, outstanding reads and retirements not
  yet applied. An allocation without a credit granted since the reset is ignored and
  counted.
* ``WAVE_LIMIT`` is clamped from below to 2 waves and ``LINE_LIMIT`` to 512 lines. A
  primitive may name vertices of two consecutive waves of its slice, and a wave whose last
  primitive reaches into the next wave can finish only once the next wave has been
  allocated and exported. Lines are reserved 256 per credit, so two waves of the largest
  size (8 lines per vertex, 256 lines each) need 512.
* Reads and retirements of a wave are legal only 8 cycles after its last beat was
  accepted.
* Retire errors are handled and counted per slot, and the other slots of the retirement
  still count.

Protocol models
---------------

Two Murphi models are run by ``make model``, outside CI. One is a message model of the ring
protocol (allocation and credit, export, read, retirement and release), in which a message
that a state does not expect is an error. The other is a cycle model of the count and
release pipeline. Their findings, the choices their writer had to make and what each model
leaves out are listed in ``model/README.rst``.
