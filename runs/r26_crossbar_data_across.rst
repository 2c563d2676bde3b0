Crossbar: response data across the block, judged at global route (v1, v2)
=========================================================================

The crossbar's global route of x2 (HEAD, the same flow as m1 and g13) fills M2 and M4, the
two horizontal layers, to 72.4% and 75.0% of their tracks, and M5 to 17.0%. Its data pins
sit on the west and east edges by bit, so each bit's arrival, entry and send registers form
a row band and every data line runs east and west, across up to 200 um. Each entry's
controls (its clock gate and source select) run north and south across the 128 bands, over
115.6 um. There are about 1,000 data lines against about 200 control nets, so the data sets
the wire, and it all lies on the crowded layers.

Trial v1 turned the data around. Bit i of the four slice lines enters on the north edge
(M5) and bit i of the four raster lines leaves on the south edge, at the same x, bit 0 to
the west. Each bit's logic then forms a column, its data runs north and south on M3 and M5,
and only the controls cross the block east to west. Everything else, including the pins of
the response controls, stayed where it was. v2 also put the response controls
(``slice_response_valid``, ``_port``, ``_entry``, ``raster_response_valid``, ``_tag``) at
the middle of the north and south edges. Both ran on x2's synthesized and scanned netlist,
from the floorplan to the global route at six threads, beside x2's detailed route. The
pin script is on the local branch ``vertical-data-trial``:

