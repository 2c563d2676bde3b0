Interface
=========

Gunzburg-ATR sits between four shader engines and four raster units. Engine ``e`` exports
its waves into ring slice ``e``. Any raster unit reads attribute lines from any slice and
retires primitives against any slice. This page gives every port, the transfer rules at
each port and the register map, with the outcome wherever two requests meet on one line,
slot, entry or register. Sizes below are for ``SLOTS`` = 192, set in
``gunzburg_atr_pkg``, which gives six wave entries a slice. ``S`` is ``$clog2(SLOTS)`` and
``W`` is ``$clog2(SLOTS / 32)``.

Clocks and resets
-----------------

Every port except the AXI4-Lite port and ``aresetn`` is sampled and driven on the rising
edge of ``clk`` (``core_clk``, 1.1 GHz). The AXI4-Lite port and ``aresetn`` belong to
``aclk`` (``axi_clk``, 550 MHz), whose rising edges coincide with every other ``clk`` edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 0.909 ns
   * - ``aclk``
     - in
     - 1
     - AXI clock, 1.818 ns, same source as ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``
   * - ``aresetn``
     - in
     - 1
     - AXI reset, active low, synchronous to ``aclk``
   * - ``scan_enable``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Core reset
^^^^^^^^^^

``rst_n`` is pipelined across the strip, so a core reset acts six ``clk`` cycles after the
pin, in every level and at every port in the same cycle. If ``rst_n`` is first sampled low
at ``clk`` edge t and is low at L edges (one is enough), the state is cleared at edges
t + 6 to t + L + 5, the readies are low at edges t + 7 to t + L + 6, and a transfer
sampled at edge t + L + 7 is accepted. While the reset is in effect:

* the rings, the line head, reference counts, wave tables, queues, response buffers, event
  counters and sticky status are cleared (the line head to 0, so the first wave after the
  reset has base 0);
* ``export<e>_ready``, ``raster<r>_read_ready`` and ``raster<r>_retire_ready`` are low,
  and no credit or response is driven;
* configuration registers keep their values, and the AXI4-Lite port keeps responding, but
  an access to a core-domain register answers SLVERR.

A core reset voids everything that was in flight: credits that an engine holds, waves
allocated and not yet released, reads whose response has not been driven and retirements
not yet applied. Transfers sampled at edges t to t + 6 are accepted and void too. Engines
and raster units must discard credits, waves, read tags and the primitives they hold when
they see ``rst_n`` low, and start again from the first credit after the reset. A raster
unit must never retire a primitive of a wave from before the reset. An allocation that
arrives while the
slice has no credit outstanding, for example one made with a credit from before the
reset, is ignored and counted as an export error.

AXI reset
^^^^^^^^^

If ``aresetn`` is first sampled low at ``aclk`` edge k and is low at L edges, the AXI state
is cleared at edges k + 2 to k + L + 1, the ready and valid outputs are low at edges k + 3
to k + L + 2, and a transfer sampled at edge k + L + 3 is accepted. A transaction in
progress is abandoned without a response, and the configuration registers return to their
reset values (the full ring). The rings keep running, and credits follow the restored
limits as given under Credits. Core-domain registers, including the counters and sticky
status, keep their values.

``aresetn`` must be held low for at least three ``aclk`` cycles. A shorter pulse can leave a
ready output high into the edge at which the reset acts, which accepts a transfer that is
never answered, or leave a ``BVALID`` or ``RVALID`` high at the first edge that samples
``aresetn`` high.

Engine export
-------------

