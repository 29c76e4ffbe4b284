Inverse transform in one channel, placement estimated by the kit's rules
========================================================================

The worst path of route_04 (-1.03 ns at ss, extracted) ran inside the inverse
transform, from ``lane_path[0].magnitude_path[0].sum[3]`` at (55, 539) um in
the southern row channel to ``lane_path[0].partial_outer[32]`` at (199, 1064)
um in the northern row channel. The west macro column stands between the two,
and the west edge has no channel, so the wire ran through the western column
channel and back::

    2    0.412    1.261    1.014    8.282 ^ rebuffer69990/X (sky130_fd_sc_hd__buf_6)

The clock had the same fault. On the global routes of route_04 only three cclk
nets grew more than 1.8 times over their placement estimate, and two of them
joined a driver and loads on both sides of that macro::

    clk clknet_7_11_0_cclk    place 0.162 grt 0.475 ratio 2.9  N S
    clk clknet_8_31_0_cclk    place 0.128 grt 0.455 ratio 3.6  N S

The unit was split between the channels (register area 11,474 um2 in the
southern, 3,726 um2 in the northern row channel). The placement had no region
constraints, and the placer could not see that the two channels are 1.7 mm
apart by route.

Fixes
-----

The inverse transform is now an inclusive placement region at the west end of
the northern row channel, from the west core edge to the halo of the middle
column and 60 um up into the open slot, as the specification's section
Placement regions plans. Its group holds the unit's registers and the
logic of their input cones back to the next register (4,602 cells and 50,894
um2 on the netlist of these trials), about a third of the region's rows. Repair
buffers join no group and stay free.

Global and detailed placement now estimate wires by the kit's slow extraction
rules, as the clock tree and routing stages already did, so that timing-driven
placement and its repair see the loads that routing will see. With these
rules the placer's repair added 21.9% to the cell area, against 10.6% with the
LEF's layer values, so the floorplan's repair allowance was raised to the
measured 21.9%. The die grew from 2,450.0 x 1,531.4 um to 2,493.7 x 1,558.6
um on the same netlist.

Trials
------

Three placements of the same netlist were taken through the clock tree and a
first global route (the route stage's own first step, before any repair).
Run a estimated by the kit's rules on the old floorplan, b kept the LEF
estimate, and a2 is the flow as it now stands.

.. list-table::
   :header-rows: 1

   * - figure
     - route_02 to 04 (no region)
     - b (region, LEF)
     - a (region, rules)
     - a2 (region, rules, allowance)
   * - utilization
     - 45.3%
     - 45.2%
     - 49.9% (miss)
     - 45.8%
   * - placed setup WNS (ns), own estimate
     - -0.177
     - 0.004
     - -2.007
     - -0.421
   * - setup WNS after the tree (ns)
     - 0.129
     - 0.143
     - 0.167
     - 0.162
   * - first global routes, setup WNS (ns)
     - -2.263
     - -0.025
     - 0.006
     - 0.014
   * - first global routes, hold WNS (ns)
     - -0.119
     - -0.067
     - 0.014
     - -0.007
   * - gcell edges over adjusted capacity, first global routes
     - not recorded
     - 15,232
     - 12,852
     - 11,194
   * - edges short of free tracks, first global routes
     - 1
     - 0
     - 0
     - 0
   * - cclk nets over 1.8 times their estimate
     - 3
     - 1
     - 0
     - 0
   * - latest cclk register (ns), global routes
     - not recorded
     - 6.49
     - 4.88
     - 5.85

The region alone removed the long path and the two clock detours of route_04
(a smaller one that remained is treated in route_05). The rules gave a less
crowded placement and earlier clock leaves on global routes, so a2 was taken
on. The legal placement of a2 gave no congestion warning, where that
of route_04 had 3,128 tracks over 115%. The floorplan and spare checks passed
on a2 (45.8%, 12,430 windows, none short) and on b.

The scan chain check failed on run a, because the last flop of chain 2 also
drives ``car_rx2_i[1]`` and the check took the first port it found behind the
flop. It now looks for the chain's own ``scan_out`` among the ports behind
the last flop.

The area column of ``runs.csv`` is defined in the folder's README. Its tree and
route rows are the design area that the stage reports after its global-route
repair, less the eight macros.

Not checked
-----------

Placement slacks by the two estimates are not comparable, and the placed WNS
of a2 lies outside the stage's limit of -0.61 ns by the LEF estimate's
standard. Run a was not routed. The region depth of 60 um was chosen from the
unit's area and was not varied. The other bin transform was left free, since
no report showed a fault in it.
