Crossbar: pins by data bit, and its first converged global route
==================================================================

Two earlier global routes of the crossbar (g4 and the one after p7) kept overflow through
50 extra iterations and were stopped, so no congestion report had ever been read. This
session rebuilt every level from synthesis, and the crossbar's placed database was routed
twice in scratch with three extra iterations and ``-allow_congestion`` (no pin access
step), once with the pins as the flow placed them and once with the change below.

Cause
-----

The pins followed the logic: a first placement without pins, then ``place_pins``
matching each pin to its cells. The picture of that placement (``raster_crossbar_place.png``
before this run) shows the west and east pins in a few dense clusters. The response data
is sliced by bit, since bit i of each slice line only meets bit i of the others, in the
arrival, entry and send registers of that bit. Placed as blobs around the clusters, the
128 bit slices crossed each other on their way to both edges. The congestion report put
the overflow on the horizontal layers only, spread over the whole block, while M5 was
barely used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              559417        370110           66.16%             2 /  0 / 117
    M3              846679        508061           60.01%             0 /  0 /  0
    M4              649988        453365           69.75%             4 /  0 / 228
    M5              625253        123794           19.80%             0 /  0 /  0
    Total          2681337       1455330           54.28%             6 /  0 / 345

Fix
---

``flow/levels/raster_crossbar_pins.tcl`` now places the 1,024 data pins itself: bit i of
an edge's four data lanes (two slices and two rasters) sit together on four M4 tracks,
bit 0 to the south, one group every 18 tracks (0.864 um), so that each bit's logic forms
a row band across the block with its wires running east and west. The other 463 pins are
placed by ``place_pins`` in the tracks between the groups. The same scratch route::

    M2              559308        358926           64.17%             2 /  0 / 14
    M3              846679        502243           59.32%             0 /  0 /  0
    M4              649988        441430           67.91%             2 /  0 / 34
    M5              625253         87338           13.97%             0 /  0 /  0
    Total          2681228       1389937           51.84%             4 /  0 / 48

.. list-table::
   :header-rows: 1

   * - Pins
     - Placed WNS (ps)
     - Wire length after 3 iterations (um)
     - Overflow after 3 iterations
   * - by cluster (as before)
     - +4.7
     - 1,026,489
     - 345
   * - by data bit
     - +17.5
     - 983,417
     - 48

Both placements were at density 0.55 with routability-driven placement, on the
netlist before commit e9f4766 (59,216 cells), four threads.

Global route stage
------------------

With the netlist of e9f4766 (59,054 cells) the stage's own route (pin access, then up
to 50 extra iterations) converged after 30::

    [INFO GRT-0096] Final congestion report:
    M2              557226        398768           71.56%             0 /  0 /  0
    M3              844798        555164           65.72%             0 /  0 /  0
    M4              648121        469862           72.50%             0 /  0 /  0
    M5              623999        123574           19.80%             0 /  0 /  0
    Total          2674144       1547368           57.86%             0 /  0 /  0

The repair that follows inserted 432 buffers in 255 nets on the global route's
parasitics, and the incremental route after it stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion.

Both incremental routes now take ``-allow_congestion``. An incremental route writes no
congestion report, so the overflow that the repair buffers left was not measured at this
stage; the detailed route's violations show it.

Detailed route
--------------

A first detailed route of this database ran the stage's commands in a scratch folder at
four threads. Its first pass went slowly and its violation count grew through it::

    Completing 50% with 17950 violations.
    Completing 80% with 48432 violations.
    Completing 90% with 48432 violations.
    elapsed time = 01:31:09, memory = 25325.81 (MB).

The kernel then stopped it for lack of memory (another run held 20 GB of the 48). The
flow's own stage was started again at four threads and ended its first pass after
1 hour 57 minutes with 71,943 violations, nearly all on M2, M3 and M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0   1653      0    479      0
    EOL                  0   2752      0   1425      0   1074      0     30
    Metal Spacing     1524   4277      0   6140      0   2211      0     51
    Recheck             17   4486      0   4235      0   1966      0    362
    Short                0   7832    525   4113    120   2692     22     27
    eolKeepOut           0  13140      0   5020      0   5653      0    117
    Total wire length on LAYER M2 = 191946 um.
    Total wire length on LAYER M5 = 83698 um.

M5 carries 9% of the wire and almost no violation, while M2 carries the most of both, so
the next global route should reserve more of M2 and less of M5 than the flat 25% it
keeps now. The optimization iterations were running when this record was written.
