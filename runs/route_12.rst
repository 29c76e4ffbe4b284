SRAM pin slew, scan order by clock leaf, route layers and clock leaves
======================================================================

This run answers the reading of route_11 and signoff_02 under the fixed
outline: the slew at the SRAM address and mask pins, the hold buffers on scan
links, the overflow of the first global route and the clock tree. Trials
route_12a to route_12j each started from the synthesized netlist of route_11,
changed one thing and stopped at global route unless said otherwise. Run
route_12 is the chosen flow from a clean checkout of commit 0735a1f, with
synthesis, to GDS in 3.8 minutes on 8 threads. Its sign-off of the logic,
timing, layout and decks groups passed every check but one slew check, and
run route_13 (commit ecd65ff, 2.7 minutes) is the layout of A0 that follows
from that fix.

SRAM address and mask pins
--------------------------

The SRAM's timing view ends its address and mask tables at 0.04 ns of input
slew. On route_11 these pins were held only to the block's 0.5 ns, and the
worst reached 0.327 ns at ss (``scripts/report_sram_slew.tcl``), eight times
past the tables. Each of the 104 pins of port 0 (``addr0``, ``wmask0``) now
gets a ``buf_12`` at the pin during detailed placement, kept from repair with
its short output net. The first row outside the 10 um halo puts the buffer 14
to 23 um from the pin, and the load there is 10 to 11 fF. The kit's buffers
give 0.051 to 0.058 ns at that load (``buf_12``, ss, input slew up to 0.4 ns),
and the wire adds up to 0.01 ns at the pin::

    sram pins 104, worst slew at ss 0.0672 ns at g_rx_delay[1].u_delay_line.u_sram.u_macro/addr0[5]   (route_12d)
    sram pins 104, worst slew at ss 0.0680 ns at g_rx_delay[1].u_delay_line.u_sram.u_macro/addr0[6]   (route_12)

A constraint file can't set a slew limit on a pin (the timer refuses a pin
object), so the limit of 0.07 ns stands in the copy of the SRAM's timing view
that both the flow and sign-off read. A first sign-off of the slew checks on
route_12d then failed two pins of port 1::

    fail slew/func/ss_100C_1v60: 2 pins over; worst g_tx_delay[1].u_delay_line.u_sram.u_macro/addr1[1] 0.1571 ns (at most 0.07)

Port 1 is tied low. The south-west macro has its port-1 pins on its south
edge, where no row lies between the macro and the core edge, so their ties
stand 430 um away on the north side. These pins never switch, and they take
the macro's default of 0.5 ns in the copy.

Scan order by clock leaf
------------------------

Of the 2,507 hold buffers on route_11, the loads of about 1,800 were scan data
pins: consecutive flops of a chain sat on different clock leaves. After the
tree, each chain is now put in order leaf by leaf, keeping its flops, its
first input and its last flop. On route_12, 7,455 of the 8,881 scan links join
two flops of one leaf, and the routed layout has 1,199 hold buffers.

First global route
------------------

On route_11 the first global route overflowed by 11,372 tracks against the
adjusted capacity, 10,331 of them on the horizontal layers (met1 and met3) in
the row channels, while met4 carried 27% of its capacity and every edge still
had free tracks. Four changes were tried:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (tracks)
     - result
   * - route_11
     - adjustments 0.6, 0.45, 0.2, 0.15 on met1 to met4
     - 11,372
     -
   * - route_12a
     - adjustments 0.5, 0.45, 0.1, 0.15
     - 4,729
     - setup +0.026 ns after repair on global routes
   * - route_12d
     - adjustments 0.4, 0.35, 0.05, 0.05 (tree of route_12a)
     - 1,269
     - routed with 0 violations, setup +0.027 ns, hold +0.123 ns
   * - route_12j
     - met1 at 0.3
     - 3,903
     - met2 took the overflow; dropped
   * - route_12c
     - placement density 0.56 in place of 0.62
     - 1,315
     - routed clean, setup +0.095 ns, but cclk 0.6 ns later
   * - route_12f, 12g
     - soft blockages over the four channel crossings (12g with density 0.56)
     - 2,539, 3,916
     - the logic moved into the channels beside them; dropped
   * - route_12h
     - one site of padding on the return carrier datapath's cells
     - 1,248
     - the overflow moved to the northern row channel, cclk 0.9 ns later; dropped

The adjustments of route_12d are kept. The rest of the overflow stays where
the return carrier datapath (14,300 cells) fills the east column channel and
its crossing with the southern row channel, beside the north-west corner of
the south-east macro. Its gated clock nets and the macros' pins meet there.
The global router reported the tightest area from (1780.2, 469.2) to
(1807.8, 496.8) um, at 121% of what detailed routing can fill.

Route_12 gave 5,151 tracks, 3,133 of them vertical in the east column
channel beside the middle macros, with the same settings as route_12d on a
netlist synthesized again. The detailed router finishes every trial with no
violation. The first global route is not brought to zero overflow, and the
miss stands in the pending list with this cause.

