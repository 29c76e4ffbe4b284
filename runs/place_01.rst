First placement of the synthesized netlist
==========================================

The first full run took the synthesized netlist (45,629 cells, 8,926 registers,
510,964 um2 of standard cells) through floorplan, scan replacement, power grid,
global placement, spares, scan stitching and detailed placement. Timing is at
ss_100C_1v60 with placement parasitics, 5% on-chip variation and 0.36 ns setup
uncertainty, with ideal clocks. Overflow is counted by a global route of the
legal placement, and area is the standard-cell area of the utilization check.

Utilization
-----------

The floorplan sized the core for 46% with an allowance of 3.5% for repair
buffers, taken from an earlier trial netlist. The die came out at 2,437.08 x
1,523.20 um. The repair of timing-driven global placement then added
59,101.683 um2 of cells, 10.54% of the cell area. The floorplan check gave::

    check_floorplan: cells 672965 um2 over 1392641 um2 outside the macros, utilization 48.3%
    check_floorplan: MISS: utilization 48.3%

Utilization counts repair buffers, so the floorplan allowance was set to the
measured growth (10.6%) for the next run.

Congestion
----------

The global route of the global placement overflowed (6,967 tracks in all, the
tightest gcell at 299% over the west macro of the middle row). The congestion
map showed the overflow over the middle-row macros, and the nets behind it had
cells inside the macro footprints. About 90 cells are left over macros when
global placement stops at 10% density overflow. Detailed placement moved them
by up to 209 um into the channels, and the route of the legal placement had no
gcell edge short of tracks (8% of the die above what detailed routing fills
easily, at most 135%). Congestion is therefore judged on the legal placement,
and the detailed-placement stage runs its own global route.

A trial that stopped global placement at 5% overflow (place_01b) still left
cells over the macros (largest move 426 um), cut the global-stage overflow only
to 5,245 tracks and lost 0.37 ns of setup slack, so it was dropped.

Density by region
-----------------

Cell area over row area after global placement, with the peak of 50 um bins
(finding R8 of the design review):

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - rows (um2)
     - density
     - peak
   * - open slot
     - 184,568
     - 332,539
     - 0.555
     - 0.683
   * - southern row channel
     - 137,065
     - 261,320
     - 0.525
     - 0.778
   * - northern row channel
     - 132,754
     - 263,238
     - 0.504
     - 0.675
   * - western column channel
     - 83,241
     - 147,771
     - 0.563
     - 0.689
   * - eastern column channel
     - 119,761
     - 218,889
     - 0.547
     - 0.717
   * - east strip
     - 31,152
     - 79,635
     - 0.391
     - 0.726

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - utilization
     - setup WNS (ns)
     - TNS (ns)
     - global-stage overflow
   * - place_01
     - 48.3%
     - 0.059
     - 0.000
     - 6,967
   * - place_01b
     - 49.4%
     - -0.307
     - -0.741
     - 5,245

The spare check was not run on this layout, and no clock tree or routing was
attempted.
