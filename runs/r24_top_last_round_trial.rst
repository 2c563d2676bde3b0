Top: one more last round on t21's ECO database (t22, failed)
============================================================

t21 (record r23) kept hold -14.5 ps at SS at the scan lockup latch ``scan_entry_3`` and
-3.2 ps at FF at ``u_slice0/scan_in[2]``. On t21's extracted database a plain
``repair_timing -hold -hold_margin 4 -setup_margin 0`` mends both with two buffers
(``scan_entry_3`` to +48.3 ps, setup there 185 ps), so the ECO stage's last round now
repeats on each new extraction (b63cb8f).

Run t22 tried that second round outside the stage: a script loaded t21's saved
``10_eco.odb`` in a new session, set the stage's routing layers and threads, and ran the
round's procedures from ``flow/stages/eco.tcl``. The round found what the sign-off had::

    ECO: round 1 finds hold -14.5 ps, 0 slew misses, 1 inputs short of the FF reference
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 4 nets routed again for hold and slew on the new wires

The detailed route of those 4 nets then read 625 violations after its first pass
(27 minutes at eight threads) and stopped in its second::

    [ERROR DRT-1231] Pin u_regfile.g_slice\[2\].u_monitor.g_counter\[1\].u_counter.count\[27\]$_SDFF_PP0_/SE does not have access point

A router in a new session reads back a routed database with violations that it cannot
fix in nets that it did not route (the same cause that makes the ECO stage route every
net again, r09 and r12), so this trial does not stand for the loop inside the stage,
where each round follows a route of the same session. The loop has not run inside the
stage yet. The top keeps t21's database and sign-off s13.