.. code-block:: tcl

    foreach {bus y} [list slice_response_data [expr {$die_top - $pin_length / 2}] \
                          raster_response_data [expr {$die_bottom + $pin_length / 2}]] {
      foreach lane {0 1 2 3} {
        set track [lindex $m5_tracks [expr {$first_track + $bit * $group_tracks + 2 * $lane}]]
        place_pin -pin_name "$bus\[[expr {$lane * $data_bits + $bit}]\]" -layer M5 ...

What we saw
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - x2 (rows of bits, x1's clock tree)
     - v1 (columns of bits)
     - v2 (v1, controls at the middle)
   * - Legalized HPWL
     - 581.8 mm
     - 533.0 mm
     -
   * - Extra global route iterations to no overflow
     - 66 (two rounds)
     - 9
     - 9
   * - Global route stage, wall time
     - 2,833 s at 8 threads
     - 628 s at 6 threads
     - 705 s at 6 threads
   * - Usage M2 / M3 / M4 / M5
     - 72.4 / 60.4 / 75.0 / 17.0%
     - 65.2 / 52.7 / 65.7 / 15.8%
     - 67.8 / 56.7 / 62.8 / 15.6%
   * - Router's wire length
     - 1,076.3 mm
     - 936.6 mm
     - 965.4 mm
   * - Setup at the clock tree stage, SS
     - -4.9 ps (x1)
     - -69.6 ps
     - -13.5 ps
   * - Setup and hold at the end of the global route stage
     - -80.0 ps, -36.1 ps
     - -92.9 ps, -77.2 ps (41 endpoints)
     - -169.8 ps, -125.4 ps (1,659 endpoints)

The guides by net group (``scripts/crossbar_wire.tcl``, mm)::

    group            x2 M2    M3    M4    M5  total   v1 M2    M3    M4    M5  total
    entry_data          70.2  84.3  83.5  17.5  255.6     57.6  79.9  49.1   6.1  192.7
    send                40.4  53.8  63.9  20.8  178.9     27.1  37.5  26.9  17.9  109.4
    read_queues         32.2  36.6  37.4   4.8  111.1     29.5  34.3  39.5   2.6  105.9
    clock               25.1  40.2  16.1   6.9   88.4     31.2  29.8  36.5   2.0   99.5
    retire_queues       24.4  25.5  35.3   1.7   86.9     21.4  23.2  34.4   1.0   80.1
    scan_enable         20.5  27.2  12.7   1.4   61.7     17.4  23.8  31.2   2.6   75.0
    all                228.8 292.0 273.3  63.1  857.2    199.6 251.9 238.5  55.8  745.9

The entries and their send select lost a quarter and two fifths of their wire, most of it
on M4, as the reasoning above expected. The data did not move onto M5, though: the router
kept the short vertical runs on M3 and M5's use fell. The read and retire queues, whose
pins stay on the west and east edges, are unchanged and now carry a quarter of the wire.
The clock and ``scan_enable`` grew by 11 and 13 mm, because each line's 128 registers now
span the block's width, so each of the 540 clock gates has a tree 200 um wide. That shows
in hold at the end of the stage: in v2 the response register of raster port 2 is clocked
243 ps after the arrival register that feeds it at FF, through a four-level gated tree, and
1,659 endpoints miss hold. v2's setup misses are at ``scan_in[4..6]`` and the response
valid inputs, v1's at the response valid inputs and three scan outputs.

Global route congestion of v1 (M2 and M3 above, M4 and M5 below) and of x2:

.. image:: img/raster_crossbar_v1_congestion.png

.. image:: img/raster_crossbar_x2_congestion.png

Judgement
---------

Columns of bits take 10 to 13% of the crossbar's wire away, the horizontal layers drop by
5 to 12 points of their tracks and the global route converges in a seventh of the
iterations. That is the first change since r14 that moves the congestion at all, but M2
and M4 stay above 62%, far from the slice's 30 and 20%, and the gated clock trees across
the full width cost hold that the flow must then repair. The detailed route's first pass,
which decides whether the gain is enough, did not run: x2's route held 30 GB of the
machine's 47 at the time, and a first pass takes 27 GB. The change also moves 1,024 data
pins of the partition interface and the top's routes of both response buses, and it adds
up to 200 um of top wire to each slice response, so it is not taken into the flow before
the detailed route's first pass, the top's timing and a design review of the new pin plan
have judged it.

The control: x2 routed and signed off (s16)
-------------------------------------------

x2 is the crossbar at d89a33b with the pins of HEAD, continued from x1's clock tree so that
the top gets routed views. Its detailed route, bounded to four passes as in d5, took
4 h 5 min and 32.8 GB at eight threads::

    [INFO DRT-0199]   Number of violations = 74210.
    [INFO DRT-0199]   Number of violations = 23465.
    [INFO DRT-0199]   Number of violations = 21189.
    [INFO DRT-0199]   Number of violations = 5738.

Sign-off s16 (``signoff run signoff/raster_crossbar.toml -j 8``, 21 min) says FAIL with 21
checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - d5, s5 (9d8ccca, e4789a8)
     - x2, s16 (d89a33b)
   * - Router violations left
     - 4,399
     - 5,738
   * - Setup at SS; hold at SS and FF
     - -107.5; -39.1, -31.3 ps
     - -85.6 (201 endpoints); -18.1, -30.8 ps
   * - Slew over 0.32 ns at SS
     - 1,707 pins, worst 9.52 ns (clock gates' SE pins)
     - 1,116 pins, worst 2.545 ns (inputs of the ``scan_enable`` tree's second level)
   * - Clock pin slew at TT; port register skew at SS
     - 79.4 ps; 48.8 ps
     - 100.4 ps (10 pins); 42.0 ps (passes)
   * - DRC markers beyond a stock block's; LVS shorts
     - 108 in 5 rules; 325
     - 216 in 8 rules; 420
   * - IR drop VDD, VSS; power at TT
     - 0.641%, 0.654%; 30.7 mW
     - 0.647%, 0.567%; 30.96 mW

The routed crossbar of x2 (M4 and up shown):

.. image:: img/raster_crossbar_route.png

The crossbar's ``scan_enable`` tree now reaches every clock gate's SE pin, but the inputs of
its second level still see up to 2.5 ns of slew. Why the repairs leave those nets was not
read in this pass.

The own checks on x2 pass: floorplan and scan, SLVT 0.5% (330 of 67,484 cells) and the scan
shift through all 8 chains (19,054 scan flops, 267 s).

Not run: the detailed route on v1 or v2, the top with these pins, and a clock structure
that gives each line's registers a tree per band of columns.
