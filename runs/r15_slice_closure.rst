Slice closure: constant outputs, scan ports and the SRAM pin edge
=================================================================

The slice's sign-off run s6 on database e3 left slack and routing open, and the top's
sign-off s7 found each slice's constant status bits shorted in its LVS. The slice was
built again from scan insertion with three fixes and the port budgets that the routed top
now gives (run d7, after a first try d6), and signed off again (s8).

Constant outputs
----------------

Synthesis drives every constant output of the slice, ``status_lines_used[4:0]`` and
``scan_out[7:0]``, through a buffer of its own from one ``TIELO``. The scan stage removes
the synthesis buffers, which joined all thirteen outputs on the tie cell's net. Stitching
then took the scan outputs off it and renamed what was left ``scan_out_7_constant``, so
the netlist wrote::

    assign status_lines_used[0] = scan_out_7_constant;
    ...
    assign status_lines_used[4] = scan_out_7_constant;

The slice's own LVS compares the layout with that netlist and passed, but the top names
the five pins apart, and its LVS (s7) saw four groups of shorted pins, one in each slice.

The scan stage now gives every output that sits on a tie cell's net a tie cell of its
own (``constant_status_lines_used_0`` and so on). The flow's checks at global placement
also fail when two outputs of a level share a net. On e3's placed database the check
fails on exactly that net::

    FLOW CHECK FAILED: outputs status_lines_used[4], status_lines_used[3], status_lines_used[2], status_lines_used[1], status_lines_used[0] share net scan_out_7_constant

and ``make flow-checks-test`` now joins two ``event_waves_released`` bits in its bad slice
and requires the same failure. The crossbar keeps its synthesis buffers, so its constant
outputs (``slice_read_entry[3]`` and ``[7]``) have a buffer each behind one tie cell, and
the top's tie cells drive only partition inputs. Neither level's final database has a net
with two outputs.

Scan ports
----------

In e3 the eight ``scan_in`` pins sit at the south end of the link edge, next to the clock
pin, and each chain's first flop stood 30 to 110 um north in its strip. The path was a
port buffer and that long route, and the route's delay moved by up to 35 ps between the
ECO stage's estimate and its route (``scan_in[4]``: 6.7 ps of slack estimated, -34.8 ps on
the new wires). The budget counts from the registers' mean clock arrival, and the 5%
derates on the port's reference and on the flop's clock, which share no path in the
timing, take a tenth of the insertion delay from the window. The window left is narrow,
and s6 missed it by 1.2 ps of setup at SS and 4.1 ps of hold at FF.

Stitching now starts each chain at the flop nearest its ``scan_in`` pin, taken out of the
strips, at levels that set ``scan_heads_at_pins`` (the slice). The path is the port buffer
and a few um of wire, and the long way to the strip lies between two flops of the slice.
The nearest flops are response data registers, whose response paths setup repair may
still work on, so only the path's nets and buffers are kept out of it. The first try (d6)
showed that hold repair on estimated parasitics puts a hold buffer on each path at the
clock tree and another at the global route, 58 ps at SS in all, which left setup at
-56.3 ps on the global route's parasitics. The clock tree stage now sets those nets and
buffers dont_touch, and the ECO stage clears it and sizes them on the extracted
parasitics, as before.

The budgets now on main give ``scan_out`` 345 ps in place of 290, which leaves 82 ps after
the chain's last lockup latch opens at the falling edge. At d6's clock tree every
``scan_out`` path missed, by up to 45.8 ps at SS. Each chain's last latch now hangs on the
input of the nearest leaf of the ungated tree, one buffer ahead of the mean, also where
the chain ends on a clock gate's branch. It launches at the falling edge, so its hold is
not at stake.

SRAM pin edge
-------------

Every route of the slice so far left one to three violations at bank 2's pin edge, the
last two (s6) M2 line ends of ``net959`` 15 nm from the macro's M2 obstruction at
62.41, 85.01 um and an M4 end of ``net1125`` 33 nm from a pin at 62.39, 86.18 um, next to
the macro's north corner where the write data from the logic band above turn into the
channel. The ECO stage's M5 blockages over the pin columns had removed the via landings on
the pins themselves but not these.

A new level hook before the global route (``flow/levels/ring_slice_route_setup.tcl``)
blocks M2, M3 and M5 over each SRAM's pin column and 0.2 um beyond it into the channel,
along the macro's whole height. Every pin is then reached along M4 from the channel, and
no via or M2 end comes nearer than that to the macro. The blockages stay through the
detailed route and the ECO stage's route, and the ECO stage takes them off afterwards.
With them, pin access on e3's clock tree database found a planar access point for each of
the 1,068 SRAM pins (none by a via, as intended), and the global routes of d6 and d7 kept
0 overflow.

