The crossbar's arrival decode (xr) and its unbounded route, and the slice rebuilt (a5)
======================================================================================

The build folder was empty at the start of this pass, so every level was built again from
synthesis. The crossbar (x8) and the slice (a5) started together at d389069, the
crossbar at eight threads up to its global route and the slice at four threads to its
GDS. The crossbar's global route showed its setup miss again, and a change to its RTL
was tried at global route (xr) beside them. xr was better on every count but hold, so its
database, not x8's, went on to the detailed route.

The crossbar's gate enables (x8, xr)
------------------------------------

x8 reads the same figures as trial xs of record r30, since both build e6a5b1f's flow on
the same netlist: setup -110.7 ps on 5 endpoints at global route, from a response arrival
register into an entry's clock gate enable. Before its repairs the stage listed 237
such endpoints, worst -152.3 ps at
``u_response_router.g_port[2].u_buffer.g_entry[12].u_data.u_gate.u_icg/ENA``.

A gate takes its enable on its own clock, which the tree delivers about 190 ps ahead of
the registers below it, so the enable path never gets the whole cycle. Each arrival
register held the entry index as three bits, and every entry of its pool compared them
with its own number after the register: four ports times eight entries per slice, spread
over the crossbar's 200 um. The top met the same class of path in its stations (RTL
freeze, third change) by leaving the gate out. Here the gates stay, since each entry is
128 bits wide, and the compare moves ahead of the register instead. Each arrival register
now also holds the index decoded into one bit per pool entry (8 bits for each of the 4
slices, 728e0eb), so an entry's write select is an AND and an OR after a flop, and an
arrival's tag lookup reads the same bits. The bench gives the same figures as before, and
sign-off's bench, coverage and mutant checks pass on the change (run in its own folder,
``--only lock,design,bench`` and ``--only coverage,mutants``). The one surviving mutant is
the free list write at the tail position that the specification shows to be invisible
(Specification, Response entry allocation).

.. list-table::
   :header-rows: 1

   * - Figure, at global route
     - x8 (d389069)
     - xr (728e0eb)
   * - Cells at synthesis (flops)
     - 59,054 (19,054)
     - 58,781 (19,086)
   * - Setup WNS, TNS, endpoints
     - -110.7 ps, -227.4 ps, 5
     - -12.1 ps, -16.2 ps, 4
   * - Hold WNS, endpoints
     - -30.4 ps, 69
     - -56.6 ps, 47
   * - Wire
     - 1,019,612 um
     - 954,793 um (-6.4%)
   * - M2, M3, M4, M5 usage
     - 70.5, 58.5, 71.9, 13.2%
     - 66.8, 54.0, 70.8, 9.1%
   * - Overflow
     - 0
     - 0
   * - Stage time, peak memory
     - 1,067 s at eight threads, 3.8 GB
     - 747 s at four threads, 3.8 GB

xr's congestion maps (``runs/img/raster_crossbar_xr_congestion.png``: M2 and M3 above,
M4 and M5 below) look like those of xs. M2 and M4 stand near their limit over most of the
core, with lighter columns between the entry groups, and M5 is mostly free between its
power straps.

xr's worst setup path is now an input path: ``slice_response_entry[0]``, with its 570 ps
input delay, through three hold buffers (95 ps) and the new decode (an INVx1 and an
AND3x1, 92 ps) into bit 138 of slice 0's arrival register, whose gate clocks it 66 ps
ahead of the ports' reference register::

      570.0 1058.2 v input external delay
       33.3 1095.3 v hold14441/Y (BUFx2_ASAP7_75t_R)
       32.7 1128.0 v hold11608/Y (BUFx2_ASAP7_75t_R)
       43.5 1171.5 v input9742/Y (BUFx4_ASAP7_75t_L)
       47.1 1218.5 ^ _85513_/Y (INVx1_ASAP7_75t_R)
       44.5 1263.0 ^ _85518_/Y (AND3x1_ASAP7_75t_R)
       28.6 1291.6 ^ hold14431/Y (BUFx2_ASAP7_75t_R)
     -12.1   slack (VIOLATED)

Its worst hold path is ``scan_in[7]`` into the scan input of a read request register
whose gated clock arrives 59 ps after the reference register at FF (-45.4 ps). The
crossbar has no ECO stage, so neither is repaired after the route, and both count in its
sign-off.

