Top on the final partition views, with hold repaired on extraction
==================================================================

The top was built again from scan insertion on the routed views of the slice (e3) and
the crossbar (d5), each written one corner per session. Until now it had been placed on
the crossbar's clock tree views.

First try: hold repair on the placement estimate (t9)
-----------------------------------------------------

The clock tree stage built the same trunk and tree as before and padded the register
branches to one insertion delay on global routes::

    core_clk registers: mean 1219.9 ps slow, 797.2 ps fast, latest 1371.4 and 919.0
    core_clk padding round 4: 9 buffers, mean 1390.5 ps slow, 893.6 ps fast, buffer 27.7 and 16.0 ps
    u_slice0/clk: 45 delay buffers, arrival 1190.7 ps slow, 758.5 ps fast (targets 1168.7 and 744.8)
    u_crossbar/clk: 31 delay buffers, arrival 1020.6 ps slow, 654.3 ps fast (targets 1006.4 and 643.7)

Hold repair after the tree, which works on the placement estimate, met 2,506 endpoints
and stopped at its buffer limit, and the global route stage's hold repair stopped the
stage at the same limit::

    [INFO RSZ-0032] Inserted 4138 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    ...
    [INFO RSZ-0032] Inserted 5279 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Error: global_route.tcl, 37 RSZ-0060

