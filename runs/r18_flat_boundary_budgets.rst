Flat timing against the partitions' port budgets (f3)
=====================================================

Run f3 times the same builds as f2 (slice e3, crossbar d5, top t10, extracted) with the
flat timing script of fbe615b, against the port budgets that were derived from t10
(Specification, Sizes and margins, Port budgets). The whole-design figures are those of
f2. The boundary check is new.

Why the check changed
---------------------

In f2 a partition's pin was judged by the part inside it, boundary net included. For an
input that was the required time at the driver of the top's net, for an output the arrival
at the far load. On a link between two partitions the top's wire was then charged to both
of them, so every such group read short even where the path met timing (the slices' read
and retire inputs by up to 343 ps at SS, against the earlier 632 ps budgets). The budgets
put that wire outside both partitions, together with its load on the sending driver and
its slow edge at the receiving pin.

The check now times each partition alone first, with its own netlist, parasitics and
constraints, and keeps each port's worst slack and the delay that its SDC sets there. The
outside part of a partition pin is the port delay that the partition's own constraints
would need to give the flat slack at that pin:

* setup: delay alone + slack alone - flat slack, within the budget if at most its -max
* hold: delay alone - slack alone + flat slack, within the budget if at least its -min

Whatever the flat design adds beyond the partition as its own sign-off times it falls
outside, once: the far side, the top's wire and logic, the wire's load and edge, and the
clock against the partition's reference register. On a link between two partitions the
margin at one side is therefore the other side's slack alone plus whatever the link's top
part takes beyond the share that the budgets gave it.

Pins are grouped by the ``[[timing.port]]`` entry that binds them in the mode, and each
group of each instance has one verdict. A group fails where a margin is negative, where a
pin is timed flat but not alone, or where no pin of it has a path, unless the mode's case
analysis holds all of its pins (``scan_enable`` in the functional mode). Every group of
f3 could be measured.

One trap was met on the way. After a ``find_timing_paths -through``, the arrivals and
required times that the pins' path iterators give are wrong until the required times are
found again, by up to 2.3 ns here (slack of -1.85 ns read at
``u_crossbar/slice_response_data[97]``, whose worst path has -0.04 ns). The script now
reads every pin before it times any group's worst pins again along their paths.

With the slices' ``read_credit`` held to 0.1 ns outside (the first version of
``tests/cases/flat_tight_slice.toml``), the same session failed that group at all four
slices (margins -486, -203, -249 and -360 ps), where it passes with +59 to +342 ps.
``flat-timing-test`` runs on the placed netlists without parasitics, where the outside
part of these groups is at most 70 ps, so 0.1 ns passed there and the test said that the
faults were not caught. Its cases now give the slices' ``read_credit`` and the crossbar's
``slice_read_*`` no time outside, and it passes (136ba59).

Results
-------

Each session prints one line a group, and ``build/flat/MODE_CORNER/groups.rpt`` holds the
table (``boundary.rpt`` has every pin)::

    FAIL      func SS  u_crossbar slice_response_* in (budget 0.000 / 0.570 ns): setup 0.649 at
              slice_response_data[97], margin -0.079 (536 of 540 pins, 4 pathless); hold 0.030 at
              slice_response_data[144], margin 0.030 (536 of 540 pins, 4 pathless)
    PASS      func SS  u_slice3 read_* in (budget 0.000 / 0.720 ns): setup 0.647 at read_port[0],
              margin 0.073 (17 of 18 pins, 1 unused); hold 0.094 at read_slot[1], margin 0.094 (17
              of 18 pins, 1 unused)

44 of the 61 groups fail in the functional mode and 12 of 15 in the shift mode. The worst
margin of each group over its instances, in ps (functional mode):