xr's detailed route
-------------------

xr's detailed route runs at ten threads without a pass bound (b693d1d), beside a5. The
router's counts after each pass, against x7's on the old tree and netlist (record r30)::

    pass         1       2       3      4      5    6    7    8   ...  19
    x7      75,660  22,124  20,615  5,104  2,461  1,537  979  729
    xr      60,019  15,611  13,519  2,606  1,185  720  402  235  ...   4

    xr, minutes per pass: 33, 46, 44, 35, 15, 10, 7, 7, 5, 5, 3, 3, 2, 2, 24, 1, 13, 6, 1

The first pass leaves a fifth fewer violations than x7's, and the first eight passes took
3 h 18 min against x7's 5 h 9 min. The peak memory is 31.4 GB (x7: 33.5 GB). After 19
passes and 4 h 22 min of routing, 4 violations were left, and 2 after 31 passes, 5 h 10 min
after the stage began (passes 27 to 31 all left 2). Passes 45 to 49 left 1, each on one
thread, and the 50th pass had run for 49 minutes at about seven cores when this record
was last brought up to date, 6 h 33 min after the stage began. The router writes no
database before its end, so a route stopped with the session is lost. It was still running at the
commit of this record, so its end, the crossbar's finish, views and GDS, and a sign-off
of xr are not in it.

The slice rebuilt (a5)
----------------------

a5 builds the slice from synthesis on the same netlist and flow as a4 (record r30), and
every figure up to the detailed route repeats a4's exactly: global route overflow 214,
setup -93.5 ps and hold -54.2 ps at global route, and a detailed route that leaves 7,240
violations after its first pass and none after 42 (3,293 s at four threads, 9.1 GB).

The overflow lies in gcells that have no horizontal capacity at all, over bank 2 (x 59 to
62 um) and bank 3 (x 72 to 76 um) within 7 um of their north edges, beside the north end
of the channel between them::

    violation type: Horizontal congestion
        srcs: net:g_bank\[0\].u_bank.write_data\[25\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (72.3900, 83.7900) - (72.9600, 84.3600) on Layer -

So the global router takes some of the write data and nearby nets over the macros' edges,
because the channel's north end is full. Three buffers of the ``scan_enable`` tree's first
level stand in that end of the channel (at y 72.6, 77.5 and 82.9 um), and a3, on the old
tree, had no overflow with the same cells there. The tree's nets are the likely cause, but
no trial has shown it yet.

The ECO stage shows what that costs. Its route of every signal net stopped after its 30
passes with 18 violations (the slice's a3: none), and the named nets, among them bank 0's
``row[2]`` and ``write_data`` bits and the export writer's gated clock, were routed again
twice, with 38 and then about 60 violations left. Its first last round found::

    ECO: round 1 finds setup 3.6 ps, hold -5.0 ps, 2 slew misses, 11 inputs short of the FF reference

so it repaired no setup, and the route of that round stood at about 105 violations after
its first passes. The stage was still running at the
commit of this record, so a5 has no finished database or sign-off yet, and the slice's
sign-off stands on s15 (a3, the old tree).

The ECO stage's last rounds repair setup (44e4601)
--------------------------------------------------

Each of the ECO stage's last rounds now reads setup on its extraction as well and, where
it misses, repairs it before hold, with the level's setup margin and options, and a round
that finds setup met, hold met, no slew miss and no input short of the FF reference ends
the stage. It answers the top's -16.1 ps in t25 (record r30). No run had gone through a last round with it at the commit of this record. a5's ECO stage
is the first, at the slice, and the top has not been built since.

Not checked
-----------

* xr's route end, finish, views and GDS, and any sign-off of the crossbar on the arrival
  decode: equivalence, gate-level simulation, the scan shift simulation and the floorplan
  check have not run on its netlist or database.
* a5's ECO stage, finish and sign-off.
* The top: it was not built in this pass. It needs the routed crossbar's views, and its
  routes and ECO stage (17 to 20 GB) cannot run beside the crossbar's route (31.4 GB).
* The cause of the slice's overflow: the ``scan_enable`` tree's buffers at the channel's
  north end are the likely cause, but no trial has moved them.
* Hold in the crossbar: xr reads -56.6 ps at global route (x8: -30.4 ps), on ``scan_in``
  paths into chain heads, and the crossbar has no ECO stage to mend them.
