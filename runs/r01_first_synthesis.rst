First synthesis and the choice of SLOTS
=======================================

Every level was synthesized at full size with the flow's synthesis settings (ORFS Yosys,
WC corner, ``SYNTH_ARGS = -noabc``, empty adder map, LVT and RVT, DFFHQx4 barred) on the
RTL of commits 0027317 to 655435b, first with ``SLOTS`` = 256 and then with a package copy
at 192. Counts are from ``flow/cell_count.tcl`` on ``1_synth.v`` (standard cells, macros
and partitions not counted).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - SLOTS = 256
     - SLOTS = 192
     - Flops
   * - ``ring_slice`` (each)
     - 20,000
     - 16,701
     - 13,309
     - 2,764 / 2,321
   * - ``raster_crossbar``
     - 20,000 (30,000 after R1)
     - 71,863, then 66,277
     - same
     - 16,022, then 16,434
   * - ``gunzburg_atr`` own
     - 10,000
     - 11,115
     - same
     - 2,526
   * - Total
     - 110,000
     - 149,782
     - 136,214 (with the 71,863 crossbar)
     -

``SLOTS`` only moves the slices, by about 3,400 cells a slice for each step of 64 slots, so
192 is the allowed size nearest 110,000 and was set in the package (commit fe85ea0). The
total is still about 24% over the plan, almost all of it in the crossbar.

The crossbar's flops are close to the plan's storage estimate of about 14,000. The excess
is logic: 25,000 AO and OA cells of the response buffers' entry select (16 entries of 128
bits at each of four ports, each entry written by any of four slices) and about 10,800
synthesis buffers, which the flow removes before placement. The planned size of the
crossbar is corrected to about 63,000 cells and its floorplan to about 186 x 116 um at
50%, in the specification. It stays inside the size check's allowance (1.5 times the
locked 40,000 cells, buffers aside: 52,600 logic cells).

The slice is under its estimate at either size. Its yosys area at 192 slots is 7,324 um2
with its four SRAMs (5,618 um2), which gives a core of about 133 x 116 um at 52%.

Not run: a second synthesis script (the ABC area script) for comparison.
