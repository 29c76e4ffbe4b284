Routed to GDS with setup missed
===============================

This run is the route of the third run carried on through detailed routing,
with the stage's bound on global-route setup lowered to -3 ns
(``FLOW_ROUTE_SETUP_LIMIT``), so that the routing, fill and GDS steps could be
judged. The layout misses setup and is not a candidate for sign-off.

Detailed routing closed with no violation in 2 min 33 s (2.1 GB), and
``check_antennas`` and ``check_wiring`` found nothing. Fill added 86,894
cells. The GDS merge placed the kit's cell and SRAM layouts, with every
placed cell drawn, and copied 713 pin shapes from datatype 16 to 20.

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - ss, max rules
     - ff, min rules
   * - setup WNS cclk (ns)
     - -1.03
     - 4.41
   * - hold WNS (ns)
     - 0.49
     - 0.10
   * - cclk latency (ns)
     - 4.25 to 6.23
     - not read
   * - router violations
     - 0
     - 0

The worst path ends at ``u_tx_bin_idft.lane_path[0].partial_outer[32]``.
Setup TNS at each corner was not reported by the stage and is not recorded.
Nothing of sign-off was run on this layout.
