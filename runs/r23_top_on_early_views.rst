Top: the new clock, grid and stations through the ECO stage on early partition views (t21)
==========================================================================================

Run t21 built the top from synthesis to its finished database with the flow files of
1a3042b, on partition views written from each partition's clock tree stage
(``FLOW_VIEW_STAGE=8_cts``): the slice's of run a1 and the crossbar's of run x1, which
was built only to its clock tree for them. Those views carry placement parasitics, so
every figure below that crosses a partition pin is an estimate. It ran at eight threads
beside the slice's flow at six. The ECO stage read its script as it went, and the last
round's input sizing (abd71ab) was added to ``flow/stages/eco.tcl`` while the stage ran
its first repairs, so t21's last round ran that code and its stamps were written again
for the script of abd71ab.

What we saw
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree
     - 16 min, 10.4 GB
     - -7.4
     - -153.7 (332 endpoints)
     -
   * - global route
     - 8 min
     - -16.2 (one ``core_clk`` to ``axi_clk`` read data path)
     - -136.1 (464)
     - 0 overflow; M2 22.7%, M3 10.6%, M4 20.9%, M5 9.9%, M6 7.7%, M7 3.5% of tracks
   * - detailed route
     - 58 min, 17.3 GB
     -
     -
     - 11,371 violations after the first pass, 0 after the seventh
   * - ECO stage
     - 97 min, 18.7 GB
     - 0.0
     - -14.5 (2)
     - 663 hold endpoints at its first repair, 85 hold buffers; 34 nets routed again in its last round
   * - finish
     - 1 min
     - 0.0
     - -14.5 (2)
     - 0 slew misses

Sign-off s13 (``signoff run signoff/gunzburg_atr.toml -j 8``, 10 min) on t21 said FAIL with
21 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup met in both modes at SS, TT and FF (worst 0.0 ps at SS, +7.7 at TT, +55.8 at
       FF); hold -14.5 ps at SS on one endpoint (``u_slice3/scan_out[3]`` into the lockup
       latch ``scan_entry_3``) and -3.2 ps at FF on one (``scan_in[2]`` into
       ``u_slice0/scan_in[2]``), both modes
   * - clocks
     - FAIL only because its pending row is now clean; every item passes: ``core_clk`` port registers within 18.4 ps of their mean at SS (limit 45.45),
       clock pin slew 26.6 ps at TT (limit 60); insertion delay 0.847 ns at SS, against
       1.39 ns in t9
   * - electrical
     - FAIL only because its pending row is now clean; no pin over the slew or capacitance limit (worst 0.296 ns)
   * - routing, placement, grid, macros, equivalence, RTL, gate-level simulation, bench,
       coverage, mutants, crossings, constraints
     - pass
   * - power, IR drop, DRC, LVS, levels
     - not run: they need the crossbar's GDS, which a crossbar built to its clock tree
       does not have, so each fails or stays open
   * - record
     - fails: the figures moved from those recorded for t10 (setup from -273.1 to 0 ps)

The project's clock check on t21 (``make check-clock-gunzburg_atr``) passes the port
register window at SS (0 of 878 outside, worst 25.6 ps) and misses it at FF by 1 ps on one
pin, ``u_slice0`` through its early view's insertion delay (46.4 ps off the mean). The
``axi_clk`` registers of the 2,023 crossing pairs sit +16.6 to +79.0 ps after their
``core_clk`` ends at SS and -8.6 to +57.8 ps at FF. The crossing paths meet setup and hold
in sign-off, and the specification sets no skew limit on those pairs.

Diagnosis
---------

The two hold misses are both on scan entry paths. The lockup latch ``scan_entry_3`` is
clocked from a tap below link 3's event station gate, 0.53 ns after slice 3's clock pin,
and the ECO stage's hold repair left it (the flow read the same -14.5 ps). A delay buffer
at the latch's D pin would mend it, since the path is a scan path with 4.4 ns of setup in
the shift mode. The FF miss at ``u_slice0/scan_in[2]`` reads the slice's early view. The
top is not rebuilt in this session for them: its ECO stage takes 97 minutes, and its
sign-off cannot pass before the crossbar is routed.
