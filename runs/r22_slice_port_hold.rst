Slice: hold and slew after the ECO stage's route, and the ports' FF reference
=============================================================================

Sign-off s10 on the clean rebuild m1 (record r21) left the slice with two misses: hold
-2.3 ps at FF on ten endpoints behind ``retire_slot1[3]``, and one pin 15 ps over the slew
limit. Both arise after the ECO stage's route, which takes every net again, so the hold
and slew repairs that ran before it worked on the previous route's parasitics.

First fix: repair once more on the new route (run a1, 1a3042b)
--------------------------------------------------------------

The ECO stage now extracts its new route, buffers the loads that still miss their slew,
repairs hold to 4 ps, legalizes only the new and resized cells and routes again only the
nets whose pins changed. The code was first run on a small routed block (16 hold buffers,
32 nets routed again, 0 violations after four iterations). In a1 the round found::

    ECO: _13094_/B gets a buffer halfway along its route
    [INFO RSZ-0046] Found 21 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    ECO: 36 nets routed again for hold and slew on the new wires

The route of those nets ended with no violation, and the stage's own timing read setup
+6.4 ps and hold +2.2 ps with no slew miss. Sign-off s11 agreed on slew (worst 0.2995 ns
against 0.32) but still read hold -2.196 ps at FF in both modes on 8 of 5,360 endpoints,
on the same path.

Diagnosis
---------

The two reports of that path differ only in the reference register of the input delay.
The port budgets count from the register nearest the clock's mean arrival
(``at_mean_arrival``). The flow loads SS and FF in one session, so one register is chosen
for both corners, and at FF it lies 5.0 ps (midway latency) late of the FF mean. Sign-off
times one corner at a time and picks a register at the FF mean:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its early clock arrival at FF (ps)
     - Hold slack (ps)
   * - flow, both corners
     - ``u_count_array.count[2][37]``
     - 174.3
     - +2.2
   * - sign-off, FF alone
     - ``u_count_array.count[1][292]``
     - 169.9
     - -2.2

The capture register sits on a leaf 34 ps later than the reference, and the path already
holds two hold buffers around the port buffer. Its setup slack at SS is 22.3 ps, less than
one more BUFx2 costs there, which is why the repair stopped with RSZ-0064.

Second fix: size the buffers already on the path (abd71ab)
----------------------------------------------------------

The ECO stage's last round now measures that offset for the clock and, for every input
port whose FF hold less the offset falls under the margin, tries each size and threshold
voltage of the buffers between the port and its first gate, keeping a change only where it
raises the worst of FF hold less the offset, SS hold and SS setup less 5 ps. On a1's
finished database it took 38 inputs under the margin, ``retire_slot1[3]`` from -2.8 to +3.7 ps
(setup at SS +8.7 ps) and the worst, ``read_attr[0]``, from -1.5 to +0.7 ps. The run a2
below applies it inside the ECO stage, where the route that follows moves the figures again.

Result: run a2 and sign-off at abd71ab
--------------------------------------

Run a2 took the slice from a1's routed database through the ECO stage again (70 min at
six threads, 11.2 GB). Its last round sized the buffers of 38 inputs; the worst input,
``read_attr[0]``, rose from -1.7 to +0.6 ps against the FF mean, and 160 nets were routed
again to no violation. The stage's own timing read setup +0.5 ps and hold +4.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - s10 (m1, e555f6a)
     - s11 (a1, 1a3042b)
     - s12 and s14 (a2, abd71ab)
   * - setup WNS, SS (ps)
     - +1.9
     - +1.7
     - +3.1
   * - hold WNS, FF (ps)
     - -2.3 (10 endpoints)
     - -2.2 (8 endpoints)
     - +1.5
   * - hold WNS, SS (ps)
     - met
     - +6.3
     - +2.1
   * - pins over the slew limit
     - 1 (0.335 ns)
     - 0 (worst 0.2995 ns)
     - 0 (worst 0.2995 ns)
   * - IR drop VDD, VSS
     - passed
     - passed
     - 0.152%, 0.174% (limit 0.75%)
   * - power (mW)
     - 31.239
     - 31.243
     - 31.249
   * - verdict
     - FAIL (stale routing row)
     - FAIL (stale electrical row), slack open
     - s12 FAIL (stale slack row); s14 SIGNOFF PASS

Sign-off s12 (``--record``) failed only because the slack row in ``signoff/pending`` was
now clean. With that row removed, s14 on the same database gave::

    SIGNOFF PASS ring_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 9 minutes at ``-j 8``. The own checks on a2 passed too: floorplan and scan, SLVT share,
clock skew and insertion delay, scan shift through every chain and the four-state reset
run.

Left unchecked: a2's margin to sign-off is small (hold +1.5 ps at FF), and the offset
that the last round measures depends on which register ``at_mean_arrival`` picks, so a
rebuild can move it by a few ps either way.