One port per engine, ``e`` from 0 (west) to 3 (east), each served by slice ``e``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``export<e>_credit``
     - out
     - 1
     - One-cycle pulse: one credit granted
   * - ``export<e>_credit_wave``
     - out
     - W (3)
     - Wave entry that the credit's allocation will get, valid with ``credit``
   * - ``export<e>_alloc_valid``
     - in
     - 1
     - One-cycle pulse: allocate a wave with the oldest credit held
   * - ``export<e>_alloc_lines``
     - in
     - 3
     - Lines per vertex minus one (0 means 1 line, 7 means 8 lines)
   * - ``export<e>_valid``
     - in
     - 1
     - Export beat valid
   * - ``export<e>_ready``
     - out
     - 1
     - Beat accepted when both ``valid`` and ``ready`` are high
   * - ``export<e>_data``
     - in
     - 128
     - One attribute line, four FP32 components
   * - ``export<e>_vertex``
     - in
     - 5
     - Vertex index in the wave
   * - ``export<e>_attr``
     - in
     - 3
     - Attribute index
   * - ``export<e>_count``
     - in
     - 6
     - Primitives that use this vertex, read on attribute-0 beats only

Credits
^^^^^^^

An engine must hold a credit before it allocates. Slice ``e`` grants at most one credit a
cycle, and only while all of the following hold, where ``waves_used`` and ``lines_used``
count the allocated waves not yet released and ``outstanding`` the credits granted and not
yet used:

* ``outstanding`` is below 2;
* ``waves_used + outstanding`` is below the effective wave limit;
* ``lines_used + 256 * (outstanding + 1)`` is at most the effective line limit.

So an engine never holds more than two credits, and every credit is backed by an entry and
256 lines, enough for the largest wave. Wave entries are used in ring order starting at 0
after a core reset, and a credit names the entry that its allocation will get (the entry
after those named by earlier credits). Slot ``32 * entry + v`` is the slot of vertex ``v``
of that wave, which the engine passes to the raster units.

The rule is evaluated on registered state, so a credit can come up to four cycles after
the rule allows it, never before. The entry and lines that a release frees count for
credits from at most four cycles after the release. When the ring fills, the credit that
would exceed the limit is withheld, and credits resume once releases make room. When a
limit is lowered below the present occupancy, nothing is evicted and credits already
granted stay valid: no credit is granted until the occupancy, with the credits
outstanding, fits the new limit.

A limit written over AXI governs every credit granted from eight ``clk`` cycles after the
write response. This holds also for a write whose response falls during or at the end of
a core reset. After an AXI reset, the defaults govern every credit granted from eight
``clk`` cycles after the first edge that clears the AXI state (edge k + 2 under AXI reset).

Allocation
^^^^^^^^^^

``alloc_valid`` uses the oldest credit held. The wave gets ``32 * N`` consecutive lines
from the line ring head, where ``N`` is ``alloc_lines + 1``, and the head moves on by the
same amount. The wave's base is a multiple of 32 and lines wrap modulo 1,024. An allocation
may come in the cycle after its credit at the earliest.

Export beats
^^^^^^^^^^^^

Beats belong to the oldest allocated wave that is not yet export-done, so an engine
exports its waves in allocation order, one after another. The first beat of a wave may
come in the cycle after its allocation at the earliest. Within a wave the order of the
``32 * N`` beats is free, and each pair of vertex and attribute should appear once. A pair
sent twice writes its line twice, so the later beat stands (on attribute 0, its count
too), and a pair left out keeps its line's old data. After ``32 * N`` accepted beats the
wave is export-done.

A beat with vertex ``v`` and attribute ``a`` writes line ``(base + 32 * a + v) mod 1024``.
An attribute-0 beat also loads the reference count of slot ``32 * entry + v`` with
``count``. A vertex that no primitive uses is exported with count 0. ``export<e>_ready``
is high whenever no core reset is in effect, so an engine can export one beat every
cycle.

Export errors, each counted in ``EXPORT_ERRORS``:

* an allocation while the slice has no credit outstanding is ignored (an allocation
  beyond the credits granted can not be told apart while one is outstanding);
* a beat with no allocated wave waiting for beats is dropped;
* a beat with ``attr`` at or above ``N`` is not written, but it counts toward the wave's
  ``32 * N`` beats.