The worst hold path shows why. On the placement estimate the raster 2 retire station's
gated registers are clocked at 1,145.5 ps at FF, 272 ps after the register that the port
budgets count from, and each hop of the clock gates' branches across the strip reads 86
to 130 ps. The balance, measured on global routes, had put the latest register of the
whole tree at 919.0 ps at FF. The estimate and the routes disagree by hundreds of
picoseconds on these long branches, so hold repair on the estimate fills real paths with
buffers for skew that the routes do not have::

    Startpoint: raster2_retire_slice[1] (input port clocked by core_clk)
    Endpoint: g_raster[2].u_retire_station.u_request.out_data[25]$_DFF_P_
     1101.1 ^ g_raster[2].u_retire_station.u_request.u_data_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     1145.5 ^ g_raster[2].u_retire_station.u_request.out_data[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -225.4   slack (VIOLATED)

A copy of the clock tree stage was also run with the builder's ``-no_insertion_delay``,
so that it would not balance the clock gates against the registers itself. Its tree came
out less even (latest register 1,299.8 ps at SS against a mean of 902.7 ps), and the
first padding round took 1,342 buffers, so it was stopped and not used.

Second try: hold repaired on extraction (t10)
---------------------------------------------

The top now sets ``hold_after_route``: the clock tree and global route stages leave
hold alone, and the ECO stage repairs it once on the routed database's extracted
parasitics, with its buffer limit reported rather than fatal. Setup repair stays where it
was.

.. list-table::
   :header-rows: 1

   * - Stage (t10)
     - Setup WNS (ps)
     - Setup endpoints
     - Hold WNS (ps)
     - Hold endpoints
   * - clock tree (placement estimate)
     - -201.1
     - 36
     - -305.2
     - 2,112
   * - global route (global route parasitics)
     - -229.3
     - 38
     - -183.1
     - 1,908

On the global routes the worst hold paths are the AXI inputs into the register file
(``aresetn`` into ``u_reset_pipe.axi_sampled`` at -165.0 ps at SS and -124.0 ps at FF,
then the read and write address and data registers at about -108 ps at FF) and the raster
stations' inputs (-109 ps at FF). These are port registers clocked after their clock's
mean, which is the port window of the clock check.

The detailed route's first pass left 7,490 violations and its second 902.
It reached no violation after seven passes.

The ECO stage
-------------

The first ECO run stopped at setup repair's first move, a buffer removal, on which the
global router's incremental update failed::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 179 GRT-0703

The top's setup repair now skips buffer removal (``eco_setup_options``). The second run
repaired slew on 34 nets, left setup where it was (the worst path ends at a clock gate's
enable, which sees the gate's early clock) and then repaired hold on the extracted
parasitics until the buffer limit::

    [INFO RSZ-0046] Found 1676 endpoints with hold violations.
        final |       0 |    4169 |            0 |    +0.6% | -43.588 | -656.669 | u_slice3/export_valid
    [INFO RSZ-0032] Inserted 4169 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    WARNING: hold repair stopped: RSZ-0060
    ECO: 6880 cells new, resized or moved

Every signal net was then routed again: 10,972 violations after the first pass, none after
the fourteenth (75 minutes at four threads, 14.1 GB at its peak).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - t10 global route (estimate)
     - t10 ECO, before its route (extracted)
     - t10 finish (extracted)
     - sign-off s7
   * - setup WNS (ps)
     - -229.3
     - -230.9
     - -273.1
     - -273.1 (214 endpoints)
   * - hold WNS (ps)
     - -183.1
     - -76.6
     - -43.2
     - -2.4 at SS, -32.2 at TT, -48.8 at FF (175 endpoints)
   * - pins over the slew limit
     - 
     - 
     - 
     - 2 (worst 0.331 ns)

Sign-off s7
-----------

The whole ``signoff run`` on t10 (65 minutes, most of it in DRC) passed 21 checks, among
them routing, bench, gate-level simulation, equivalence, mutants, crossings, coverage,
power and the constraints checks. It failed or left open:

* slack and clocks, as above: 299 of 874 port registers outside 45.45 ps of their mean at
  SS, worst 95.9 ps, and clock pin slew up to 221.7 ps at TT on 53 pins;
* electrical: 2 pins at 0.331 and 0.325 ns against 0.32;
* structure: 23 AXI write data and strobe inputs that no register reads (every writable
  field lies in bits 10:0). They are listed under ``[[allow]]`` since, and a run of the
  structure check alone then passed;
* IR drop: VSS 41.9% and VDD 2.58% against 1.75%, with the worst cells in the top row of
  the south band (y 11.88 um, 1,612 instances over) and of the north band (y 133.92 um,
  1,473 over). Those rows abut the partitions' halos. A look at the routed database
  between x 380 and 470 um found the VSS rail on the south halo's edge (y 11.88 um) with
  its M1 and M2 wires but no via up to the M5 straps, while the VDD rail one row below
  has 17 via stacks there;
* LVS: 5 shorts, VDD to VSS (the crossbar's d5 layout holds VDD to VSS shorts of its own)
  and four groups of four ``slice_status_lines_used`` bits. Those are each slice's
  constant low bits, which its netlist drives from one tie net
  (``scan_out_7_constant``), so their pins are one net inside the slice while the top
  names them apart;
* DRC: 1,153 M6 shapes wider than 640 nm, all under the M8 straps, so at the grid's M5 to
  M8 via stacks, and 74 M4, M5, V3 and V4 markers inside the crossbar at its router
  violations;
* levels: the crossbar's last sign-off run says FAIL and the slice's OPEN.

The project's clock check on the same parasitics reads 305 port registers outside the
window at SS (worst 130.3 ps, the partitions' clock pins through their views' insertion
delay) and the ``axi_clk`` to ``core_clk`` crossing pairs at +55.0 to +244.7 ps at SS, all
outside 8 ps. The SLVT share is 2.6% (571 of 21,723 cells).

Flat timing
-----------

With the new top, flat timing across both levels (slice e3, crossbar d5, top t10) gives
setup -272 ps at SS at the same clock gate enable, hold -5 ps at SS and -22 ps at FF, down
from -184 and -207 ps on d3. Its annotation check had counted the clock tree's dummy loads,
whose outputs have no net, as drivers without parasitics; they drive nothing and are now
counted as such, and a copy of the top's parasitics with one net taken out still failed
the check with exactly that driver.

What is next
------------

The top's clock balance has to be measured and corrected on extracted parasitics, the
rows beside the partitions' halos need straps, and the LVS shorts need tracing.
