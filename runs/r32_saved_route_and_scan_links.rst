A saved crossbar route (xt), the slice's channel overflow (b1, b2) and the scan link budgets
============================================================================================

The build folder came back at the start of this pass with the crossbar's global route
of xr (728e0eb) and the slice's databases of a5, but without xr's detailed route, which
had not ended when the last pass stopped. The landing of 5a2db1c had also failed CI in
the four-state reset check.

The four-state check on the arrival decode
------------------------------------------

Icarus 13 stopped on the response buffer of 728e0eb::

    build/xcheck/run/rtl/response_buffer.sv:85: error: A reference to a net or variable (`i') is not allowed in a constant expression.
    build/xcheck/run/rtl/response_buffer.sv:85: error: Array index expressions must be constant here.

It cannot read one bit of a two-dimensional packed array (``arrival_slot``) when the
first index varies in a loop, in the write select and again in the arrival tag lookup.
The check already edits its own copy of the RTL for two such arrays, and d96d81f adds the
two lines, which take the bit by a shift. The RTL is unchanged. The check passes (27,667
samples, no unknown control output) and its four bad inputs are each caught.

A route that survives the session (xt)
--------------------------------------

The router writes nothing to the database before its end, and xr's route took more than
seven hours, longer than a session. 958a661 lets a level save its route after a set
number of passes: the stage writes the database and a note with the global route's stamp
and the passes done, and a later run of the stage on the same global route loads the save
and goes on. The router cannot be started at a given pass, so the run that goes on begins
at the router's own first pass again. A trial on the slice measured what that costs. Its
route bounded to five passes left 26 violations (7,240, 1,286, 1,006, 108, 26, 797 s at
eight threads). Loaded again and routed for four passes, it read 69, 69, 69 and 27
(516 s): the first three passes rip up and route every net once more, and the saved wires
come back with a few dozen violations. The crossbar saves after 24 passes, when xr had
fewer than five violations left.

xt is xr's global route routed again at ten threads. Its passes repeat xr's exactly
(60,019, 15,611, 13,519, 2,606, 1,185, ..., 47, 34, 31, 31, 5, 5, then 4 from the 17th
pass). After 24 passes the stage wrote its save::

    Route: 4 violations after 24 passes, the last 24 in 16812 s

and went on in the same session: its next four passes read 8 each. The route was still
running when this record was written, so no finish, views or sign-off exist for xt.

The slice's channel overflow (b1, b2)
-------------------------------------

a4 and a5 ended their global routes with 214 overflow over banks 2 and 3 beside the north
end of the channel between them, where three first-level buffers of the ``scan_enable``
tree stood. A tree buffer goes to the centre of its tile of 32 loads, and a tile that
holds flops in the channel and above it has its centre in the channel's north end or over
an SRAM. Since 96d255c a buffer whose centre falls over an SRAM, or between two SRAMs
below their top edge, goes up to the band above them (halo plus 1 um), as the read data
merge already does. In b1 five buffers moved.

.. list-table::
   :header-rows: 1

   * - Figure, slice at global route
     - a5 (d389069)
     - b1 (tree buffers lifted)
   * - Overflow (M2, M3, M4, M5)
     - 214 (34, 104, 40, 36)
     - 0
   * - Wire
     - 201,237 um
     - 196,327 um
   * - Setup WNS, TNS, endpoints
     - -93.5 ps, -544.0 ps, 15
     - +1.8 ps, 0, 0
   * - Hold WNS, TNS, endpoints
     - -54.2 ps, -11,283.7 ps, 477
     - -30.5 ps, -1,981.5 ps, 169

.. image:: img/ring_slice_a5_b1_m3_congestion.png
   :alt: M3 congestion of the slice at global route, a5 left and b1 right

b2 is b1 with the scan link budgets below, built from the scan stage at four threads.
Its global route reads b1's figures exactly. Its detailed route ended clean after 14 passes
(7,103 after the first, 1,970 s, 8.9 GB), against a5's 42 passes (3,293 s).

The ECO stage did not end clean. On the detailed route's extraction it read setup
-23.9 ps on 7 endpoints and hold -8.2 ps on 26, and its repairs changed 253 cells (a5:
569). Its route of every net then stopped at 14 violations after its 30 passes (7,835
after the first), and the two reroutes of the nets that the router named left 60 and then
102. Its first last round found setup -17.7 ps and hold -3.1 ps, and the route of its 82
nets stood at 179 violations when this record was written. Each reroute begins with the
router's own first passes, which take every net again (as the slice's resume trial above
shows), so a reroute of a few named nets costs as much as it gains. The slice's sign-off
therefore still stands on s15 (a3, d89a33b).

Scan link budgets
-----------------

The crossbar's hold misses at its chain heads (-39.1 ps at SS in sign-off s16, -56.6 ps
at xr's global route) have no window to be fixed in. On xr's global route the worst
chain, from ``scan_in[7]``, has 43.9 ps of setup and -56.5 ps of hold at SS, and
``scan_in[0]`` 3.1 and -28.9 ps, so at one corner the two sum to less than zero and no
delay on the path meets both. The port budgets (735 ps outside at most, 10 ps at least)
leave 909 - 725 = 184 ps, from which the derates take about a tenth of the 490 ps
insertion delay twice, once at the reference and once at the flop.

The 10 ps minimum came from the rule that an output that drives another partition
promises 0. But every partition's chain leaves through a lockup latch that opens at the
falling edge, 454.5 ps after the rising one, so the slice's ``scan_out`` can promise much
more. The slice's ``-min`` at ``scan_out`` is now -300 ps (it changes no earlier than
300 ps after its mean clock arrival), and the crossbar's ``scan_in``, which is always
driven by slice 1's ``scan_out``, takes 250 ps (300 ps, plus 29.4 ps of top wire at FF,
less up to 79 ps between the levels' mean arrivals). The slice's own ``scan_in`` keeps its
20 ps, since in slice 0 it is driven from the top's ``scan_in`` port. Timed on xr's global
route with the new minimum, the two chains read 183.5 and 211.1 ps of hold at SS, and the
worst hold endpoint becomes an internal chain path (-10.9 ps at FF, from one scan flop's
``QN`` to the next one's ``SI``). The specification's Port budgets and Crossbar scan ports
give the derivation. xt keeps the old budgets, so its sign-off will show the old miss.