A credit counts as outstanding from the cycle before its pulse, so an allocation in that
cycle or in the pulse's own cycle takes it and is not an error. After a core reset, the
last cycle in which the readies are low is such a cycle for the first credit.

Raster reads and responses
--------------------------

One port per raster unit, ``r`` from 0 (west) to 3 (east).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``raster<r>_read_valid``
     - in
     - 1
     - Read request valid
   * - ``raster<r>_read_ready``
     - out
     - 1
     - Request accepted when both ``valid`` and ``ready`` are high
   * - ``raster<r>_read_slice``
     - in
     - 2
     - Slice (engine) that owns the wave
   * - ``raster<r>_read_slot``
     - in
     - S (8)
     - Slot: wave entry in the upper bits, vertex in the lower five
   * - ``raster<r>_read_attr``
     - in
     - 3
     - Attribute index
   * - ``raster<r>_read_tag``
     - in
     - 5
     - Returned with the response
   * - ``raster<r>_response_valid``
     - out
     - 1
     - One-cycle pulse: response
   * - ``raster<r>_response_data``
     - out
     - 128
     - The line
   * - ``raster<r>_response_tag``
     - out
     - 5
     - Tag of the request

``read_ready`` is registered. It falls when any of the port's four per-slice queues could
fill, so a read to a lightly loaded slice can wait behind a full queue of another slice.
A request may change or be withdrawn while ``read_ready`` is low. Responses come back in
any order and carry their tag. A port drives at most one response a cycle and responses
have no backpressure, because a raster unit owns its tags: it has at most 32 reads
outstanding and never reuses a tag before its response has returned. Every accepted read
gets exactly one response.

A read of slot ``s`` of slice ``i`` returns line ``(base + 32 * attr + v) mod 1024`` of
that slice, where the wave entry is ``s >> 5``, ``v`` is ``s & 31``, and ``base`` is the
entry's base. A line's data is that of the last beat written to it that was accepted at
least 8 cycles before the read was accepted. For a beat accepted less than 8 cycles
before, the read may return either the old or the new data. Two reads of one line, from
one port or several, each get the line, in either order.

Reads that meet on one bank of a slice, from one port or several, are served one a cycle,
and the order among them is free. The slice usually serves the oldest read whose bank is
free, but a read that arrived later can go first (for example, a read that joined the
queue in the last cycle issues ahead of an older one that the pick left out), and a write
to the bank holds all of them back. Each read still returns the line it names with its own
tag, so a raster unit must match responses by tag and never by the order of its requests.

Read errors, each counted in ``READ_ERRORS`` and still answered with one response:

* a slot whose wave entry is not allocated, or ``attr`` at or above its wave's ``N``:
  the line at the address computed from the entry's last base is returned;
* a slot at or above ``SLOTS`` (possible when ``SLOTS`` is not a power of two): the
  response data is zero.

Whether a read has an error is decided when it reaches its slice. The 8-cycle rule holds
for reads without error, and a read with an error may return a beat accepted after its
handshake.

A raster unit must read a wave's lines only after the wave is export-done and at least 8
cycles after its last beat was accepted, and must retire a primitive only after every
response to its reads of that primitive's vertices has returned. Otherwise a queued read
can overtake the release of its wave and return a newer wave's line, which is not
flagged at the port.

Latency. Without contention, a read of slice 3 by raster 0 returns its response at most
12 cycles after the request's handshake cycle, counted from that cycle to the cycle in
which ``raster0_response_valid`` is high. This holds for every read of a stream that one
raster unit sends into one slice at one read a cycle while no other port reads that slice,
since a port's reads never wait for response entries held by its own earlier reads. The
bound holds for every pair of raster unit and slice, and ``read_ready`` stays high during
such a stream.

Raster retirements
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``raster<r>_retire_valid``
     - in
     - 1
     - Retirement valid: one primitive
   * - ``raster<r>_retire_ready``
     - out
     - 1
     - Retirement accepted when both ``valid`` and ``ready`` are high
   * - ``raster<r>_retire_slice``
     - in
     - 2
     - Slice that owns the three vertices
   * - ``raster<r>_retire_slot0`` to ``slot2``
     - in
     - S (8) each
     - Slots of the primitive's three vertices

