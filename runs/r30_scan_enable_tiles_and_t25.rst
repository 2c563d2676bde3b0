The scan enable tree by location, the crossbar's unbounded route (x7) and the top on the 120 nm pitch (t25)
=============================================================================================================

This pass ran three things side by side: the top's ECO stage, finish and sign-off on the
120 nm stack pitch (t25, s19), the crossbar's detailed route without its pass bound (x7),
and two trials of the crossbar to its global route (xs, xs2) for the sign-off misses that
a clean route alone will not mend.

The top on the 120 nm pitch (t25)
---------------------------------

t25's ECO stage (b5235ff) took 6,134 s at twelve threads and 20.3 GB. Its main repair
took setup on the extracted wires to 0.0 ps and then put in 1,041 hold buffers (t24: 443),
from -89.4 ps at the SI pin of raster 3's response station, and its route was clean after
eight passes. The repeating last round then added 7 buffers and 1, and its third round
found nothing to repair::

    ECO: round 1 finds hold -9.2 ps, 0 slew misses, 3 inputs short of the FF reference
    ECO: round 2 finds hold -0.1 ps, 0 slew misses, 1 inputs short of the FF reference
    ECO: round 3 finds hold 7.3 ps, 0 slew misses, 0 inputs short of the FF reference

Setup is not repaired again after those routes, and finish reads -16.1 ps on 11
endpoints. The ten that its report lists are all in the first event station of slice 3's
link. Sign-off s19 reads the same::

    fail setup/func/SS: -0.016066 ns (at least 0), u_slice3/status_waves_used[0] to
      g_link[3].g_event[0].u_station.out_data[1]$_DFFE_PP_/D; 11 of 6479 endpoints miss

The path leaves slice 3's pin 467.5 ps after its clock pin (574.7 ps), and takes 428 ps
through four top buffers to the compare that forms the station's valid, 143 ps of it in
the XNOR2 at its start, most of that the wire before it. The station is clocked from the
west riser beside the crossbar (``core_clk_riser_315``) at 748.6 ps, so the clock helps
the path. In t24 the same path met setup at exactly 0.0 ps, so it has no margin, and the
ECO stage's later hold rounds and routes took 16 ps from it. Setup repair after the last
round, or a place for the first event station of each link nearer its slice, would mend
it. Neither is done yet.

s19 ran at ``-j 4`` beside x7's route. The kernel stopped two of its processes for lack of
memory (11.3 GB and 12.0 GB) after the grid check, so DRC, LVS, IR drop, power, routing and
clocks did not run in it. s19b ran those checks alone at one core and was stopped the same
way (a process of 10.7 GB) while x7's route held 32.8 GB. So DRC, LVS and IR drop on the
120 nm pitch are still not measured, and the machine cannot run a top sign-off beside the
crossbar's route.

================  =====================================  ===============================
Check             s18 on t24                             s19 on t25
================  =====================================  ===============================
Setup, SS         0.0 ps                                 -16.1 ps (11 endpoints)
Electrical        pass                                   pass
Placement, grid   pass                                   pass
DRC, LVS, IR      61,624 markers, 1 short, 1.19%/0.76%   not run (s19 and s19b stopped)
================  =====================================  ===============================

The scan enable tree by location (trial xs)
-------------------------------------------

Sign-off s16 on x2 found 1,116 pins over the slew limit at SS, up to 2.545 ns, all on the
``scan_enable`` tree. The tree was built along the chains, 32 consecutive flops to a
buffer. A chain runs along a horizontal strip, so 32 consecutive flops can span the
crossbar's whole width, and the port's buffer drove the 21 buffers of the level above all
over the block. With the case analysis on ``scan_enable`` no repair touches those nets. On
x7's global route, with the case analysis lifted for the measurement and placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Span (um)
     - Worst slew (ps)
   * - the port buffer's net (``scan_enable_buffered``)
     - 21
     - 157.5 x 102.1
     - 930
   * - ``scan_enable_tree_1_18_out``
     - 33
     - 180.0 x 101.0
     - 487
   * - ``scan_enable_tree_0_595_out``
     - 33
     - 195.7 x 108.1
     - 487

Twelve of the tree's nets were over 320 ps there. The tree is now built by location: the
first level cuts the pins into square tiles of 32, in bands from south to north, each
level above cuts the buffers into tiles of 4, and the global placement stage repairs the
tree with the case analysis lifted (69 buffers in 39 nets on the crossbar). Trial xs ran
the crossbar from its grid stage to its global route with that change, at two threads:

.. list-table::
   :header-rows: 1

   * - Global route
     - x7 (b693d1d)
     - xs (tree by location)
   * - Tree levels
     - 2
     - 5
   * - Worst ``scan_enable`` slew, placement parasitics
     - 930 ps (12 nets over 320)
     - 132 ps (none over 320)
   * - Wire
     - 1,100,412 um
     - 1,019,612 um
   * - M2, M3, M4, M5 usage
     - 73.4, 62.8, 74.1, 20.2%
     - 70.5, 58.5, 71.9, 13.2%
   * - Setup WNS, TNS, endpoints
     - -108.2 ps, -1,654.3 ps, 47
     - -110.7 ps, -227.4 ps, 5
   * - Hold WNS, endpoints
     - -42.9 ps, 148
     - -30.4 ps, 69

