The top on the routed partition views (t23)
===========================================

Run t21 (record r23) built the top on partition views written from each partition's clock
tree stage. The slice's routed view (a3) has a clock tree path 48.9 ps shorter at SS than
its early one, so the top was built again from synthesis on the routed views of slice a3
and crossbar x2, at eight threads, with the ECO stage's repeating last round and its route
recovery (b63cb8f, b38b4c0) in the stage for the first time at the top. Commit d94a2e5; the
placement stages ran in the pass before, the rest in this one.

The stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time, peak memory (eight threads)
     - What it left
   * - clock tree
     - 1,071 s, 10.5 GB
     -
   * - global route
     - 496 s, 2.5 GB
     - no overflow after 17 extra iterations; setup -54.6 ps, hold -81.7 ps on its parasitics
   * - detailed route
     - 3,509 s, 16.9 GB
     - 11,843 violations after the first pass, 0 after nine passes
   * - ECO stage
     - 12,617 s, 19.0 GB
     - three rounds; 0 router violations after each route
   * - finish
     - 
     - setup -57.9 ps (183 endpoints, TNS -3.1 ns), hold +4.4 ps, on the extraction

The ECO stage's rounds, in its own words::

    ECO: round 1 finds hold -11.2 ps, 0 slew misses, 413 inputs short of the FF reference
    ECO: 988 nets routed again for hold and slew on the new wires
    ECO: the ports' reference register sits 127.7 ps from the FF mean arrival
    ECO: round 2 finds hold 3.6 ps, 0 slew misses, 350 inputs short of the FF reference
    ECO: 32 nets routed again for hold and slew on the new wires
    ECO: round 3 finds hold 4.4 ps, 0 slew misses, 349 inputs short of the FF reference
    ECO: 4 nets routed again for hold and slew on the new wires

Each of the three routes ran the router's whole optimization iterations over the die, so
the route of 4 nets took about as long as that of 32 (about 25 minutes). The stage took
3 h 30 min against t21's 97 minutes. Of the inputs that stay short of the FF reference,
143 are export data, 128 raster retire and read slots, and the rest raster tags and
attributes, export counts and AXI4-Lite inputs, the worst ``s_axi_bready`` at -104.1 ps;
the stage's input buffer sizing does not mend them.

The flow's worst setup path runs from ``raster1_retire_slice[1]`` into the credit register
of raster 1's retire station. The flow times the port against the register it picks as the
ports' reference, here the scan entry latch ``scan_entry_6`` with a clock arrival of
1,023.9 ps at SS, where the capturing register sits at 761.1 ps behind a 15-buffer delay
chain on the west slot. The mean arrival of the top's 2,232 core clock sinks is 854.6 ps
at SS.

The own checks on t23
---------------------

* SLVT: 5.9% of the cells (1,018 of 17,340).
* Clock (``make check-clock-gunzburg_atr``): 878 ``core_clk`` port registers, 5 of them
  partition clock pins, within 45.45 ps of the mean at SS (worst 16.2 ps off) and at FF
  (worst 19.9 ps), and 78 ``axi_clk`` port registers within the window. t21 had one
  partition clock pin 1 ps outside at FF, through its early view. Insertion delay at SS:
  mean 854.6 ps, 653.0 to 1,023.9 ps over 2,232 sinks; at FF mean 534.7 ps. The slices'
  clock pins see 557.1 ps (slice 0) plus 294.7 ps inside, and the crossbar's 442.7 ps plus
  417.0 ps inside. ``axi_clk`` less ``core_clk`` at the 2,023 crossing pairs runs from
  -4.6 to +55.7 ps at SS and -33.2 to +29.8 ps at FF, against the 8 ps that the check
  asks and that the specification does not set.

Sign-off s17
------------

``signoff run signoff/gunzburg_atr.toml -j 12 --out build/signoff/gunzburg_atr_s17`` on t23,
the first top sign-off with a crossbar GDS, took 31 minutes and says FAIL: 23 checks pass;
power and IR drop fail only because their pending rows were still listed; slack, DRC, LVS,
levels and record are open::

    fail setup/func/SS: -0.001818 ns, u_slice0/scan_out[7] to u_slice1/scan_in[7]; 1 of 6479 endpoints miss
    fail output_setup/func/SS: -0.014485 ns, g_raster[0].u_response_station.out_data[120]$_DFFE_PP_/QN to raster0_response_data[115]; 2 of 613 endpoints miss
    fail hold/func/SS: -0.065822 ns, raster2_retire_slot2[6] to g_raster[2].u_retire_station.u_request.out_data[6]$_DFFE_PP_/D; 149 of 6479 endpoints miss
    fail hold/func/FF: -0.05993 ns, rst_n to u_reset_pipe.sampled$_DFF_P_/D; 218 of 6479 endpoints miss
    fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (452.69, 84.88) ...
    fail rule/V7.M7.EN.1: 269 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (180.85, 134.06) ...
    note: the deck ran on 243 of the die's 1215 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - Check
     - s13 on t21 (early views)
     - s17 on t23 (routed views)
   * - Setup at SS, worst
     - 0.0 ps
     - -1.8 ps (one register path), -14.5 ps (two outputs)
   * - Hold, SS and FF, worst
     - -14.5 ps, -3.2 ps (one endpoint each)
     - -65.8 ps (149 endpoints), -59.9 ps (218), the worst at inputs
   * - Clocks, routing, electrical
     - pass
     - pass
   * - IR drop
     - not run (no crossbar GDS)
     - VDD 1.18% (8.26 mV), VSS 0.74% (5.18 mV) against the top's 1.75%
   * - Power
     - not run
     - passes, 170.0 mW
   * - DRC
     - not run
     - 269 V7.M7.EN.1 (under the north band, x 175 to 181 um), 3 V4.S.1-2-3 (inside the
       crossbar); no M6.W.2 marker, against t10's 1,153
   * - LVS
     - not run
     - 1 short, VDD to VSS, from the crossbar's GDS (x2, 420 shorts of its own); the slice
       status bits' shorts of t10 are gone

The hold misses are the inputs that the ECO stage left short of the FF reference after its
three rounds (349 of them by its own count): sizing their input buffers does not mend them,
and the stage adds no delay on them. The flow's own finish report read setup -57.9 ps
against the register that it picked as the ports' reference (``scan_entry_6``, 1,023.9 ps at
SS); sign-off's reference is its own. The V7 enclosure markers lie under the north band's
straps and their cause has not been read.

Flat timing f4
--------------

``make flat-timing-func-SS`` with each level's netlist and parasitics from s15, s16 and s17
(384 s): setup -103 ps at ``u_slice3/u_read_server.response_data[5]``'s scan input (total
-3.75 ns), hold -96 ps at raster 2's retire station request register (total -11.47 ns),
and 31 of 61 partition port groups outside their budgets, against 44 in f3. The worst are
slice 3's status and event outputs (193 ps over), the slices' export credit outputs (up to
178 ps over), slice 3's ``scan_out[4]`` (476 ps short at hold) and the crossbar's raster
response and retire credit outputs (about 100 ps short at hold). The crossbar's parasitics
come from a route with 5,738 violations. At FF (``make flat-timing-func-FF``, 370 s) setup
is +48 ps and hold -71 ps at ``u_reset_pipe.sampled`` (total -10.40 ns), with 21 groups
outside their budgets. In the shift mode (317 and 315 s) setup is +4.34 ns at SS and
+4.59 ns at FF, hold misses at the same endpoints, and 8 and 12 of 45 groups are outside.

.. image:: img/gunzburg_atr_route.png
