Clean rebuild m1 and the slice's sign-off s10
=============================================

Run m1 was ``make signoff`` in a fresh clone of e555f6a with an empty build folder, on a
machine whose build cache was empty. The schedule of ``scripts/rebuild.mk`` gave the slice
four threads and the crossbar eight. The session ended while the crossbar was in its
detailed route, and the build folder did not survive it, so the figures below are those
read off the logs and reports during the run. The tool's own lines were not kept.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Timing after the stage
   * - scan, floorplan, taps, grid
     - 16, 15, 12, 16
     -
   * - global placement, detailed placement
     - 109, 26
     -
   * - clock tree
     - 99
     - read link: 4 groups of 8, 2, 5 and 7 registers
   * - global route
     - 642
     - setup -2.2 ps, hold -43.6 ps on 266 endpoints (left to the ECO stage)
   * - detailed route
     - 3,289
     - 8.9 GB peak
   * - ECO stage
     - 8,071
     - 0 router violations, 10.8 GB peak
   * - finish
     - 65
     - setup +6.4 ps, hold -1.6 ps at FF on 2 endpoints
   * - views (each corner), GDS
     - 24 to 28, 10
     -

The own checks on m1's slice passed: four-state reset run (15 s), scan shift through every
chain (28 s), floorplan (2 s), clock skew and insertion delay (102 s) and SLVT share (3 s).

Sign-off s10 (``signoff run signoff/ring_slice.toml -j 3``, about 28 minutes) said FAIL
for one reason only: the pending row for routing was clean, and sign-off fails a pending
row that passes. 25 checks passed, DRC, LVS, IR drop on both rails, clocks, the bench on
RTL and netlist, gate-level simulation, equivalence, coverage, mutants, power, constraints
and crossings among them. Two stayed open:

- Hold at FF in both modes: -2.257 ps on 10 of 5,360 endpoints (13.4 ps in all), from
  ``retire_slot1[3]`` into ``u_count_array.g_index[1].slot[3]``. Setup was met at every
  corner in both modes, worst +1.9 ps.
- Slew: one pin, ``_13094_/B``, at 0.3351 ns against 0.32 at SS in both modes.

Power was 31.239 mW, the die 15,640 um2 and the wire 164,040 um.

Diagnosis
---------

Both misses come after the ECO stage's route, which takes every net again: its hold and
slew repairs ran on the previous route's parasitics, and the new wires moved the
endpoints by more than the repair's 10 ps hold margin on a few input paths. Sign-off read
0.7 ps worse hold than the stage's own extraction. The ECO stage now extracts the new
route once more, repairs hold to 4 ps and buffers the loads that still miss their slew,
and routes again only the nets whose pins changed (``flow/stages/eco.tcl``, hold and slew
on the new wires).

Crossbar
--------

At eight threads global placement took 1,027 s, the clock tree 235 s and the global
route 5,277 s, with setup -80.0 ps and hold -36.1 ps and no overflow, the same as run g13.
The detailed route left 74,210 violations after its first pass and 23,465 after its second
(d5: 71,943 and 22,101). At that rate its four passes take about five hours, so the top,
which waits for the crossbar's views, could not start inside the session, and a clean
rebuild does not fit six hours. That item stays open in ``signoff/pending`` with the
crossbar's routing.
