Crossbar ECO on its routed database, and why it was stopped
=============================================================

The crossbar's routed database (d5) misses setup by 107.5 ps, hold by 51.6 ps and the
slew limit on its ``scan_enable`` tree by up to 9.5 ns, and keeps 4,399 router
violations. Run e4 was its first ECO: the stage ``10_eco`` with a crossbar hook, on the
extracted parasitics of d5, at eight threads for the route. It was meant to keep every
wire that neither its repairs nor d5's violations touched, so that the route would cost
minutes rather than the five hours of d5.

Repairs
-------

With the case analysis on ``scan_enable`` lifted for design repair, the repairs on the
extracted parasitics went as planned::

    [INFO RSZ-0034] Found 218 slew violations.
    [INFO RSZ-0038] Inserted 223 buffers in 216 nets.
    ...
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -59.674 |
        final |       0 |      49 |        0 |      0 |     2 |    +0.0% |   -7.635 |
    [INFO RSZ-0032] Inserted 213 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO: 594 cells new, resized or moved
    ECO: 2258 nets routed again, the others keep their wires

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted, before the new route)
     - d5 after finish
     - e4 after its repairs and legalization
   * - setup worst slack
     - -107.5 ps (128 endpoints)
     - -48.4 ps (37)
   * - hold worst slack
     - -51.6 ps (37 endpoints)
     - -51.6 ps (8)

Setup repair mostly swapped threshold voltages (42 of 49 resizes) on the paths from
``u_response_router.arrival_valid`` into the ports' response registers. The worst hold
endpoint stayed where it was, the scan input of ``u_response_router.g_input[1].u_arrival.q[124]``,
which hold repair could not mend within the setup margin.

The route
---------

The router then ran its first pass over a database in which all but 2,258 nets kept their
wires. It went exactly as a fresh route does::

    Completing 30% with 20159 violations.      (fresh route d5: 17950)
    Completing 50% with 20159 violations.      (17950)
    Completing 60% with 36064 violations.      (35594)

The router's first passes tear up every net of each window they work on and route it
again, whatever wires the database holds, so keeping wires saves nothing in them. The
memory also rose as in d5 (33 GB at 60%). An ECO route of the crossbar therefore costs a
whole route, five hours for four passes, and the run was stopped at 60% of its first pass
so that the machine could build the top. The option to keep wires was taken out of the
ECO stage again, and so was the crossbar's hook. The crossbar stays at d5.

What follows from it
--------------------

The repairs that e4 made belong ahead of the crossbar's detailed route, where they cost
no extra route: the ``scan_enable`` repair in its global route stage, as the top does,
and setup repair on the global route's estimate with more margin on the response paths.
The crossbar's route itself needs a run as long as a session, started at its beginning.
None of this has been run yet.
