Top clock tree
==============

The top's clock follows the plan (R11): ``clk`` enters on the west edge level with the
south band, runs unloaded through five ``BUFx12`` 81 um apart to the die centre, and the
tree of the top's own registers is built from there. These runs used the partitions'
views written from their clock tree databases (estimated parasitics), so their figures
are estimates.

Partitions on the builder's macro tree
--------------------------------------

The first run left the partitions' clock pins to the tree builder, which counts a view's
insertion delay. It balanced the clock gates, as macros, against the partitions' pins plus
their insertion delay (474 to 512 ps in the crossbar's first view) but the other registers
against the pins alone, so the top's gated registers were clocked about 600 ps after the
others::

    1253.7 ^ g_raster[2].u_read_station.u_request.out_data[2]$_DFF_P_/CLK   (reference register)
    1560.6 ^ g_raster[0].u_retire_station.credits[15]$_SDFF_PN1_/CLK       (capture, 909 ps later)
    -479.2   slack (VIOLATED)

Own branches for the partitions
-------------------------------

The partitions' clock pins now stay off the tree while it is built. Each then joins the
trunk buffer nearest in x through ``BUFx12`` repeaters at most 80 um apart and gets
``BUFx4`` delay buffers until its arrival plus its view's insertion delay (the mean of the
view's earliest and latest register) meets the top registers' mean at SS. The latest
partition, slice 3 at the east end, sets that mean, so the top's tree is delayed at its
root first. From the run at commit 214d4d6, on the clock tree views::

    core_clk top registers: mean 895.4 ps slow, 575.8 ps fast, after 6 root delay buffers
    u_slice0/clk: 18 delay buffers, arrival 625.0 ps (target 625.0) slow, 369.6 ps (target 386.6) fast
    u_slice1/clk: 13 delay buffers, arrival 633.2 ps (target 625.0) slow, 390.3 ps (target 386.6) fast
    u_slice2/clk: 5 delay buffers, arrival 623.8 ps (target 625.0) slow, 400.6 ps (target 386.6) fast
    u_slice3/clk: 3 delay buffers, arrival 643.1 ps (target 625.0) slow, 418.9 ps (target 386.6) fast
    u_crossbar/clk: 8 delay buffers, arrival 484.6 ps (target 479.9) slow, 303.9 ps (target 296.6) fast

Every partition pin is within 18 ps of its target at SS and within 33 ps at FF, where the
views' insertion delays and the top's buffers and wires scale differently.

axi_clk
-------

``axi_clk`` gets ``BUFx2`` delay buffers at its root until its registers' mean meets
``core_clk``'s at the core registers of the register file west of slice 0. A buffer chain
scales between SS and FF by about 1.8, the core tree by about 1.5, so both corners cannot
match: the chain stops where the larger gap is smallest::

    axi_clk balance, 41 buffers: core_clk minus axi_clk -58.4 ps slow, 55.9 ps fast

That is outside the 8 ps hold uncertainty that the project's clock check holds the
crossing registers to, and stays open (``signoff/pending``).

Chains through the top's own flops
----------------------------------

With the top's segment last, its first flop is reached from slice 3's lockup latch in half
a core cycle, and an AXI flop in the west region from a core_clk latch also in half a core
cycle (a falling core edge at 1363.5 ps, the next ``aclk`` edge at 1818 ps). The first
order, west to east across each strip, missed both by 420 to 510 ps. The segment now runs
from the east out to the west along the lower half of its strip, takes the AXI flops at
the turn between two lockup latches, and comes back to the east-edge ``scan_out`` pins.
