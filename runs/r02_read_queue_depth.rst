Read rate and the crossbar's read queue depth
=============================================

The sustained workload run (``+test=workload``) failed its read goal on the first complete
RTL: every engine exported every cycle (4.000 lines a cycle), but reads came back at 3.48
lines a cycle against the required 3.6::

    BENCH FAIL: cycle 4221: read rate 3.4997 lines per cycle, below 3.6, after: read ready
    low in 0.111 0.132 0.144 0.115 of the cycles, loaded read latency mean 20.74 max 51 cycles

The readies were low 11 to 14% of the cycles, and with export stopped after warm-up the
same reads reached 3.78, so write priority at the banks slows the slices enough that the
crossbar's per-pair queues fill. A probe at the port stations showed every stall was a
per-slice credit at zero, and about five of the eight credits of a pair were always in the
credit loop (station, wire, queue, return).

Two changes were made and measured. The slice's read queue now issues the read stored in
the previous cycle when nothing else was picked (commit 3a6d5e3), which took the rate from
3.48 to about 3.55. The rest was measured against the queue depths in package copies, each
over the default seed and seeds 1 to 6 (``+verilator+seed+N``):

.. list-table::
   :header-rows: 1

   * - Setting
     - Read lines a cycle
   * - ``READ_QUEUE_DEPTH`` = 8 (as planned)
     - 3.46 to 3.55
   * - 8, with ``RESPONSE_ENTRIES`` = 32
     - 3.50 to 3.56
   * - ``SLICE_READ_QUEUE_DEPTH`` = 12
     - 3.52 (one seed)
   * - ``READ_QUEUE_DEPTH`` = 12
     - 3.597 to 3.674
   * - ``READ_QUEUE_DEPTH`` = 16
     - 3.653 to 3.726

The response entries and the slice's queue are not the limit, the per-pair queues are.
Depth 12 passes on six seeds of seven, which is no margin, so the queues were set to 16
(commit 7f57d97). That adds about 2,000 flops to the crossbar.

Not run: a depth between 12 and 16, and the rate with the slice's own read queue deeper at
the same time.
