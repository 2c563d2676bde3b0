Top: clock tree below its own trunk, chain ends, first route
=============================================================

The top was taken through its clock tree stage six times on the slice's routed views and
the crossbar's clock tree views, four threads, then routed. Every figure here rests on the
crossbar's clock tree views, so it is an estimate.

Clock tree
----------

With ``clock_tree_synthesis -clk_nets`` (the trunk's end, every clock gate output,
``aclk``), the builder gave each listed net a tree of its own and did not balance the 32
bus-station clock gates' branches against the ungated registers. Without the list it
skips each one-sink trunk net (CTS-0041) and balances the gated branches itself. The
stage now builds that way, without obstruction awareness (its detours round the
partitions spread the registers 490 ps, against 215 without), and then pads every branch
whose latest register is early, every partition pin and the ``axi_clk`` root with delay
buffers until they meet one insertion delay, measured on global routes. The delay chains
mix RVT ``BUFx2`` and SLVT ``BUFx12`` so that both corners meet.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps, endpoints)
     - Hold (ps, endpoints)
     - Register spread SS / FF (ps)
     - Port registers outside 45.45 ps, SS / FF
     - ``axi_clk`` minus ``core_clk``, SS / FF (ps)
   * - 1
     - as before, with ``-clk_nets``
     - -241.0 (373)
     - -197.6 (135)
     - 679 / 574
     - 590 / 505 of 883
     - -39 / -174
   * - 2
     - no list
     - -131.7 (199)
     - -195.0 (314)
     - 491 / 421
     - 273 / 145
     - +56 / -87
   * - 3
     - branches padded on the placement estimate
     - -110.2 (141)
     - -3.2 (1)
     - 153 / 154
     - 27 / 6
     - -26 / -24
   * - 6
     - padded on global routes, pin buffers, tree fixed (18b579d)
     - -145.1 (245)
     - -107.3 (371)
     - 123 / 87 (after global route)
     - 27 / 0 (after global route)
     - +23 / +17 (after global route)

Runs 1 to 3 are on the clock tree database with placement estimates. Run 3 looked
balanced, but on global routes its gated branches came 75 ps late, and its global route
stopped when hold repair reached the buffer cap (RSZ-0060 after 4,840 buffers). Runs 4
and 5 measured the balance on global routes and still hit the cap, since the stage's own
repair estimated clock wires on M5; with the platform's estimate for that repair, run 6
needed 4 hold buffers at the clock tree stage.

Chain ends
----------

Every ``scan_out`` pin is on the east edge, and a chain whose strip lies in the north band
ended up to 500 um short of it. At the top, the main clock's eight east-most flops now stay
out of the strips and each chain ends in one of them. The placed worst slack went from
-77.6 ps on the same views to +6.8 ps (-84.8 ps in run t4). The scan shift check then
counted slice 3's lockup latch and the top's entry latch as no cycle, though together they
act as a flop; with that fixed (97a7fef), all eight chains shift through the placed top.

Route
-----

Global route had no overflow (run t6): setup -135.2 ps (152 endpoints), hold -72.8 ps
(908). The detailed route ended with no violation, and the finish stage's extracted
timing read::

    setup_wns_ps -329.0
    hold_wns_ps -213.4
    setup_violators 1048
    hold_violators 1046

Sign-off's slack, clocks and electrical checks on this database (the only ones run)::

    fail setup/func/SS: -0.32902 ns, u_regfile.write_address[2]$_DFFE_PP_/QN to
         u_regfile.g_slice[3].u_monitor.g_counter[6].u_counter.count[27]$_SDFF_PP0_/D
    fail hold/func/SS: -0.22734 ns, scan_in[7] to u_slice0/scan_in[7]
    fail slew/func/SS: 531 pins over; worst g_link[2].g_config[1].u_station.u_data_gate.u_icg/SE 3.46 ns
    fail port_skew/func/SS/core_clk: 0.10636 ns; 373 of 874 port registers over
    fail slew/func/TT: 208.95 ps, g_link[2].g_event[2].u_station.out_data[3]$_DFF_P_/CLK

The setup misses are AXI writes from the west region to the event counters of slices 2
and 3, about 600 um east, in one core cycle. The slew misses show that nothing buffers the
scan enable net to the link stations' clock gates. The port window on extracted routes is
wider than the 27 registers that global route showed. None of these has a fix yet.
