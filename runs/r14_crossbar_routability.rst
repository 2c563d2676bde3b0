Crossbar routability: where its wire goes, and the datapath placement
======================================================================

The crossbar's detailed route of run d5 took 5 h 10 min at eight threads and 31.8 GB
for four passes and still left 4,399 violations (record r11). Its global route (g5)
used 71.6% of M2, 65.7% of M3 and 72.5% of M4. A flat block of this size routes in well
under an hour on this machine, so the crossbar was congested several times over, and a
larger iteration bound would not have fixed it. This record is the diagnosis, the fix
that followed and the first route after it.

Where the wire goes
-------------------

``scripts/crossbar_wire.tcl`` sums the global route guides of every signal net by layer,
and the spread of its pins, by net group. A register's output net belongs to the
register's group, and a gate's output net to the group of the first registers it reaches,
so a flop's output that feeds both the send select and the next flop's scan input counts
with the send select. On g5 (guide lengths in um, between gcell centres)::

    group                 nets    x_spread    y_spread        M2        M3        M4        M5     total
    entry_data           11191      111588       34221     53034     56027     72197     14465    195722
    scan_chains          19054       69679       91657     34178     86195     37746     18821    176940
    send                 10518       93776       35333     41203     46576     62843     21162    171785
    clock                 4015       32453       32091     26064     39928     14542      6256     86790
    read_queues           9661       47017       17955     22072     25053     28379      4591     80095
    retire_queues         5357       40710        9649     16800     16423     26186      1654     61063
    scan_enable            617       22169        7329     20691     26386     10729      1092     58897
    all                                                   223816    312061    266888     75126    877891