.. list-table::
   :header-rows: 1

   * - Level, group
     - Budget -min / -max
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - slice ``read_*`` in (from the crossbar)
     - 0 / 720
     - +73
     - +293
     - +54
     - +15
   * - slice ``retire_*`` in (from the crossbar)
     - 5 / 715
     - +11
     - +233
     - +34
     - +10
   * - slice ``response_*`` out (to the crossbar)
     - 0 / 740
     - -3
     - +229
     - -57
     - -33
   * - slice ``read_credit`` out (to the crossbar)
     - 0 / 645
     - +59
     - +244
     - +2
     - -5
   * - crossbar ``slice_read_*`` out
     - 0 / 585
     - -25
     - +155
     - -22
     - -38
   * - crossbar ``slice_retire_*`` out
     - 0 / 625
     - -15
     - +172
     - -8
     - -28
   * - crossbar ``slice_response_*`` in
     - 0 / 570
     - -79
     - +116
     - +30
     - +5
   * - crossbar ``slice_read_credit*`` in
     - 5 / 505
     - -2
     - +164
     - +74
     - +36
   * - slice ``scan_in*`` / ``scan_out*``
     - 20 / 760, 0 / 345
     - -251, -217
     - +14, -10
     - +30, -430
     - -10, -445
   * - crossbar ``scan_in*`` / ``scan_out*``
     - 10 / 735, 0 / 270
     - -116, -169
     - +85, +46
     - +610, +88
     - +476, +10
   * - slice ``export_*`` in
     - 10 / 425
     - -373
     - -154
     - -37
     - -52
   * - slice ``export_ready``, ``export_credit*`` out
     - 20 / 440
     - -26
     - -4
     - +4
     - -4
   * - slice ``status_*``, ``event_*`` out
     - -5 / 545
     - -446
     - -88
     - -92
     - -64
   * - slice ``limit_*`` in
     - 30 / 395
     - -66
     - +136
     - -50
     - -55
   * - slice ``rst_n`` in
     - 30 / 110
     - -168
     - -20
     - -51
     - -47
   * - crossbar ``rst_n`` in
     - 85 / 225
     - -45
     - +104
     - +16
     - -64
   * - crossbar ``raster_read_*`` in
     - 45 / 320
     - +2
     - +157
     - -67
     - -72
   * - crossbar ``raster_retire_*`` in
     - 40 / 350
     - +4
     - +168
     - -75
     - -79
   * - crossbar ``raster_read_credit*``, ``raster_retire_credit*`` out
     - 10 / 180
     - -158
     - -38
     - -103
     - -67
   * - crossbar ``raster_response_valid*`` out
     - 50 / 430
     - -220
     - +55
     - -64
     - -62
   * - crossbar ``raster_response_*`` out
     - -10 / 150
     - -234
     - -86
     - -92
     - -30

The data links between the partitions (read, retire, response and credit) now come within
79 ps of their budgets at SS, and the scan links miss by up to 251 ps. By the rule above,
the margin at a crossbar pin holds the slice's own shortfall on that link (60, 62 and
54 ps alone at ``read_*``, ``retire_*`` and ``response_*``), and the margin at a slice pin
the crossbar's (105, 86 and 119 ps at ``slice_read_*``, ``slice_retire_*`` and
``slice_response_*``), each plus what the link's top part leaves of its share. The largest
misses face the top: the export inputs (723 to 798 ps outside against 425), where t10 has
the hold buffers that the budgets leave out, link 3's event outputs (991 ps against 545),
which end at the clock gate of the event station with padding below it, and the reset
inputs. The partitions' registers are still clocked 56 to 93 ps after the top's at SS,
which the budgets take as zero. The hold misses of up to 103 ps at the top-facing groups
have not been traced one by one.

In the shift mode the top's ports keep half the cycle (5 ns) outside, and so do the
partitions' pins, so a path between a top port and a partition cannot meet both. The
partitions' inputs read 5.20 to 5.56 ns outside and the slices' outputs 5.02 to 5.07 ns,
against 5.0. Their ``scan_in`` pins read the most, since the chain before them leaves
through a lockup latch that opens at the falling edge. The shift mode itself meets setup by 4.16 ns.

Slice 3's ``scan_out[7]``, the end of the top's chain 7, reads a hold part of -430 ps in
the functional mode and -4.98 ns in the shift mode: its flat hold slack is 113 ps in both
modes, where the slice alone has 543 ps and 5.09 ns. Its path beyond the pin has not been
traced yet.

What is next
------------

The budgets stand as derived. The figures above are the work for the top's tree (one
insertion delay at every partition clock pin), for the links into the partitions (hold
buffers left out of the top's part), and for the partitions' own slack on their links. The
shift-mode budgets of the top and of the partitions need one share of the cycle between
them.
