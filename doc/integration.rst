Integration
===========

Gunzburg-ATR is a strip of 808.3 x 143.1 um, as built in run t10, placed between the
shader-engine row to the north and the raster row to the south, and neither row moves. Its
origin is the south-west corner. The four ring slices sit under the engines they serve,
the raster crossbar sits in the middle of the strip between slice 1 and slice 2, and the
top's own rows run in a band along the south edge and a narrow one along the north edge
(Specification, Floorplan). The outline at RTL freeze is 808.7 um wide. The built die is
0.4 um narrower, and so is its crossbar.

Pin placement
-------------

Each engine and each raster unit owns a quarter of the die width, 202.07 um on the built
die: unit ``e`` from x = 202.07 * e to 202.07 * (e + 1) um. Engine ``e``'s export pins sit
on the north edge over slice ``e``, and raster ``r``'s pins sit on the south edge at the
end of its span nearest the crossbar. The floorplan check (``make check-floorplan-LEVEL``)
holds every engine and raster pin inside its unit's span, and that test passes on the
routed top of run t29. Pin counts are for ``SLOTS`` = 192, which gives the same widths
as 256 (``$clog2`` of both is 8, and ``credit_wave`` has 3 bits at 6 and at 8 waves).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count (in, out)
     - Span, x (um)
     - Pins as built, x (um)
   * - North
     - ``export0_*``
     - 152 (147, 5)
     - 0 to 202.07
     - 81.3 to 129.2
   * - North
     - ``export1_*``
     - 152 (147, 5)
     - 202.07 to 404.14
     - 221.9 to 269.8
   * - North
     - ``export2_*``
     - 152 (147, 5)
     - 404.14 to 606.20
     - 576.3 to 606.2
   * - North
     - ``export3_*``
     - 152 (147, 5)
     - 606.20 to 808.27
     - 716.8 to 764.7
   * - South
     - ``raster0_*``
     - 182 (46, 136)
     - 0 to 202.07
     - 187.9 to 202.0
   * - South
     - ``raster1_*``
     - 182 (46, 136)
     - 202.07 to 404.14
     - 381.2 to 398.6
   * - South
     - ``raster2_*``
     - 182 (46, 136)
     - 404.14 to 606.20
     - 406.7 to 426.1
   * - South
     - ``raster3_*``
     - 182 (46, 136)
     - 606.20 to 808.27
     - 606.3 to 623.6
   * - West
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``s_axi_*``, ``scan_enable``,
       ``scan_in[7:0]``
     - 119 (78, 41)
     - along the edge
     - y 8.9 to 141.0
   * - East
     - ``scan_out[7:0]``
     - 8 (0, 8)
     - along the edge
     - y 39.5 to 40.4

Engine and raster pins are on M5 and M7, and the west and east pins on M4.
The scan outputs leave on the east edge because every top chain ends in the top's own
flops at the east end of the strip, next to slice 3, and the scan ports keep their 455 ps
budget in the functional mode too. Every pin's name, direction, layer and position, west
to east, is given for the shader-engine team in `Engine export pins <pins_north.rst>`_ and
for the raster team in `Raster unit pins <pins_south.rst>`_. Both tables are written from
the routed top by ``scripts/pin_order.tcl`` (``make pin-orders``, part of ``make``), so
they follow the layout, and they name the run they come from. The port list and the
transfer rules are in Interface.

One slice, four placements
^^^^^^^^^^^^^^^^^^^^^^^^^^

