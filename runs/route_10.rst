Die size for 46% on the routed layout
=====================================

The specification counts clock, repair and hold buffers in the utilization,
so the target of 46% holds for the routed layout. The floorplan check, run on
the final layout for the first time, found 48.7% on route_06 and 49.6% on
route_08::

    check_floorplan: cells 783028 um2 over 1579878 um2 outside the macros, utilization 49.6%
    check_floorplan: MISS: utilization 49.6%

The floorplan sizes the die from the synthesized cell area, the scan flops,
an allowance for repair, the spares and the taps. The allowance of 21.9% had
been measured after placement repair, before the tree, hold repair and
antenna diodes. On route_08 those cells added 33.3% of the synthesized area
with its scan flops, so run route_09 was sized with 33.5%. It routed at
44.3%, because the larger die needed about 16,000 um2 fewer repair and hold
buffers. Taking the cell area as linear in the free area between the two
runs gives 46% at an allowance of 29.6%, and run route_10 landed at 45.8%.

The larger dies cost setup on the tree stage. The transmit bin transform's
carry-save adders (six full adders of about 1.1 ns each at ss) bind, and
their launch clock arrives 0.58 ns after the capture clock on route_10::

    Startpoint: u_tx_bin_idft.lane_path[1].magnitude_path[2].sum[1]$_DFF_PP0_
    Endpoint: u_tx_bin_idft.lane_path[1].lower_carry$_DFF_PP0_
                            5.002    5.002   clock network delay (propagated)
                            4.425   16.546   clock network delay (propagated)
                                     0.004   slack (MET)

Repair on global routes recovered the tree stage's -0.615 ns, and the
routed layout meets setup with 4 ps to spare in the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - route_08
     - route_09
     - route_10
   * - repair allowance
     - 21.9%
     - 33.5%
     - 29.6%
   * - die (um)
     - 2,498.26 x 1,561.28
     - 2,546.10 x 1,591.20
     - 2,532.76 x 1,583.04
   * - utilization, final layout
     - 49.6%
     - 44.3%
     - 45.8%
   * - placed setup WNS, ss (ns)
     - -0.952
     - -1.065
     - -0.796
   * - setup WNS after the tree, ss (ns)
     - 0.137
     - -0.868
     - -0.615
   * - setup WNS routed, flow, ss (ns)
     - 0.628
     - 0.078
     - 0.004
   * - hold WNS routed, flow, ff (ns)
     - 0.112
     - 0.122
     - 0.143
   * - global-route overflow before repair (tracks)
     - 20,850
     - 12,472
     - 11,372
   * - router violations
     - 0
     - 0
     - 0
   * - flow time to GDS, 8 threads (min)
     - 5.4 (with synthesis)
     - 12.2
     - 7.2

The overflow in runs.csv for these three runs is the figure of the first
global route, before repair, with the flow's layer adjustments. The router
then finished each run without a violation.

Run route_11 repeats route_10 with the port nets renamed at buffer insertion,
with placement and timing unchanged, and is the layout of the whole sign-off
run signoff_02.
