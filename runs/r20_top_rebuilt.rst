Top: the new clock, grid and stations built together and routed (t20)
======================================================================

Run t20 built the top from synthesis with everything that records r16, r17 and r19 had
changed: the clock trunk and balanced branches with one tap for each partition pin and
register cluster, the grid with via stacks on every band rail, and the stations fed from
a partition or a pin without a clock gate. It used the flow files of 231a879 (the same up
to 4141131), the slice's views of d7 and the crossbar's of d5, at eight threads.

What we saw
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree
     - 0
     - -101
     -
   * - global route
     - 0
     - -95 (529 endpoints)
     - 0 overflow; M2 23%, M3 11%, M4 23%, M5 10%, M6 8%, M7 3% of tracks
   * - detailed route
     -
     -
     - 0 router violations, 51 min, 16.2 GB peak

Setup is met at global route, where t19 (the stations alone, on the old clock) read
-204.1 ps and g9 (the grid alone) -235.1 ps. The largest hold group runs from
``aresetn`` into the AXI interface's sampling registers, which sit behind the delay
buffers that bring ``axi_clk`` to the insertion delay of ``core_clk``. The flow leaves
hold to the ECO stage, which repairs it on the extracted route.

What was not seen
-----------------

The ECO stage was running when the machine that held the build was replaced. Its
database, logs and reports went with it, so t20 has no ECO, no extracted timing, no
sign-off run, no IR drop, DRC or LVS, and this record keeps the figures above without the
tool's own lines. The next top build is the one in the clean rebuild (record r21), which
starts when the crossbar's views exist.