The four slices are one partition with one pin placement, placed in R0 west of the
crossbar and mirrored (MY) east of it. `Slice pins in the top <pins_slices.rst>`_ lists
every slice pin where it lands in the routed top for each instance. In short (run t29):

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Export pins (152), x (um)
     - Link pins (236) and clock pin
     - Link edge faces
   * - ``u_slice0``
     - R0
     - 81.3 to 129.2, inside engine 0's span
     - East edge, x 170.5, y 15.0 to 130.6, clock at y 18.9
     - ``u_slice1`` across a 10.08 um channel
   * - ``u_slice1``
     - R0
     - 221.9 to 269.8, inside engine 1's span
     - East edge, x 311.0
     - ``u_crossbar`` across 10.04 um
   * - ``u_slice2``
     - MY
     - 576.3 to 624.2, 18 um past engine 2's span
     - West edge, x 535.1
     - ``u_crossbar`` across 10.04 um
   * - ``u_slice3``
     - MY
     - 716.8 to 764.7, inside engine 3's span
     - West edge, x 675.6
     - ``u_slice2`` across 10.08 um

The link pins and the clock pin land at the same heights in all four instances, on the
edge that faces the crossbar, and the export pins stay on the north edge under the
engine row. Slice 2's export pins are centred on the slice, whose centre (x 600.3 um) is
inside engine 2's span, but they run 18 um past its end, so the top jogs those wires in
its north band to its own pins, which stay inside the span.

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

At the pins, ``aclk`` may arrive up to 30 ps before or after ``clk``, at every corner and
in both modes. An ``aclk`` that comes d ps after ``clk`` takes d ps of hold from every path
from ``core_clk`` to ``axi_clk`` and d ps of setup from every path back, and an early one
does the opposite. So the top's constraints, and with them its hand-off SDC, give the paths
between the two clocks 30 ps more uncertainty each way (57 ps for setup and 38 ps for
hold), and its sign-off holds the crossings to that offset. ``make check-clock-offset``
reads the worst setup and hold slack of both directions at SS and FF on the top's routed
database, with these constraints, and adds the 30 ps back to give the offset that the
crossings take in all. On the finished top of run t29 (314ff70, on the partition views of
runs xw and b10) they take ``aclk`` up to 35.6 ps after ``clk`` in the functional mode and
40.4 ps in the shift mode, and up to 35.4 ps before it in both modes. Trailing is bound by
setup from ``axi_clk`` into ``core_clk`` at SS in the functional mode (5.6 ps beyond the
30 ps uncertainty) and by hold from ``core_clk`` into the AXI read data registers at FF in
the shift mode (10.4 ps); leading by hold from ``axi_clk`` into ``core_clk`` at FF
(5.4 ps). The 30 ps stated above is what the block promises; the margins beyond it are
of that one database.

Both clocks enter on the west edge on M4: ``clk`` at y 8.9 um, level with the south band
where the ``core_clk`` trunk runs to the die centre, and ``aclk`` at y 133.2 um beside the
AXI pins. Inside the block each partition's clock pin sits low on its link edge (y 18.9 um)
and is fed from the top's distribution, so an integrator sees only the two top pins. The
top balances every partition clock pin to the top registers' mean arrival less the
partition's own insertion delay (Specification, Clock tree). That insertion delay, from the
clock pin to the partition's registers, is in each timing view as ``min_clock_tree_path``
and ``max_clock_tree_path`` on ``clk``. In the views of the last runs (rising edge):

.. list-table::
   :header-rows: 1

   * - Partition (run)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ring_slice`` (a3, routed)
     - 217.5 to 294.7
     - 172.4 to 236.3
     - 144.1 to 202.9
   * - ``raster_crossbar`` (x1, clock tree stage)
     - 340.8 to 420.1
     - 266.1 to 335.9
     - 222.1 to 286.9

