Macro assignment of the specification
=====================================

The centre macro of the grid lies as near the south-west corner as the
north-east one, so the first floorplan gave it to return and the south-east
macro to transmit. The specification's section Macro rows and channels gives
the centre macro to transmit and the south-east one to return, and this run
follows it. The transmit macros now face the southern row channel and the
western column channel, and the return macros the northern row channel and the
eastern column channel, except the south-east one, which faces the southern
row channel.

.. list-table::
   :header-rows: 1

   * - macro
     - position
     - orientation
   * - ``g_rx_delay[0]``
     - north east
     - R0
   * - ``g_rx_delay[1]``
     - north middle
     - R0
   * - ``g_rx_delay[2]``
     - middle east
     - MX
   * - ``g_rx_delay[3]``
     - south east
     - MX
   * - ``g_tx_delay[0]``
     - south middle
     - MX
   * - ``g_tx_delay[1]``
     - south west
     - R180
   * - ``g_tx_delay[2]``
     - middle middle
     - R0
   * - ``g_tx_delay[3]``
     - middle west
     - MY

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - TNS (ns)
     - global-stage overflow
     - tracks over 115% (legal)
     - utilization
   * - place_02
     - 0.083
     - 0.000
     - 6,741
     - 1,356
     - 45.4%
   * - place_03
     - -0.072
     - -0.814
     - 6,656
     - 788
     - 45.3%

The route of the legal placement had no gcell edge short of tracks in either
run. The placed timing stays within 5% of the period (the specification's
limit is -0.61 ns). The floorplan and spare checks passed, with 617 spare
clusters (13 of them for windows that the pattern left short), 3,108 gates and
617 flops, 4.73% of the instances.

Worst paths
-----------

Paths within 1 ns of failing, by the unit of their start and end register
(``cclk``, ideal clock)::

    from               to                 paths  worst_ns
    port               u_tx_carrier         145    -0.072
    port               g_tx_delay[3]         37    -0.070
    u_tx_bin_idft      u_tx_bin_idft         91    -0.025
    u_rx_carrier       u_rx_carrier         209     0.077
    u_rx_analysis      u_rx_analysis         18     0.110

The ports are ``scan_en``, which the flow's constraints leave free and time
against ``cclk`` with a 4 ns budget. Timing-driven placement buffered its 9,500
loads into a chain of 25 buffers and inverters, and the farthest scan enable
pins see it 7.2 ns after the pin. The functional mode holds ``scan_en`` at 0 and
the shift mode runs at 40 ns, so this path only shows that the enable wants a
planned tree before placement.

The worst register path runs from ``u_tx_bin_idft.pair_out[1]`` to
``u_tx_bin_idft.lane_path[1].magnitude_path[2].sum[14]``: 25 gates and 8
buffers, 8.3 ns of logic, and 1,049 um between the two registers, because the
pair count reaches every lane of the inverse transform. A local copy of the
count for each lane, or one more stage in the magnitude sum, would remove it.
The next, ``u_rx_carrier.level_lower_re[7]`` to
``u_rx_carrier.power_lower_high[14]``, is logic alone (9.6 ns in 16 gates, 84 um
apart), the square in the pilot power.

Placement of the units
----------------------

Density after global placement (finding R8 of the design review):

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - rows (um2)
     - density
     - peak
   * - open slot
     - 180,683
     - 367,608
     - 0.492
     - 0.717
   * - southern row channel
     - 156,915
     - 285,334
     - 0.550
     - 0.808
   * - northern row channel
     - 120,046
     - 235,008
     - 0.511
     - 0.726
   * - western column channel
     - 85,738
     - 164,016
     - 0.523
     - 0.705
   * - eastern column channel
     - 113,792
     - 223,245
     - 0.510
     - 0.740
   * - east strip
     - 6,145
     - 56,196
     - 0.109
     - 0.623

The registers of both polyphase banks lie in the open slot (``u_rx_analysis``
entirely, ``u_tx_synthesis`` two thirds, the rest in the northern row channel
below it). ``u_rx_bin_dft`` lies at the west end of the northern row channel and
in the slot, as the specification's section Placement regions plans.
``u_tx_bin_idft`` does not: the placer put it in the southern row channel and
the western column channel, beside the transmit macros, and this is where its
worst path spans 1 mm. The placement has no region constraints yet.

Not run
-------

The clock tree, routing and extraction were not run, so all slacks use ideal
clocks and estimated wires. The SRAM timing view is typical only, so paths
through the macros are estimates. The static drop of the grid was not
analysed. The early sign-off run on this placement passed placement (taps),
exceptions and constrained items, and failed its sdc item on port entries that
the locked limits do not give (the scan ports, the drivers of the clock and
reset ports, and every port in the shift mode).