``retire_ready`` is registered and behaves like ``read_ready``. A retirement may change or
be withdrawn while ``retire_ready`` is low. Each slice applies one retirement a cycle.
Each of the three slots decrements its reference count by one, so a slot named two or
three times in one retirement drops by two or three. Retirements on one slot from several
ports, or in consecutive cycles, all count, in any order. When every count of an
export-done wave is zero, the wave is finished. Waves finish in any order, and a slice
releases them in allocation order: the oldest wave is released once it is finished,
together with every finished wave that follows it without a gap. A release frees the
wave's entry and lines. A finished wave is released within 16 cycles of the retirement or
beat that finished it, counted from the retirement's turn at its slice as under Events
meeting a register write.

Retire errors, counted per slot in ``RETIRE_ERRORS``, while the other slots of the same
retirement still count:

* a slot whose count would go below zero stays at zero;
* a slot whose wave entry is not allocated or not yet export-done is ignored;
* a slot at or above ``SLOTS`` is ignored.

A retirement is legal only at least 8 cycles after the last beat of each of its waves was
accepted. A primitive names vertices of at most two consecutive waves of its slice.

AXI4-Lite register port
-----------------------

A 32-bit AXI4-Lite slave with 12-bit addresses: ``s_axi_awvalid``, ``awready``,
``awaddr``, ``wvalid``, ``wready``, ``wdata``, ``wstrb``, ``bvalid``, ``bready``,
``bresp``, ``arvalid``, ``arready``, ``araddr``, ``rvalid``, ``rready``, ``rdata`` and
``rresp``. There are no protection inputs. The port handles one write and one read at a
time. Address bits 1:0 are ignored. Writes honour ``wstrb`` per byte, except that any write
to a counter clears it. Responses are OKAY (0), SLVERR (2) for a core-domain register
while a core reset is in effect, and DECERR (3) for an address with no register, whose
read data is zero. A write to a read-only register is ignored with OKAY. Bits outside a
register's fields read as 0, and writes to them are ignored.

Configuration registers run on ``aclk``. The counters, the sticky status and the watermark
compare run on ``clk``, so that an event lasting one core cycle is never missed, and an
AXI write to one of them acts exactly once, as a one-cycle strobe on ``clk``. A read
returns the register's value within a few cycles of the read's address handshake.

Global registers
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4154_00C0
     - Bits 31:16 are 0x4154, bits 15:0 are ``SLOTS``
   * - 0x004
     - ``CORE_STATUS``
     - RO
     - 0
     - Bit 0: a core reset is in effect

Slice registers
^^^^^^^^^^^^^^^