The crossbar's figures come from its clock tree stage, with placement parasitics, and are
estimates. On extracted parasitics the top's ``core_clk`` port registers are clocked at
846.6 ps at SS, 644.8 ps at TT and 529.6 ps at FF after ``clk`` on average, and the
``axi_clk`` port registers at 898.4, 677.2 and 551.9 ps after ``aclk`` (sign-off s13 on
run t21). Every port register lies within 18.4 ps of its clock's mean at SS. Run t21 was
balanced to the partitions' views from their clock tree stages, and the balance is to be
run again on the routed partitions' views.

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and ``aresetn`` to
``aclk``, and both enter on the west edge (y 92.7 and 141.0 um). A core reset acts 6
``clk`` edges after ``rst_n`` is first sampled low, and a one-cycle pulse is enough.
Engines and raster units must drop their credits, waves and read tags when they see
``rst_n`` low. An AXI reset acts 2 ``aclk`` edges after ``aresetn`` is first sampled low,
and ``aresetn`` must stay low for at least three ``aclk`` cycles. Interface, Core reset and
AXI reset give the edges at which each reset ends. ``scan_enable`` must be low while
``rst_n`` is asserted, because a flop in shift takes its scan input and ignores the reset.

In ``shift`` mode ``scan_enable`` is 1 and both clocks run at 100 MHz. There are eight
chains, ``scan_in[k]`` to ``scan_out[k]``, and each runs through all five partitions and
then the top's own flops (306 in chains 0 to 6 and 301 in chain 7, run t10). The ASAP7
scan flop has only an inverted output, so the chains invert data from flop to flop, and a
pattern leaves a chain inverted when the chain holds an odd number of flops. The scan
shift simulation (``make scan-shift-gunzburg_atr``) shifts a pattern through every chain of
the top's netlist and prints each chain's length, latency and polarity at ``scan_out``.

Power
-----

M8 and M9 carry power over the whole block and the top routes no signals above M7. The
top's mesh is 1.6 um straps on M8 and M9 every 6.25 um, joined through via stacks to the
partitions' M5 straps and to the top's own M5 straps over its rows, whose M1 and M2 rails
feed the cells. Supplies are taken at bumps every 50 um in x and y for each rail, with VDD
and VSS 25 um apart, 48 bumps a rail. Each bump feeds the M9 straps of its net under its
16 um pad, which sign-off reads as 288 VDD and 432 VSS feed points
(``signoff/gunzburg_atr.bumps.toml``, from ``make bumps``).
The specification's limit of 2.5% static IR drop per rail (15.75 mV at 0.63 V) is shared
as 0.75% inside each partition and 1.75% in the top, because the drops of the two levels
add. The analysis assumes 2 mW per SRAM macro, 32 mW for the 16 macros. The SRAM model is
typical-only, so power and IR figures that rest on it are estimates.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - VDD drop
     - VSS drop
     - Share
   * - ``ring_slice`` (s15)
     - 0.152%
     - 0.174%
     - 0.75%
   * - ``raster_crossbar`` (s5)
     - 0.641%
     - 0.654%
     - 0.75%
   * - ``gunzburg_atr``, own estimate on the current grid (g9)
     - 1.17%
     - 0.80%
     - 1.75%

The top's sign-off has not yet read its drop on the current grid, since that needs a
routed crossbar's layout. The project's own estimate (run g9, on t10's placement and
activity with the bumps as the only sources) is within the top's share on both rails.
Added up with the partitions' figures, VDD reaches 1.32% under a slice and 1.81% under the
crossbar, and VSS 0.97% and 1.45%, against 2.5%. Sign-off s7 on the earlier grid of run
t10 read 2.58% (VDD) and 41.87% (VSS) at the top, from a missing via stack under the
crossbar and a sparser mesh (Specification, Power).

Hand-off views
--------------

``make`` builds every level and collects its hand-off views in ``build/handoff/LEVEL``.
They come from the routed database of each level (``final.odb``) and the parasitics that
the finish stage extracts from it.

.. list-table::
   :header-rows: 1

   * - View
     - ``gunzburg_atr``
     - ``ring_slice``, ``raster_crossbar``
   * - GDS
     - ``gunzburg_atr.gds``, the assembled layout with both partitions' layouts
     -
   * - LEF
     -
     - ``LEVEL.lef``, abstract with pins and blockages on every layer it uses
   * - Liberty
     -
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib`` (SS, FF, TT)
   * - Netlist
     - ``gunzburg_atr.v``, with the partitions as instances
     - ``LEVEL.v``, with its scan chains
   * - SPEF
     - ``gunzburg_atr.spef``, the top's own nets
     - ``LEVEL.spef``
   * - SDC
     - ``gunzburg_atr.func.sdc``, ``gunzburg_atr.shift.sdc``
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, the port budgets