(That table was taken before the script learned to count shared scan nets with their
logic; its scan_chains line holds the entry flops' outputs too.)

The response entries (4 ports x 16 entries x 128 bits) and the send select behind them
carry 42% of all wire. Each bit's data has one natural row band, set by the pins, and each
entry one column, but the placer had spread every entry over the block: the nets into
the entry flops spread 112 mm in x, ten times what a column per entry needs. The scan
chains ran 49 mm in x and 76 mm in y between neighbouring flops, because inside each clock
gate's group the stitch took the flops in order of x alone, and an entry's 128 flops span
every row band. ``scan_enable`` carried 59 mm: its tree took only the flops, and the
1,707 clock gates' SE pins hung on the port's own net.

The global route's congestion on g5, M2 and M3 above, M4 and M5 below (the scale runs from
blue at 0% to dark red at 100% of each gcell's tracks):

.. image:: img/raster_crossbar_g5_congestion.png

M2 and M4, the horizontal layers, are full almost everywhere, and M3 in bands. M5 is half
used, much of it by the power straps.

What was tried
--------------

Run g11 put the response entries as a datapath (a hook ahead of the timing-driven global
placement): every entry got one column, its 128 data flops in the bit bands of the data
pins and its data clock gate at mid-height, fixed through global placement. The first try
put the west pool of every port, then the east pool, but synthesis builds each port's send
select over its 16 entries in an order of its own, so the send logic's pins then spread
224 mm in x, 2.4 times as far as placed freely. g11 therefore took the columns port by
port, each port's 16 entries side by side. Every legalization also kept a free site east
of each cell (padding), to give the router room at the pins where d5's violations were.

Run g12 is the control: the same commit and settings without the datapath hook, so the
placement is free again and only the padding and the scan changes below differ from g5.
Both ran with the partitions' new port budgets (commit a1f04ab).

Two changes of the stitch go with both runs and stay in the flow:

* Inside a clock gate's group the chain walks to the nearest flop not yet taken. The
  scan hops fell from 49 mm in x and 76 mm in y (g5) to 51 mm and 34 mm (g12), and to
  32 mm and 25 mm with the datapath (g11).
* The clock gates' SE pins join the ``scan_enable`` tree in groups of 32 along 20 um
  bands, so the crossbar's ``scan_enable`` no longer reaches 1,707 pins from the port's
  own net (9.5 ns at SS in d5).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Iterations to converge
     - Overflow left
     - Usage M2 / M3 / M4 / M5
     - Guides (mm)
     - Router's wire (mm)
     - Setup at SS
   * - g5 (before)
     - free
     - 30
     - 0
     - 71.6 / 65.7 / 72.5 / 19.8%
     - 878
     - 
     - -2.6 ps (old budgets)
   * - g11
     - datapath, padding
     - did not converge in 100 (two rounds, clock roots' non-default rule dropped)
     - 11 (M2 4, M4 7)
     - 76.3 / 67.7 / 69.5 / 25.7%
     - 
     - 1,135
     - not read
   * - g12
     - free, padding
     - 66 (second round)
     - 0
     - 72.8 / 61.2 / 75.2 / 18.0%
     - 873
     - 1,088
     - -115.3 ps (49 endpoints)

The datapath shortened the send logic (its pins' spread fell from 128 to 86 mm) and the
scan hops, but every bit's arrival lines now ran across the whole block, because each
slice writes entries of every port, and the port's bypass of an arriving line takes all
four slices' data in any case. Its global route carried 4% more wire than free placement
and kept overflow. The datapath hook and the padding were taken out again (c706cd8).

The guides of g12 by group (the script's later form, which counts a flop's output that
also feeds logic with that logic)::

    group                 nets    x_spread    y_spread        M2        M3        M4        M5     total
    entry_data           19136      141315       53915     70767     85903     82760     19913    259343
    send                 11166       96056       34835     40824     54818     64304     22162    182108
    read_queues          14665       66233       26634     32871     37655     37040      5062    112629
    clock                 4011       33912       31510     24989     40766     16236      6981     88974
    retire_queues         8715       57758       16066     24620     25790     35406      1782     87598
    scan_enable            635       25446        7666     20462     26936     12719      1521     61639
    all                                                   231327    298189    273805     69270    872591

So the wire is set by the logic, not by where the placer puts it. The response entries
and their send select carry half of it, almost all on the horizontal layers, and in a
core of 200 x 115.6 um at 50% no placement found so far fits it with room for the router.

The router's first pass
-----------------------

Run d8 is the router's first pass alone (``detailed_route -droute_end_iter 0``, eight
threads) on g12's database, with the padding, the new scan order and the new budgets. A
first try was stopped at 60% by the machine running out of memory beside other runs; the
second ran alone::

    [INFO DRT-0199]   Number of violations = 75265.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0   1528      0    581      0
    EOL                  0      0   2858      0   1301      0   1158      0     38
    Metal Spacing     1431      0   4684      0   5887      0   2530      0     60
    Recheck             35      0   5028      0   4960      0   2415      0    554
    Short                0      1   8162    466   3752    132   3090     43     37
    eolKeepOut           0      0  13503      0   4807      0   6062      0    162
    [INFO DRT-0267] cpu time = 05:33:51, elapsed time = 00:44:06, memory = 26564.48 (MB), peak = 28803.92 (MB)

.. list-table::
   :header-rows: 1

   * - First pass
     - d5 (before)
     - d8
   * - Global route
     - g5, free placement
     - g12, free placement, padding, new scan order
   * - Violations
     - 71,943
     - 75,265
   * - Time at eight threads
     - 65 min
     - 44 min
   * - Peak memory
     - 31.8 GB
     - 28.8 GB
   * - Wire M2 / M3 / M4 / M5 (mm)
     - 907.6 in all
     - 197.6 / 306.9 / 317.7 / 76.5 (898.7)

The first pass is as bad as d5's. The two ran beside different loads on the machine, so
their times compare only roughly. The padding was taken out with the datapath (c706cd8).

Setup at global route
---------------------

Under the derived budgets, g12 missed setup by 115.3 ps at global route (49 endpoints),
all but one into the entry data clock gates' enables::

    u_response_router.g_input[3].u_arrival.q[128]$_DFF_P_/CLK   434.4   (three buffers below its gate)
    ...
    u_response_router.g_port[1].u_buffer.g_entry[14].u_data.u_gate.u_icg/ENA   1197.1
    u_response_router.g_port[1].u_buffer.g_entry[14].u_data.u_gate.u_icg/CLK   1162.2 - 909 = 253.2
    slack (VIOLATED)   -115.3

The entry index of an arrival register is launched 181 ps after the clock reaches the
entry gates that it enables. It is d5's worst path too (-107.5 ps extracted). The gate's
early clock is structural; the index flops' late clock is not, since they only sit three
buffer levels down the arrival register's own gated tree with its 128 data flops. A copy
of the arrival register's gate (same clock, enable and test enable) now clocks the four
index flops alone, next to them (``flow/levels/raster_crossbar_place.tcl``).

Run g13 is g12 without the padding and with the copied gate, to global route::

    M2              557357        403555           72.41%             0 /  0 /  0
    M3              844798        510519           60.43%             0 /  0 /  0
    M4              648121        486230           75.02%             0 /  0 /  0
    M5              623999        106065           17.00%             0 /  0 /  0
    Total          2674275       1506369           56.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1076290 um

It converged after 65 iterations. Its congestion (the flow's global route stage now draws
it, in the same order as above) looks as g5's:

.. image:: img/raster_crossbar_g13_congestion.png

The entry gates' enables are out of the ten worst paths,
and the worst setup is -80.0 ps (70 endpoints, -1,189 ps in all, against -115.3 ps and
-1,938 ps in g12). What is left is the new budgets: ``slice_read_valid[3]`` (-80.0 ps, a
register 374 ps from its pin against the 297 ps that its 585 ps budget leaves) and port
1's response register (-38.7 ps). Hold is -36.1 ps at global route before the ECO stage.

.. list-table::
   :header-rows: 1

   * - Global route
     - g5
     - g12
     - g13
   * - Setup at SS
     - -2.6 ps (old budgets)
     - -115.3 ps (49)
     - -80.0 ps (70)
   * - Worst class
     - 
     - entry gate enables
     - ``slice_read_*`` outputs
   * - Overflow, iterations
     - 0, 30
     - 0, 66
     - 0, 65

Not checked: the copied gate has not been through a routed database, equivalence or the
scan shift simulation yet; the next crossbar build carries it.

What is open
------------

Three attempts at the crossbar's routing have now failed to change its first pass: the
stricter global route reserves (r11), the datapath placement and the padding (this
record). The guides by group show why: the response entries, their send select and the
read and retire queues are what the wire is, wherever they are placed, and in a core of
200 x 115.6 um at 50% their demand on M2 and M4 leaves the router too little room. The
outline is the specification's (its die area goal and starting utilization), and the
partition routes M2 to M5. What remains is the logic: the response entries (4 ports x 16
x 128 bits) were sized for a 12-cycle far read in the throughput model, and the far read
is 9 cycles as built, so fewer entries per port may hold the read rate. That is a change
of the microarchitecture, which needs the throughput model run again and the design
review held again before any RTL.
