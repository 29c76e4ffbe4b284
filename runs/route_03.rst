Second setup round on global routes
===================================

This run added a second round of setup repair after the hold repair and
the incremental route, and tried ``repair_clock_tree`` on the global routes
first. The tree repair undid its only round: cclk skew stayed at
1.36 ns, with seven pins over a limit after the round against 27 without it.

On the estimates of each round the repair closed setup, to -0.240 ns and then
to +0.073 ns. Each incremental route then put the repaired nets back through
the crowded area near (1518, 980) um, where two gcell edges stay over their
tracks, and setup fell to -1.894 ns (TNS -107.8 ns). The repair does not
converge on these routes, so further rounds were not tried.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - first global routes
     - -2.263
     - -129.3
     - -0.119
   * - first repair, on its estimates
     - -0.240
     - -8.3
     - 0.107
   * - second repair, on its estimates
     - 0.073
     - 0
     - 0.107
   * - after the incremental route
     - -1.894
     - -107.8
     - 0.107

What should move it is the layout ahead of routing, not more repair. The
skew comes from two cclk nets that cross an SRAM on met3 and met4, and the
data loss from detours around the crowded area. Both need a change in
placement (density or a soft blockage at the crowded area, a tree that is
built with the macros as obstacles on the clock layers) or in the clock
layers, which the floorplan settings own.