The fakeram SRAMs have an abstract only, so their cells in the GDS are empty. Each timing
view is written in an OpenROAD session of its own with one corner loaded, from
constraints without the input driving cells, because the timing model would otherwise add
the clock pin's driver delay to every arc. A view holds the partition's clock insertion
delay (Clocks and resets) and its setup, hold and clock-to-output arcs at its pins.

Reading the constraints
^^^^^^^^^^^^^^^^^^^^^^^

Every SDC stands alone: it sources no other file. The budgets count from each clock's
mean arrival at the level's own registers, so each SDC creates a virtual clock for every
clock it budgets (``core_clk_reference``, and ``axi_clk_reference`` at the top), with the
same period, waveform and uncertainty, whose latency is that mean arrival. The generator
(``scripts/handoff_sdc.tcl``) measures it on the routed database with its extracted
parasitics at SS, FF and TT and writes all three into the file. A reader picks one by
setting ``::handoff_corner`` to ``slow``, ``fast`` or ``typical`` before reading the file,
to match the Liberty in use, and ``slow`` is taken when it is not set. The file propagates
the real clocks itself, and the reference clocks must stay ideal, because a propagated
virtual clock loses its latency. With the kit's FF cell libraries and the SRAM model read,
a session on the slice at FF continues:

.. code-block:: tcl

   set ::handoff_corner fast
   read_verilog ring_slice.v
   link_design ring_slice
   read_sdc ring_slice.func.sdc
   read_spef ring_slice.spef

The top is read the same way with ``ring_slice_fast.lib`` and ``raster_crossbar_fast.lib``
beside the cell libraries, and for flat timing each partition's netlist is read as well and
its SPEF onto each instance (``read_spef -path u_slice0 ring_slice.spef``). The netlists
hold the filler and tap cells, which a timer without their Liberty takes as black boxes.
Read this way at SS in a plain ``sta`` session with an empty environment, the top's views
and its functional SDC give setup -273.1 ps and hold -2.4 ps with no ``check_setup``
finding, as sign-off s7. The reference latencies written from the last databases are:

.. list-table::
   :header-rows: 1

   * - SDC (database)
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``ring_slice``, both modes (e3)
     - ``core_clk``
     - 273.2
     - 206.7
     - 170.8
   * - ``raster_crossbar``, both modes (d5)
     - ``core_clk``
     - 403.2
     - 305.1
     - 250.2
   * - ``gunzburg_atr``, both modes (t10)
     - ``core_clk``
     - 1,258.0
     - 967.6
     - 799.6
   * - ``gunzburg_atr``, both modes (t10)
     - ``axi_clk``
     - 1,374.0
     - 1,061.3
     - 884.3

They agree with the mean arrivals that the sign-off runs s6, s5 and s7 record, to 0.1 ps.
Sign-off itself puts a budget on the register nearest the mean, whose own clock path
carries the 5% on-chip variation, so its reference lies later for setup and earlier for
hold by half the derate spread. Timed on the slice (e3) with the same parasitics, the
worst port slacks from the hand-off SDC are 18.3 to 18.4 ps better on inputs and as much
worse on outputs at SS than from the flow's constraints, and 11.3 to 11.4 ps at FF.

OpenSTA needs one more command for the shift mode. With ``scan_enable`` held at 1 it
drops the rising edge through every clock gate, so the registers behind the gates lose
their clock, and at the top the scan entry latches behind one crash its first timing
update. Setting the gates' ``SE`` pins to don't care before the SDC is read avoids both
(``set_logic_dc`` on the ``SE`` pins of the ``ICG*`` cells), as the generator and the
project's flat timing do.
