The ECO stage's repeating last round, run inside the stage (slice a3)
=====================================================================

Since b63cb8f the ECO stage's last round repeats on each new extraction until it finds no
hold miss, no slew miss and no input short of the FF reference, at most three times. Its
only trial so far, t22 (record r24), ran a second round on the top's saved ECO database in
a session of its own and stopped in its route::

    [ERROR DRT-1231] Pin u_regfile.g_slice\[2\].u_monitor.g_counter\[1\].u_counter.count\[27\]$_SDFF_PP0_/SE does not have access point

Route recovery (b38b4c0, d89a33b)
---------------------------------

Every detailed route of the ECO stage now goes through one procedure. When the router
stops with DRT-1231, the nets of the pins that it names lose their wires and the route
runs again, up to three times. A pin that is not found by name takes every signal wire
with it, and the guides stay, which costs one whole route. Any other router error still
stops the stage. A mock of ``detailed_route`` on the slice's routed database took both
paths (one net, then 16,921 nets) and passed an unrelated error through.

The first slice run on b38b4c0 stopped before its route with ``STA-0574
-droute_end_iter '$iterations' is not a positive integer``, because ``tee`` runs its
command words as they are given, without substitution. d89a33b builds the command as a
list first, and the mock now checks the arguments that the router gets.

Slice run a3 (d89a33b)
----------------------

a3 reran only the slice's ECO stage, finish and views on a2's detailed route (its stamps
matched up to there), at six threads beside the crossbar's global and detailed route.
The stage's first repair and full route ended with no violation after 23 iterations.
The last round then ran three times::

    ECO: the ports' reference register sits 6.2 ps from the FF mean arrival
    ECO: round 1 finds hold -1.6 ps, 1 slew misses, 12 inputs short of the FF reference
    [INFO RSZ-0032] Inserted 17 hold buffers.
    ECO: 160 nets routed again for hold and slew on the new wires
    ECO: round 2 finds hold 4.3 ps, 0 slew misses, 1 inputs short of the FF reference
    ECO: 11 nets routed again for hold and slew on the new wires
    ECO: round 3 finds hold 4.3 ps, 0 slew misses, 0 inputs short of the FF reference

Each round's route ended with no violation (680, then 263, violations after the first
pass), and no DRT-1231 occurred. The stage took 4,787 s and 11.0 GB at six threads, against
4,205 s for a2's single round.

.. list-table::
   :header-rows: 1

   * - Figure
     - a2, s14 (abd71ab)
     - a3, s15 (d89a33b)
   * - Last rounds run
     - 1
     - 3 (the third found nothing)
   * - Flow, after the ECO stage: setup, hold
     - +0.5, +4.3 ps
     - +6.4, +4.3 ps
   * - Sign-off setup at SS, TT, FF
     - +3.1, +24.2, +34.9 ps
     - +3.8, +24.2, +34.9 ps
   * - Sign-off hold at SS, TT, FF
     - +2.1, +6.6, +1.5 ps
     - +2.1, +6.6, +1.6 ps
   * - Clock pin slew at TT, port register skew at SS
     - 46.6, 28.0 ps
     - 47.3, 28.0 ps
   * - IR drop VDD, VSS
     - 0.152%, 0.174%
     - 0.152%, 0.174%
   * - DRC, LVS
     - clean
     - clean (258 rules, 0 shorts, 0 of 17,130 nets open)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks

Sign-off s15 took 600 s at six cores. The own checks on a3 all pass: floorplan and scan,
SLVT 3.1% (508 of 16,652 cells), clock (2,410 registers, worst 33.2 ps from the mean of
193.9 ps), scan shift (8 of 8 chains) and the four-state reset run.

The worst hold is still at the input ports at FF (``read_attr[0]``, +1.6 ps). The round
sizes the buffers of every input under 4 ps, but no size moved this one past +0.8 ps in
the stage's own count against the FF mean::

    ECO: read_attr[0]: worst -1.7 ps, 0.6 with its buffers sized
    ECO: read_attr[0]: worst 0.8 ps, 0.8 with its buffers sized

A hold buffer does not fit there, since those input paths keep only about 20 ps of setup
at SS (record r22). The slice's sign-off margin therefore stays small and stays listed.

Not run: the top on the slice's new views (it waits for the crossbar's routed views), and
the trial t22 again with the route recovery, since the crossbar's route took the machine's
memory.