Slew margin
-----------

Sign-off's extraction of route_12 put six repaired pins just over the block's
limit at ss, where the flow's own extraction had them under it::

    fail slew/func/ss_100C_1v60: 6 pins over; worst rebuffer28726/A 0.5046 ns (at most 0.5), load_slew29576/X 0.5043 ns (at most 0.5)

The flow's copy of the constraints now sets 0.475 ns, so repair leaves 5%.
On route_13 sign-off's timing group passes every item, the slew checks
included, and the worst SRAM address pin is at 0.0696 ns in the flow's
extraction. Setup at ss rose to +0.759 ns in sign-off (+0.597 ns in the flow),
because the sharper edges shorten the critical paths, for 3,400 more setup
repair cells.

Placement repair
----------------

The setup repair of timing-driven placement adds about 18,000 buffers and
inverters (110,000 um2, 23% of the cell area) at its first pass. Run
route_12b kept only the passes below 20% overflow: the placed setup slack fell
from -0.796 ns to -2.156 ns, and detailed placement's repair put the area
back, so these buffers serve the long channel wires and stay.

Clock tree
----------

``scripts/report_clock_tree.tcl`` walks the tree from the pin. On route_11,
``cclk`` had 8,809 sinks at 11 to 14 cells from the pin. The root
``clkbuf_16`` stands at the pin on the west edge, the second level 770 um east,
and the branch point of the whole tree about 1,600 um from the pin, where
three levels of small buffers stand within 30 um of each other. 2,064
registers sit behind one clock gate, and each SRAM clock passes 10 to 13
buffers and then its gate. The leaf clusters were bound by their 60 um span,
not by their count of 24, so 2,012 leaf buffers drove about four registers
each. The tree builder reported 2,012 leaf buffers, path depths of 12 to 14
cells, a latency of 4,610.4 to 4,920.5 ps, a skew of 310.1 ps and a largest
slew at a register of 205.9 ps.

With a span of 100 um (route_12e1 on the placement of route_12a) the leaves
took 899 buffers and setup after the tree went from -0.480 ns to -0.004 ns.
On route_12 the tree builder reported 1,167 leaf buffers, path depths of 13
to 17 cells, a latency of 4,536.5 to 4,771.2 ps, a skew of 234.7 ps and a
largest slew at a register of 153.4 ps.

The stacked branch levels and the balancing of the gated branches remain: the
tree builder reaches a clock gate 2.2 ns before its last register and pads
the free branches to match. Its options give no control over the branch
points, so the insertion delay is not cut further. The inverse transform's
carry-save path of route_10, launched 0.58 ns after its capture, is no longer
among the worst. The worst path of route_12 runs from the frame counter, with
its launch 0.455 ns after its capture and +0.160 ns of slack.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_11
     - route_12
     - route_13
   * - placed setup WNS, ss (ns)
     - -0.796
     - -0.590
     - -1.041
   * - setup WNS after the tree, ss (ns)
     - -0.615
     - 0.122
     - 0.124
   * - first global route overflow (tracks)
     - 11,372
     - 5,151
     - 4,784
   * - routed setup / hold, flow (ns)
     - +0.004 / +0.143
     - +0.160 / +0.129
     - +0.597 / +0.117
   * - setup / hold, sign-off (ns)
     - +0.112 / +0.124
     - slew check failed
     - +0.759 / +0.111
   * - router violations
     - 0
     - 0
     - 0
   * - cclk latency at ss, flow (ns)
     - 4.38 to 5.32
     - 4.39 to 5.18
     - 4.41 to 5.18
   * - cclk latency at ff, flow (ns)
     - 1.58 to 1.92
     - 1.59 to 1.88
     - 1.61 to 1.88
   * - cclk skew / port skew, sign-off (ns)
     - 0.452 / 0.260
     -
     - 0.298 / 0.172
   * - worst SRAM address or mask slew, ss (ns)
     - 0.327
     - 0.068
     - 0.070
   * - clock tree cells
     - 2,377
     - 1,589
     - 1,561
   * - hold buffers
     - 2,507
     - 1,199
     - 1,444
   * - placed cells, without fill and taps
     - 74,196
     - 72,132
     - 75,505

Cells by kind on route_13 (``scripts/count_cells.tcl``)::

    kind                                  cells     area_um2
    synthesized logic and registers       40066       520709
    scan enable tree                        383         3363
    port buffers                             42          315
    SRAM pin buffers                        104         2082
    spares and their ties                  4908        47911
    clock tree                             1561        23700
    slew, load and wire repair             2280        17679
    setup repair                          24665       149990
    hold buffers                           1444         5892
    antenna repair                           52          268
    fill and taps                        142626       734798
    placed cells, without fill and taps    75505       771910

Synthesis gives 44,250 cells; timing-driven placement drops the synthesis
buffers that it replaces, and setup repair swaps about 4,000 gates for
others, so the synthesized logic counts 40,066 on the layout. The floorplan
check reads 47.2% utilization on route_13 with the taps counted.
