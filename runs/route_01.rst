First route, on estimates from the LEF
======================================

This run took the tree of the first clock tree run through global routing,
repair, antenna repair and detailed routing. Global routing used capacity
adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4. Detailed routing closed
in 2 min 36 s with no violation, and ``check_antennas`` and ``check_wiring``
found nothing, so the adjustments leave the router ample room.

Timing did not hold. Setup was -1.05 ns on the first global routes and -0.55
ns (TNS -14.5 ns) after repair. Extracted with the platform's rules file it
was -1.75 ns (TNS -463 ns), and the latest cclk leaves were reached at 6.2 ns.
The worst path runs from ``u_tx_bin_idft.pair_out[1]`` across the die, with
one wire of 0.28 pF driven by a ``buf_8``::

    1    0.283    0.688    0.545    6.583 ^ load_slew21985/X (sky130_fd_sc_hd__buf_8)
    1    0.004    0.093    0.632    7.215 ^ load_slew21986/X (sky130_fd_sc_hd__buf_1)

The cause was the estimate, as the clock tree record describes, and the tree
and routing stages now estimate by the kit's rules. The routed layout of this
run was not streamed or checked.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - first global routes
     - -1.053
     - -43.8
     - -0.260
   * - after repair on global routes
     - -0.550
     - -14.5
     - 0.103
   * - detailed routes, platform rules
     - -1.746
     - -462.9
     - 0.014
   * - detailed routes, kit's max rules
     - -2.018
     - -586.7
     - -0.041
