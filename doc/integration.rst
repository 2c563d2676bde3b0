Integration
===========

Gunzburg-ATR is a strip of about 706 x 136 um placed between the shader-engine row to the
north and the raster row to the south, and neither row moves. Its origin is the south-west
corner. The four ring slices sit under the engines they serve, and the raster crossbar sits
in the middle of the strip, between slice 1 and slice 2 (Specification, Floorplan). The
outline is fixed at RTL freeze from the measured cell area, so the sizes on this page are
estimates until then.

Pin placement
-------------

Engine ``e``'s span is one quarter of the die width, from x = 176.5 * e to
176.5 * (e + 1) um. Its export pins are centred over slice ``e``, and raster ``r``'s pins
sit at the end of its span nearest the crossbar. The east edge has no pins. Pin counts are
for ``SLOTS`` = 256.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span, x (um)
   * - North
     - ``export0_*``
     - 152
     - 0 to 176.5, centred near 104
   * - North
     - ``export1_*``
     - 152
     - 176.5 to 353, centred near 242
   * - North
     - ``export2_*``
     - 152
     - 353 to 529.5, centred near 500
   * - North
     - ``export3_*``
     - 152
     - 529.5 to 706, centred near 638
   * - South
     - ``raster0_*``
     - 182
     - about 150 to 176
   * - South
     - ``raster1_*``
     - 182
     - about 330 to 353
   * - South
     - ``raster2_*``
     - 182
     - about 353 to 375
   * - South
     - ``raster3_*``
     - 182
     - about 530 to 550
   * - West
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``s_axi_*``, ``scan_enable``,
       ``scan_in[7:0]``
     - 119
     - along the edge
   * - East
     - ``scan_out[7:0]``, where every top chain ends in the top's own flops
     - 8
     - along the edge

The exact pin coordinates and layers are produced by the floorplan scripts and listed in
the hand-off views. The port list and the transfer rules are in Interface.

Port budgets
------------

The budgets are the specification's and apply in ``func`` mode. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Clock
   * - Engine export
     - ``export<e>_*``
     - 360 ps
     - 400 ps (``credit``, ``credit_wave``, ``ready``)
     - ``clk``
   * - Raster reads
     - ``raster<r>_read_*``
     - 360 ps
     - 450 ps (``ready``)
     - ``clk``
   * - Raster responses
     - ``raster<r>_response_*``
     -
     - 450 ps
     - ``clk``
   * - Raster retirements
     - ``raster<r>_retire_*``
     - 410 ps
     - 450 ps (``ready``)
     - ``clk``
   * - AXI4-Lite
     - ``s_axi_*``
     - 900 ps
     - 900 ps
     - ``aclk``
   * - Core reset
     - ``rst_n``
     - 360 ps
     -
     - ``clk``
   * - AXI reset
     - ``aresetn``
     - 900 ps
     -
     - ``aclk``
   * - Scan
     - ``scan_*``
     - 455 ps (5 ns in ``shift``)
     - 455 ps (5 ns in ``shift``)
     - ``clk``

Clocks and resets
-----------------

``clk`` (1.1 GHz) and ``aclk`` (550 MHz) must come from the same PLL, with every rising
edge of ``aclk`` on a rising edge of ``clk``. The block times the crossings between them
as single-cycle synchronous paths, so any other relation breaks them. Uncertainty is
27 ps for setup and 8 ps for hold.

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and ``aresetn`` to
``aclk``. A core reset takes effect 6 ``clk`` cycles after ``rst_n`` is first sampled low
and ends 6 cycles after it is sampled high, and a one-cycle pulse is enough. Engines and
raster units must drop their credits, waves and read tags when they see ``rst_n`` low
(Interface, Core reset). An AXI reset acts after 2 ``aclk`` cycles (Interface, AXI
reset). ``scan_enable`` must be low while ``rst_n`` is asserted, because a flop in shift
takes its scan input and ignores the reset.

In ``shift`` mode ``scan_enable`` is 1 and both clocks run at 100 MHz. There are eight
chains, ``scan_in[k]`` to ``scan_out[k]``, and each runs through all five partitions
and then the top's own flops. The ASAP7 scan flop has only an inverted output, so the chains invert data
from flop to flop, and a pattern leaves a chain inverted when the chain holds an odd
number of flops. The polarity and length of each chain are to be confirmed by the scan
shift simulation.

Power
-----

M8 and M9 carry power over the whole block and the top routes no signals above M7.
Supplies are taken at bumps every 50 um in x and y for each rail, with VDD and VSS 25 um
apart. The specification's limit of 2.5% static IR drop per rail is shared as 0.75% inside
each partition and 1.75% in the top. The analysis assumes 2 mW per SRAM macro, 32 mW for
the 16 macros. The SRAM model is typical-only, so power figures that rest on it are
estimates.

Hand-off views
--------------

``make`` builds every view from the final database of each level and collects them in
``build/handoff/LEVEL``. The timing views are written one corner per OpenROAD session (SS,
FF and TT), from the routed database with its extracted parasitics and from constraints
without driving cells. The SDC files source the sign-off tool's ``sdc.tcl``, whose
``at_mean_arrival`` puts each port budget against the register nearest the mean clock
arrival, so they need that file where they are read.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Assembled layout of the block
   * - LEF
     - Abstracts of the block and of each partition, with pins and blockages on every
       layer they use
   * - Liberty
     - Timing views of the block and of each partition
   * - Netlist
     - Verilog netlist of each level, with its scan chains
   * - DEF
     - Routed layout of each level
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints for ``func`` and ``shift``, with the partition port budgets
