Routed layout of the rebalanced inverse transform
=================================================

The netlist changed during the work of place_05 and route_05: the inverse
transform was resynthesized with the same latency and less logic in each
stage (44,250 cells, 8,182 registers). This run took it from the floorplan to
GDS with the flow as those records leave it, and its layout is the one in
``final.def`` and ``final.gds``. Only the tree stage needed a fix on the way.

The scan enable tree stopped the first attempt::

    FLOW-FAIL: scan_en reaches rebuffer19838 inverted

``rebuffer19838`` is a ``bufinv_8``, an inverting buffer that placement
repair put into the enable's chain. The rebuild took only buffers and
inverters as repeaters, so it met this cell as a load behind an odd number of
inverters. It now takes ``bufinv`` and ``clkinvlp`` as repeaters too, with
their inversion counted.

Stages
------

The floorplan came out at 2,498.3 x 1,561.3 um with 46.0% utilization, and
the floorplan and spare checks passed (12,729 windows, none short). The
region of the inverse transform holds 4,597 cells (53,055 um2). No clock net
of the tree joins a driver and loads on opposite sides of a macro.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - detailed placement, slow rules, ideal clocks
     - -1.141
     - -67.8
     - 0.256
   * - after the tree and its repair
     - 0.049
     - 0
     - 0.101
   * - first global routes
     - 0.143
     - 0
     - 0.066
   * - after both repair rounds (both kept)
     - 0.040
     - 0
     - 0.102
   * - detailed routes, repair's extraction
     - 0.039
     - 0
     - 0.103

No gcell edge was short of free tracks at any global route (13,381 edges
over the adjusted capacity after the last incremental route). Detailed
routing ended with no violation in each of its calls, the antenna and wiring
checks found nothing, and fill added 112,831 cells. The repair on extracted
wires found no pin over a slew, load or fanout limit, and buffered 38 pins
against crosstalk.

Sign-off figures
----------------

Extracted with the kit's max rules at ss and min rules at ff, after fill:

.. list-table::
   :header-rows: 1

   * - figure
     - route_04
     - route_06
   * - setup WNS ss (ns)
     - -1.03
     - 0.038
   * - setup TNS ss (ns)
     - not reported
     - 0
   * - hold WNS ff (ns)
     - 0.10
     - 0.099
   * - hold WNS ss (ns)
     - 0.49
     - 0.46
   * - setup WNS ff (ns)
     - 4.41
     - 4.32
   * - cclk register latency ss (ns)
     - 4.25 to 6.23
     - 4.54 to 5.34
   * - cclk register latency ff (ns)
     - not read
     - 1.63 to 1.91
   * - pins over slew, load or fanout limits
     - not checked
     - 0
   * - router violations
     - 0
     - 0

The worst setup path at ss is logic inside the return carrier datapath, from
``u_rx_carrier`` into ``power_lower_high[16]`` (the square in the pilot
power), with 0.038 ns to spare. Hold is tightest at ff on the register port
(``u_reg_bridge.hold_wdata[3]``, 0.099 ns, just under the flow's hold margin
of 0.1 ns). The figures in route_04's column are that record's.

The design area after the global-route repair is 3,045,485 um2 (79% of the
core by the tool's count, macros included). Placement took 1.5 min, and the
tree, routing and GDS 3.7 min, on 8 threads.

Sign-off's slack and electrical checks
--------------------------------------

``signoff run --only slack,electrical`` on this layout took 4.5 min. Slack
passed 45 of its 46 items, with a setup slack of 0.209 ns and a hold slack of
0.093 ns over its own modes and corners. The item that failed is the pending
row for slack, which sign-off wants removed now that nothing fails under it.
Electrical passed 18 of 19 items. The one left is the port buffers::

    fail port_buffers: 31 ports meet logic with no buffer or pad between: crst_n, reg_addr[0], reg_addr[2], reg_addr[5], reg_addr[6] and 26 more

They are the two resets, ``scan_mode``, ``reg_ack`` and bits of
``reg_addr`` and ``reg_wdata``, whose nets repair had no reason to buffer. A
trial with ``buffer_ports`` ahead of global placement (362 buffers) moved the
placement enough that the tree stage ended at -1.23 ns on the return carrier
datapath, against +0.049 ns here, so it was not kept. The port buffers remain
open.

The project's own checks on the final netlist passed: scan shift through all
eight chains (8,821 flops), no unknown output after reset, and a propagated
clock at the registers of every port group at both corners (cclk spread at
most 0.27 ns at ss, in the scan group).

The area column of ``runs.csv`` is defined in the folder's README. Its tree and
route rows are the design area that the stage reports after its global-route
repair, less the eight macros.

Not checked
-----------

The latency spans include the spare flops, which have no timed path. Setup
at ss has little margin, and the rest of sign-off (equivalence of the routed
netlist, DRC and LVS of the GDS, power) was not run here.
