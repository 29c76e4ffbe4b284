Antenna, port buffers and clock slew
====================================

A full sign-off run on the route_06 layout left three faults that the flow's
own checks did not see. This run takes the same netlist from the floorplan to
GDS with a fix for each, and its layout is the one in ``final.def`` and
``final.gds``.

Antenna at the SRAM read ports
------------------------------

Sign-off's antenna check failed five nets at the tied-off port 1 pins of two
transmit macros::

    fail nets: 5 nets break an antenna rule: net46054 on met4 at
    g_tx_delay[1].u_delay_line.u_sram.u_macro/clk1 (ratio 11569.60, at most 2773.88) ...

The run-time copy of the SRAM LEF does give ``clk1``, ``csb1`` and every
``addr1`` bit an antenna gate area of 0.06, so the gate area was not missing.
The five nets were new ones. Repair on extracted wires split the tie cells
whose wire was long (five of them) and put each new tie beside the old
one, 430 um from its pin in the case of ``g_tx_delay[1]``. The diodes stayed
on the old nets, and the new nets were routed again with one diode at the
far end, which the flow's check accepted and sign-off's did not (the limit of
2773.88 already counts that diode).

The ties are now moved onto their pins after placement repair, into the
placement region that holds the pin where there is one, and legalized. They
and the port buffers below are then set dont_touch, and repair reports them
as left alone in place of splitting them. 120 ties serve the eight
macros. Most land within a few rows of their pins, but six cannot, because
their pins face the die edge or the west edge with no rows within the halo::

    macro pin ties, farthest: {430.33 g_tx_delay[1]...u_macro_68} {430.23 ...u_macro_59}
    {430.09 ...u_macro_60} {409.51 ...u_macro_153} {226.43 g_tx_delay[3]...u_macro_163}

Those nets keep the routes and diodes of the global-route and router repair,
as the other long tie nets of route_06 did, which passed there. Here they did
not (see the sign-off results below).

Port buffers
------------

Sign-off found 31 ports that meet logic with no buffer between. A trial with
``buffer_ports`` ahead of global placement had cost 1.2 ns at the tree stage,
because every one of its 362 buffers moved the placement. Placement repair
already leaves most ports behind a buffer, so the buffers now go in after
placement repair, one at each port whose net reaches anything other than a
buffer or an inverter, placed at the pin and legalized. The clock ports and
``scan_en``, whose tree is rebuilt at the tree stage, are left out. 60 ports
got a ``buf_4`` (more than sign-off's 31, since it does not count ports that
never switch), and placed setup stayed at -1.141 ns, as in route_06.

Clock slew at the registers
---------------------------

At tt, 38 of 8,821 clock pins were over the 150 ps limit (worst 158.97 ps).
The tree had aimed its leaves at 182.4 ps at ss and built 249.3 ps there, a
ratio of about 1.57 to the typical slew that sign-off read. The tree now aims at 150 ps at ss
with a sink limit of 200 ps. It reached 214.1 ps after the tree and
227.7 ps on the routed wires at ss, which is about 145 ps at tt by
the same ratio. That leaves little margin, and sign-off's reading at tt
decides it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_06
     - route_07
   * - placed setup WNS ss (ns)
     - -1.141
     - -1.141
   * - setup WNS after the tree ss (ns)
     - 0.049
     - 0.034
   * - setup WNS routed, max RC, ss (ns)
     - 0.038
     - 0.113
   * - hold WNS routed, min RC, ff (ns)
     - 0.099
     - 0.098
   * - largest clock slew at a register after the tree, ss (ps)
     - 249.3
     - 214.1
   * - the same on routed wires, ss (ps)
     - not reported
     - 227.7
   * - cclk latency built by the tree, ss (ns)
     - 4.54 to 4.83
     - 4.77 to 5.11
   * - router violations
     - 0
     - 0
   * - design area (um2)
     - 3,045,485
     - 3,033,441

The first repair round on global routes was kept and the setup round undone,
the flow's antenna and wiring checks found nothing, and the whole flow took
6.2 min on 8 threads.

Sign-off
--------

``signoff run --only antenna,electrical,clocks,slack`` on this layout::

    OPEN  antenna      0 of 1 items passed, 184 s
            fail nets: 8 nets break an antenna rule: net163 on met4 at
            g_tx_delay[3].u_delay_line.u_sram.u_macro/csb1 (ratio 6184.80, at most 2773.88), ...
    OPEN  electrical   17 of 19 items passed, 289 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst
            g_tx_delay[3].u_delay_line.u_sram.u_macro/addr0[8] 0.5108 ns (at most 0.5)
    FAIL  slack        45 of 46 items passed, 289 s
            fail pending/*: nothing fails under the pending row ifmux:slack: remove the row

The port buffers pass. Slack passes every timing item, and its one failure is
the pending row. The antenna fault is not mended. The same five port 1 pins
fail again (``clk1`` of ``g_tx_delay[1]``, and ``clk1``, ``csb1``,
``addr1[0]`` and ``addr1[1]`` of ``g_tx_delay[3]``), now on the original tie
nets, together with ``addr0[8]`` of ``g_tx_delay[3]`` and two pins of
``_041613_``. The flow's own check found none of the eight, so the split
ties were not the whole cause: the flow's antenna model and sign-off's differ
on these met4 wires, and the ties of ``g_tx_delay[3]`` also lie too far from
their pins. The new slew fault at ``addr0[8]`` (0.511 ns against 0.5 ns) is
on the same macro, whose pins face the west edge.

Not checked
-----------

Only the antenna, electrical, clocks and slack checks of sign-off were run on
this layout, and the clocks check had not reported when this record was
written, so the clock slew at tt is unconfirmed. Hold at ff is 0.098 ns, 2 ps under the flow's margin, as in
route_06.
