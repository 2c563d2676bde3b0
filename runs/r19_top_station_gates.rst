Top: stations whose valid comes from a partition or a pin, without a clock gate
===============================================================================

Sign-off s7 on the routed top of run t10 failed setup by -273.1 ps at SS, from
``u_slice3/event_read_error`` into the enable of link 3's first event station's clock gate.
Flat run f2 shows why: the gate's clock arrives 835 ps after the edge at SS, the slice's
launching register 1,446 ps after it, so the enable has about 260 ps of the cycle for the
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

Run t19: the top to global route
--------------------------------

The top was built from synthesis to global route on the same partition views as t10
(``make $O build/flow/gunzburg_atr/9_global_route.odb``, FLOW_THREADS=4, the eight view
files held old with ``-o``). It was not routed further, because the top's detailed route
needs more memory than this run had (14.1 GB in t10). The per-pin figures come from an
OpenROAD session with the top's flow settings on each run's global route database, with
the global route parasitics at SS and propagated clocks. The same session reads t10's
gate path at -229.3 ps, as its stage report does.

.. list-table::
   :header-rows: 1

   * - Figure
     - t10
     - t19
   * - cells at synthesis (clock gates)
     - 10,618 (32)
     - 12,441 (16)
   * - cells after placement, less taps
     - 13,296
     - 15,105
   * - setup WNS, TNS at the clock tree (ps)
     - -201.1, -3,566.3 (36 endpoints)
     - -174.0, -4,068.2 (45 endpoints)
   * - setup WNS, TNS at global route (ps)
     - -229.3, -2,959.3 (38 endpoints)
     - -204.1, -3,289.1 (40 endpoints)
   * - worst top gate enable at global route (ps)
     - -229.3 (``g_link[3].g_event[0]``, from ``u_slice3``)
     - -18.1 (``g_link[3].g_config[2]``, from the reset leaf)
   * - worst data pin of the held stations at global route (ps)
     - 
     - +2.7 (first event), +83.8 (response), +198.1 (read), +316.1 (retire)

The worst path of t19 at global route runs from a scan lockup latch into the register
file's ``axi_clk`` registers, a path that t10 had too (-201.1 ps at its clock tree). The
held event station of link 3 meets by only 2.7 ps. Its path starts at ``u_slice3``'s
``event_export_error[1]``, which the slice's timing view gives 406 ps after its clock pin
against the 250 ps that a partition keeps at its end of a link, and then passes the link
word's valid logic (four OR levels) and the load enable.

Two remaining gates miss, ``g_link[3]``'s ``g_config[2]`` (-18.1 ps) and ``g_event[1]``
(-11.6 ps). Both are reached from the reset leaf ``u_reset_pipe.site_rst_n[4]`` through the
reset that every gate enable is ORed with. The leaf is clocked 1,518 ps after the edge and
the gates 900 ps after it, so a path from a top register to a gate enable has only about
290 ps, less the gate's setup of about 65 ps.

What was not checked
--------------------

The top was not routed, extracted or signed off on this RTL. In t10 the gate path lost
another 44 ps from global route to extraction, so the held event station of link 3 and
the reset paths into the two link gates may miss once routed. Gate-level simulation ran on
the synthesized netlist only, and equivalence, which compares the final netlist with it,
did not run.
