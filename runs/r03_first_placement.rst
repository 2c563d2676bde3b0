First placement of every level
==============================

Every level went through the flow's own stages (scan flop swap, floorplan, taps, power
grid, global placement with stitching, detailed placement) at 0.909 ns, four threads,
from the synthesis at ``SLOTS`` = 192. Timing is at SS with 5% OCV, 27 ps setup
uncertainty, ideal clocks and placement parasitics, so it is an estimate until the clock
tree and routing exist. The top used the partitions' abstracts and timing views written
from their placed databases.

Ring slice
----------

The slice core is 126.1 x 115.6 um at 52.0% with its four SRAMs (53.2% placed).
``flow/stages/report_place.tcl`` gave::

    setup_wns_ps 9.2
    setup_tns_ps 0.0
    hold_wns_ps 18.7
    cells 13808 (standard cells less taps)
    flops_and_latches 2409
    SLVT 0 (0.0%)

The worst paths are outputs: ``status_lines_used`` from the wave allocator (+9 ps) and the
lockup latches into ``scan_out`` (+12 ps), each against its link budget of 632 and 320 ps
outside. The count loop and the SRAM address paths meet. A global route in a scratch
session (not yet a flow stage) gave no overflow, with M3 at 21.6% usage. The placer left
the SRAM channels almost empty: the bank data registers sit with the main logic in the
north-east block, unlike the plan's channel registers. This is open for the slice's first
routed run (R10).

Raster crossbar
---------------

The first placement held one pool of 16 response entries per port and 16-deep read queues:
78,288 cells, core 240.2 x 115.6 um at 50.0%, WNS -0.5 ps on a retire output, and 31
minutes of global placement. Its worst internal path (+7 ps) ran from a request register
through a fanout-26 select into the response entry allocator.

The crossbar was then rebuilt with two pools of eight entries per port (commit be94dbb),
which gave::

    setup_wns_ps 2.5
    setup_tns_ps 0.0
    hold_wns_ps 20.6
    core_um 200.016 x 115.560
    utilization_pct 51.0
    cells 59035 (standard cells less taps)
    SLVT 10 (0.0%)

The worst paths are the outputs to the slices (``slice_read_entry``, ``slice_read_port``,
+2.5 to +4.5 ps), which cross the partition from a port's queue to the far edge.

Top
---

The first top placement used the one-pool crossbar (240 um wide), so the die came to
848.9 x 138.2 um::

    setup_wns_ps -390.2
    setup_tns_ps -3067.3
    hold_wns_ps 21.3
    SLVT 65 (0.5%)

All eight failing paths end at ``scan_out``: the top chains end in slice 3's lockup
latches, about 750 um from scan pins on the west edge, against the locked 455 ps budget
of the scan ports in the functional mode. Since the specification fixes only the clock,
resets and AXI4-Lite to the west edge, the scan outputs move to the east edge next to
slice 3. Everything else met (raster responses +39 ps, retire credits +33 ps, AXI read
data +172 ps). The crossbar's width also put slice 2's centre 4.2 um outside engine 2's
quarter of the die; the narrower two-pool crossbar removes that.

The top was placed again at commit 792f5a8 on the two-pool crossbar and the slice with
its 2-bit export error event, with the scan outputs on the east edge::

    setup_wns_ps -51.2
    setup_tns_ps -51.2
    hold_wns_ps 19.5
    core_um 804.384 x 133.920
    cells 13428 (standard cells less taps)
    SLVT 1 (0.0%)

The die is now 808.7 x 138.2 um and the floorplan check passes (0 failed), engine pins
included. The one failing path runs in the functional mode from the top's lockup latch
(``scan_lockup_7_clk``, open from the falling edge and borrowing 285 ps) into
``u_slice0/scan_in[7]``. The slice's timing view keeps the setup check of its scan input
in the functional mode, where the scan enable holds the chain idle, so the miss is of a
path that only the shift mode uses. It is left as it is for now: the fix belongs with the
clock tree (a lockup latch placed at the slice's pin, or the scan input's check taken
from the shift mode alone, with its reason).

Not run: clock trees, routing, the typical and fast corners, and the shift mode beyond
the constraints check.
