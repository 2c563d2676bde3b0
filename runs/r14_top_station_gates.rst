Top: stations whose valid comes from a partition or a pin, without a clock gate
===============================================================================

Sign-off s7 on the routed top of run t10 failed setup by -273.1 ps at SS, from
``u_slice3/event_read_error`` into the enable of link 3's first event station's clock gate.
Flat run f2 shows why: the gate's clock arrives 835 ps after the edge at SS, the slice's
launching register 1,446 ps after it, so the enable has about 300 ps of the cycle for the
slice's output buffer, 200 um of top wire and the link word's valid logic::

    1445.751 1445.751   clock network delay (propagated)
      ...  u_slice3/u_read_server.event_read_error$_SDFF_PP0_/CLK
    1975.949 v g_link[3].g_event[0].u_station.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     835.071 1744.071   clock network delay (propagated)
    -272.107   slack (VIOLATED)

Cause and fix
-------------

A gate's enable is checked against the gate's own clock, which at the top sits well up
the tree, while a partition link is budgeted as a whole cycle between registers. So every
path from a partition output or a top input to a gate enable is short of that budget by
the gate's early clock, whatever the repair does. We listed the startpoints of every gate
enable of the synthesized top (an OpenROAD session with ``get_fanin -startpoints_only`` on
each ``ICG`` cell's ``ENA``, the partitions as their timing views). At a7c4033, 16 of the
32 gates were enabled from outside the top's registers:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable from
   * - ``g_link[0..3].g_event[0]``
     - slice outputs (``u_slice0`` to ``u_slice3``)
   * - ``g_raster[0..3].u_response_station``
     - crossbar output (``u_crossbar``)
   * - ``g_raster[0..3].u_read_station``, ``u_retire_station``
     - pins ``raster<r>_read_valid`` and ``raster<r>_retire_valid``

At 8f2721e those 16 stations hold their data by a load enable on the ungated clock
(``bus_station`` with ``GATED`` = 0), and the same listing on the new synthesis finds 16
gates, all enabled from top registers. The bench, coverage and mutants pass as before, and
the four-state reset run passes with its bad inputs.

Run t11: the top to the clock tree
----------------------------------

The top was built from synthesis to the clock tree on the same partition views as t10
(``make $O build/flow/gunzburg_atr/8_cts.odb``, FLOW_THREADS=4, the eight view files held
old with ``-o``). It was not routed, because the top's routes need more memory than this
run had. Slack below is on the placement estimate at SS with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - t10
     - t11
   * - cells at synthesis (clock gates)
     - 10,618 (32)
     - 12,441 (16)
   * - cells after placement, less taps
     - 13,296
     - 15,105
   * - setup WNS after placement, ideal clocks (ps)
     - +19.4
     - +4.9 (a held event station's flop to ``scan_out[1]``)
   * - setup WNS at the clock tree (ps)
     - -201.1 (36 endpoints)
     - -174.0 (45 endpoints)
   * - worst gate enable at the clock tree (ps)
     - +14.7 (``g_link[3].g_event[3]``)
     - -55.0 (``g_link[3].g_config[2]``)
   * - worst data pin of the held stations at the clock tree (ps)
     - 
     - +180.4 (response), +236.0 (read), +323.3 (first event), +326.2 (retire)

Both worst paths at the clock tree run from the scan lockup latches into the register
file's ``axi_clk`` registers, as in t10. The two gates that now miss, ``g_link[3]``'s
``g_config[2]`` (-55.0 ps) and ``g_event[1]`` (-52.0 ps), are reached from the reset leaf
``u_reset_pipe.site_rst_n[4]`` through the reset that every gate enable is ORed with. The
leaf is clocked 1,509 ps after the edge and the gates 832 ps after it, so a path from a
top register to a gate enable also has only about 230 ps, less the gate's 69 ps setup.

What was not checked
--------------------

The estimate does not show the gates' early clock as extraction does: t10's clock tree
stage read +211.4 ps at the gate where its routed database failed by 273 ps. The change
is judged on the routed top only once it is routed again, and the reset paths into the
remaining gates need a look then.