Slice ``i`` has its registers at ``0x100 * (i + 1)`` plus the offset below. A "core"
register is in the core domain and answers SLVERR during a core reset.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``WAVE_LIMIT``
     - RW
     - 6 (``SLOTS / 32``)
     - Bits 3:0: the most wave entries in use at once. Entries are still taken in ring
       order over all ``SLOTS / 32``. The field's value is clamped to 2 to ``SLOTS / 32``
       and reads back clamped, and the bits above the field are ignored (a write of 0x10
       reads 2).
   * - 0x04
     - ``LINE_LIMIT``
     - RW
     - 1024
     - Bits 10:0: usable lines. The field's value is clamped to 512 to 1,024 and reads
       back clamped, and the bits above the field are ignored (a write of 0x800 reads 512).
       Credits count lines in blocks of 32, so a limit acts as the multiple of 32 at or
       below it (600 acts as 576).
   * - 0x08
     - ``WATERMARK``
     - RW
     - 1024
     - Bits 10:0: occupancy in lines that sets ``STATUS`` bit 0. The field's value is
       clamped to at most 1,024, and the bits above the field are ignored (a write of 0x800
       reads 0).
   * - 0x0C
     - ``OCCUPANCY``
     - RO, core
     - 0
     - Bits 10:0: lines used; bits 19:16: waves used (credits not included)
   * - 0x10
     - ``STATUS``
     - W1C, core
     - 0
     - Sticky. Bit 0: lines used, as ``OCCUPANCY`` shows them, reached ``WATERMARK`` as it
       stands. Bit 1: retire error. Bit 2: read error. Bit 3: export error.
   * - 0x14
     - ``LINES_WRITTEN``
     - RC, core
     - 0
     - Export beats that wrote a line
   * - 0x18
     - ``LINES_READ``
     - RC, core
     - 0
     - Read responses from this slice, those to reads with an error included
   * - 0x1C
     - ``PRIMITIVES_RETIRED``
     - RC, core
     - 0
     - Retirements applied by this slice, errors included
   * - 0x20
     - ``WAVES_RELEASED``
     - RC, core
     - 0
     - Waves released
   * - 0x24
     - ``RETIRE_ERRORS``
     - RC, core
     - 0
     - Retirement slots ignored or saturated
   * - 0x28
     - ``READ_ERRORS``
     - RC, core
     - 0
     - Reads with an error
   * - 0x2C
     - ``EXPORT_ERRORS``
     - RC, core
     - 0
     - Export errors

Counters are 32 bits and wrap. RC means that any write clears the counter. The lower bounds
of the limits keep a credit possible on an empty ring, and two consecutive waves of the
largest size always fit, as a primitive that names vertices of two waves needs (Raster
retirements).

Events meeting a register write
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A counter clear and events in the same core cycle leave the counter at the number of
  those events. Events in consecutive core cycles, on either phase of ``aclk``, all count.
* A write of 1 to a ``STATUS`` bit and an event that sets it in the same core cycle leave
  the bit set.
* A counter or status bit reflects an event within 16 core cycles of it: an export beat
  or allocation, a read response (``LINES_READ`` and ``READ_ERRORS`` may count it from the
  read's handshake on), a retirement, or, for ``WAVES_RELEASED``, the retirement or beat
  that finished the wave. A slice takes the retirements accepted for it one a cycle, so
  while they wait, the 16 cycles count from a retirement's turn, which can come up to 32
  cycles after its handshake. Software that reads a counter sees some value between the
  counts before and after the events in flight.
* A limit write takes effect as described under Credits. ``OCCUPANCY`` trails the ring by
  at most 16 cycles.

Transfers that meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and an export beat of one line in one cycle
     - Old or new data (the 8-cycle rule above)
   * - Two reads of one line, in one cycle or in any order
     - Both get the line, responses in either order
   * - Two or more reads of one bank of a slice, queued together
     - Served one a cycle in an order that is free, each with its own line and tag
   * - Three retirement slots naming one slot
     - The count drops by three, saturating at zero with one retire error per slot missing
   * - Retirements of one slot from several ports in one cycle
     - All count, applied one a cycle per slice in some order
   * - A credit at the moment the ring fills
     - Withheld until a release makes room; decided on registered state
   * - A release and a credit decision in one cycle
     - The freed space counts within four cycles
   * - A limit lowered below the occupancy
     - No eviction; outstanding credits stay valid; no new credit until it fits
   * - An AXI write to a counter or status bit that an event updates
     - The event is kept (counter equals the events of that cycle, status bit set)
   * - A core reset alone
     - See Core reset: ports not ready, everything in flight void, configuration kept
   * - An AXI reset alone
     - See AXI reset: configuration to defaults, rings and counters keep running
   * - The first cycle after either reset ends
     - A transfer presented then is accepted

Throughput
----------

Each slice accepts one export beat every cycle, so the block writes four lines a cycle.
With reads spread evenly over the slices and each raster unit presenting a read every
cycle, the block returns at least 3.6 lines a cycle in total. Each slice applies one
retirement a cycle, which is three vertex decrements.