Global route congestion of xs (M2 and M3 above, M4 and M5 below), to set beside x2's in
record r26:

.. image:: img/raster_crossbar_xs_congestion.png

The global route carries 7% less wire, so the change also takes load off the layers
that limit the crossbar's route. The scan shift simulation (``make scan-shift-raster_crossbar`` on xs's
detailed placement) passes on the new tree: 8 of 8 chains, 19,054 of 19,054 scan flops. The worst setup path is now from a response
arrival register, behind its own clock gate and two delay buffers (clocked at 470.9 ps),
into the enable of an entry's clock gate, whose clock pin sees the tree at 280 ps. That
is the same late launch that x6 showed, and it stays open.

Clock wires on M4 and M5 (trial xs2, rejected)
----------------------------------------------

x7 reads setup -4.9 ps at the clock tree stage and -108.2 ps at global route. The
tree is built on M5's resistance (19 ohm/um) and routed on M2 to M5, where M2 and M3 have
46 and 36 ohm/um. xs2 added to xs a crossbar setting that builds and routes the tree on M4
and M5 only. Every horizontal clock wire then takes M4, already 72% full, and the
incremental route after the repairs ended with congestion::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 9%
    [WARNING GRT-0115] Global routing finished with congestion.

Setup fell to -592.2 ps on 481 endpoints, the worst through a data net of 83.9 fF taken
around the congestion (1,027.8 ps in one buffer). On that path the launch clock came 50 ps after
the capture clock, against 102 ps on x6's worst path, but the setting is not kept.

The crossbar's route without its pass bound (x7)
------------------------------------------------

b693d1d lifts the crossbar's bound of four passes and routes at ten threads. x7 rebuilt
the crossbar at that commit (its global route reads x6's figures: -108.2 ps, no
overflow) and started the detailed route at 18:57:

================  ==================  ==================
Pass              x2 (eight threads)  x7 (ten threads)
================  ==================  ==================
first             74,210 (47 min)     75,660 (44 min)
second            23,465 (73 min)     22,124 (68 min)
third             21,189 (68 min)     20,615 (65 min)
fourth            5,738 (53 min)      5,104 (48 min)
fifth                                 2,461 (29 min)
sixth                                 1,537 (22 min)
seventh                               979 (17 min)
eighth                                729 (15 min)
================  ==================  ==================

Its peak so far is 33.5 GB. x2 stopped after its fourth pass. x7 went on, each pass shorter
than the one before, and after eight passes (5 h 9 min) it was in its ninth with 729
violations when this record was written.

The slice on the new tree (a4)
------------------------------

With the top's sign-off unable to run beside x7, a4 rebuilds the slice from its scan
stage at 0cca36c, at four threads, so that the slice's stages catch up with a2a070d's
reference register and e6a5b1f's tree. On its detailed placement the tree has four levels,
the floorplan and scan check passes (every scan flop enabled from ``scan_enable``), and the
scan shift simulation passes on 8 of 8 chains (2,398 scan flops). Its clock tree stage
reads setup -3.5 ps and hold -27.7 ps. Its global route (2,439 s at four threads, 201,237
um of wire) reads setup -93.5 ps on 15 endpoints and hold -54.2 ps on 477. The worst setup
path runs from ``u_read_server.pending_bank[0]`` into the response data registers through
an AO22x1 that drives 35.0 fF (462.7 ps of slew) and an OR2x2 after it, which the stage's
setup repair left. The records of a1 to a3 keep no global route figures to set beside
these, so whether the new tree moved that path is not known.

Unlike the slice's runs since g3, a4's global route did not converge: after 50 extra
iterations it ends with 214 overflow (M3 104, M4 40, M5 36, M2 34)::

    [WARNING GRT-0115] Global routing finished with congestion.

The congestion report places it at the north end of the SRAM channel between banks 2 and 3
(x 62.4 to 72.5 um, y 80 to 86 um, the SRAMs' top edge at 86.16 um), on the banks' write
data nets. Two of the new tree's first level buffers stand in that channel (at 63.7, 77.5
and 69.4, 82.9 um) and one above bank 3. The channel's north end (x 62.4 to 72.5 um, y 70 to
86.2 um) holds 440 cells at 38% density on a4's global route, against 461 cells at 38% on
a3's finished database, with three tree buffers against two, so the cells there have not
grown. Whether the tree's new nets across the channel's end or a placement moved by the
new netlist cause the overflow is not diagnosed. The detailed route nevertheless ended clean: 7,240 violations after the first
pass and none after 42 passes (3,732 s at four threads, 9.2 GB). The ECO stage was running
when this record was written.