Runs
----

Run d6 built the slice on 38b12d8 with the budgets of 717dcc6 and was started again
at its clock tree once the end latch hook was written (d7ae14d). Its clock tree met
every ``scan_out`` path, and its global route showed the hold buffers on the ``scan_in``
paths above. It was stopped in its detailed route when the stitch change of 8dd84a5
(scan order inside clock gate groups, the clock gates' test enables on the
``scan_enable`` tree) reached main, so that the rebuild would carry it.

Run d7 is the rebuild from scan insertion on 08643fb, merged with main at 120681d (the
top's station RTL, which the slice does not contain, and documents), at four threads.
Stitching gave the same chain lengths as before (seven of 300 flops and one of 298, the
head included), the flow checks passed at global placement, and the global route kept 0
overflow. The detailed route reached 0 violations after 13 iterations (8.9 GB at its
peak). The ECO stage sized the ``scan_in`` paths on the extracted parasitics and gave each
chain head a clock buffer of its own::

    scan_in[0]: worst slack -6.5 ps, 2.6 with its buffers sized
    scan_in[2]: worst slack -8.2 ps, 1.7 with its buffers sized
    scan_in[5]: worst slack -3.0 ps, 7.1 with its buffers sized
    ...
    scan_in[0]: worst slack 15.3 ps with a clock buffer of its own
    scan_in[2]: worst slack 16.2 ps with a clock buffer of its own
    scan_in[4]: worst slack 15.8 ps with a clock buffer of its own

"Worst slack" is the worst of hold at FF, hold at SS and setup at SS on the chain's
``scan_in`` path. On the port buffer alone the three did not meet together, and the
buffers' sizes left 1.7 to 7.1 ps. The clock buffer of its own, fed from the net above the
head's leaf, moved each head's clock to the middle of the window and left 15.3 to
16.5 ps (``scan_in[5]``, at 7.1 ps, did not try one). Before its edits the ECO stage read
setup -3.0 ps (one endpoint) and hold -15.3 ps (53 endpoints, the export writer's data
into the SRAMs) on the extracted parasitics. After its repairs and before its route it
read setup +5.1 ps and hold -14.2 ps on 15 endpoints, all of them ``read_*`` inputs into
the read server's registers, where hold repair stopped at the setup margin::

    [INFO RSZ-0046] Found 118 endpoints with hold violations.
        final |       0 |       1 |            0 |    +0.1% | -10.127 | -66.059 | u_read_server.bank_wave_q[0]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ECO stage's route of every signal net went from 7,360 violations after its first pass
to 20 after eight iterations, 3 after thirteen and 2 after thirty. Neither of the two is
on the pin edge that the blockages cover. Both are M4 wires that run along the north edge
of bank 2 within 50 nm of its north-east corner, where the write data from the logic band
turn down into the channel::

    violation type: Short
        srcs: inst:g_bank\[2\].u_bank.u_ram net:g_bank\[0\].u_bank.write_data\[92\]
        bbox = (62.1970, 86.1590) - (62.4040, 86.1610) on Layer M4
    violation type: Metal Spacing
        srcs: inst:g_bank\[2\].u_bank.u_ram net:net3315
        bbox = (62.2690, 86.1600) - (62.4040, 86.2080) on Layer M4

The two rounds that route the named nets again among the others ended at 5 and then 7
violations, all of them the same two nets at the same corner (M4 shorts and spacing along
the macro's north edge, one M3 short 5 nm into it at 62.28, 86.16 um). The blockages end
0.2 um above the macro's north edge, so a wire that comes down into the channel there has
to pass west of them, over the corner. We take that for the cause, which we have not
confirmed with a route whose blockages end at the last pin; that is the next change.

On the new wires the ECO stage's threshold voltage choice left every ``scan_in`` path
with 2.9 to 12.6 ps::

    scan_in[0]: worst slack 5.3 ps on the new wires, 11.4 with its threshold voltages chosen
    scan_in[3]: worst slack 2.9 ps on the new wires, 2.9 with its threshold voltages chosen
    scan_in[7]: worst slack 9.8 ps on the new wires, 9.8 with its threshold voltages chosen

The finish stage read setup +0.4 ps at SS on the extracted parasitics (the worst
``scan_out`` path +11.1 ps, its latch about 38 ps ahead of the mean) and hold -12.0 ps on
17 endpoints, all ``read_slot`` and ``read_attr`` inputs into the read server's
registers.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - s6 (e3)
     - d7 ECO, before its route (extracted)
     - s8 (d7)
   * - Setup WNS (ps)
     - -1.2 (1, ``scan_in[2]``)
     - -3.0 (1)
     - +0.4 (met in both modes)
   * - Hold WNS (ps), SS and FF
     - -1.9 and -4.1 (3, ``scan_in``)
     - -15.3 (53)
     - -8.1 and -13.9 in func (``read_slot``), -18.4 at SS in shift (``scan_in[3]``)
   * - Worst ``scan_in`` path (worst of three checks)
     - -4.1 (``scan_in[1]``)
     - -8.2 on the port buffer, 15.3 with the clock buffers
     - met in func; -18.4 at SS in shift (-min 0 there)
   * - Worst ``scan_out`` path at SS (345 ps budget)
     - not timed against 345 (290 then)
     - 
     - met (setup met everywhere)
   * - Router violations
     - 2, bank 2's pin edge
     - 
     - 2, bank 2's north-east corner
   * - Output nets with more than one output
     - 1 (five status bits)
     - 0
     - 0 (``final.odb``)

Sign-off s8
-----------

The whole run (``signoff run signoff/ring_slice.toml --out build/signoff/ring_slice
--record -j 4``, 12 minutes) passed 25 checks, among them LVS, DRC (0 markers beyond the
stock classes in 36 of 168 windows), IR drop (0.18%), clocks, gate-level simulation,
equivalence, mutants and the die area goal (15,640 of at most 15,650 um²)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst _13054_/A 0.3429 ns (at most 0.32), _13072_/A 0.3219 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed
            fail hold/func/FF: -0.013942 ns (at least 0), read_slot[7] to u_read_server.slot_q[7]$_DFF_P_/D; 22 of 5360 endpoints miss
            fail hold/shift/SS: -0.018398 ns (at least 0), scan_in[3] to u_read_server.response_data[5]$_DFF_P_/SI; 15 of 5360 endpoints miss
            fail hold/shift/FF: -0.014893 ns (at least 0), rst_n to reset_root$_DFF_P_/D; 60 of 5360 endpoints miss
    OPEN  routing      5 of 7 items passed
            fail rules/Short/M4: 1 in .../routing/violations.txt: inst:g_bank[2].u_bank.u_ram and net3315 at 62.300 86.160 um
    SIGNOFF FAIL ring_slice (not signed off): 25 passed; failed: electrical; open: routing, slack

Setup is met in both modes at every corner, and the clocks check passes with the chain
heads' and end latches' clocks moved (skew 34.3 ps at the port registers). The functional
mode's ``scan_in`` paths meet, but the shift mode keeps ``-min 0`` at every input, where
the budgets of 717dcc6 give ``scan_in`` 20 ps and ``rst_n`` 30 in the functional mode, and
the ECO stage balanced the ``scan_in`` paths against the functional mode alone. So
``scan_in`` misses hold by up to 18.4 ps at SS in the shift mode. The functional misses
are the ``read_*`` inputs' window under their new budget. The three slew misses are read
data merge inputs on the ECO stage's new routes. The pending rows say so, with a new
electrical row.

Open and unchecked
------------------

* The ECO stage's ``scan_in`` balance reads the functional mode only, where ``scan_in``
  now has a ``-min`` budget of 20 ps, while the shift mode keeps ``-min 0``, so the shift
  mode's hold misses by up to 18.4 ps at SS. The balance should read the shift mode too,
  or the shift constraints should carry the functional ``-min`` budgets; neither has been
  tried.
* The top has not been built on d7's views, so its LVS has not yet seen the slice's
  status pins apart; the slice's own netlist no longer joins them, and its flow check
  would fail if it did.
* The detailed route peaked at 8.9 GB and the ECO stage's route at about 9.9 GB, over the
  8 GB that this build was to keep to. Most of it is the routed design itself, which
  grows through the first pass, so fewer threads would not have brought it under.
* The budgets of 717dcc6 ask more of the ``read_*`` inputs than the slice gives: with
  720 ps of setup and 0 of hold outside, the ECO stage's hold repair stopped at the setup
  margin on 15 endpoints. The crossbar's ``scan_in[7]`` misses its own window in the
  same way (29 ps short at SS, 21 at FF, as the specification's Port budgets records),
  and chain heads at its pins may serve it too, which its level file does not set.
* No route picture was made; the violations' places are given above as the router
  wrote them.
