Power, repair cells and clock tree of release 1.0, and their recovery
=====================================================================

Release 1.0 (route_13) draws 104.3 mW in sign-off at tt_025C_1v80 with the
activity of the bench's workload run. Of the 75,505 placed cells, 24,665 are
setup repair and 1,561 the clock tree, whose registers see the clock 4.81 ns
after the pin at ss. This record first splits that power and those cells by
their cause on route_13, then gives the trials that followed and the flow
that was kept. Every trial started from the synthesized netlist of route_13
and the placement of its flow, changed one thing, and was judged at placement
(setup slack before the tree's repair, cells that placement added), after the
tree, or routed. Trial power is an estimate: sign-off's activity of route_13
is set pin by pin on the trial's layout (cells with new names take the
activity that the timer propagates to them), with the typical library and
extraction at the nominal rules. On route_13 itself this estimate gives
93.3 mW against sign-off's 92.3 mW before the 12 mW that sign-off adds for
the eight SRAMs (1.5 mW each).

Where the power goes on route_13
--------------------------------

``make report-power`` groups sign-off's table of power by cell
(``scripts/report_power_groups.tcl``) on route_13, at tt_025C_1v80 with the
workload's activity. Sign-off's figure of 104.3 mW is this total plus the
12 mW assumed for the SRAMs.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - registers
     - 8,182
     - 31.09
   * - clock tree
     - 1,561
     - 22.51
   * - clock gates
     - 24
     - 0.11
   * - setup repair
     - 24,665
     - 16.03
   * - slew, load, wire, port and SRAM pin buffers
     - 2,809
     - 1.57
   * - hold buffers
     - 1,444
     - 0.27
   * - logic
     - 31,860
     - 13.33
   * - spares and their ties
     - 4,908
     - 2.72
   * - SRAMs, by their timing view
     - 8
     - 4.67
   * - total
     -
     - 92.29

Registers and logic by unit, in mW (the logic of a unit is that in the input
cones of its registers):

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - logic
   * - rx_carrier
     - 7.54
     - 3.06
   * - tx_synthesis
     - 5.01
     - 1.85
   * - rx_analysis
     - 4.32
     - 1.81
   * - reg_file
     - 3.20
     - 0.01
   * - rx_bin_dft
     - 3.10
     - 2.68
   * - tx_carrier
     - 2.35
     - 1.67
   * - tx_bin_idft
     - 2.16
     - 1.93
   * - top-level port and carrier registers
     - 1.28
     - 0.05
   * - delay lines, eight
     - 1.83
     - 0.24

Setup repair by the connection it serves. A repair tree runs from a driver
that is not a repair cell, through buffers and inverters of the repair, to its
loads. Its length is the largest distance from the driver's pin to a load pin.
The largest rows:

.. list-table::
   :header-rows: 1

   * - driving unit
     - loading unit
     - length (um)
     - trees
     - cells
     - mW
   * - rx_carrier
     - rx_carrier
     - under 100
     - 1,819
     - 2,006
     - 0.64
   * - top level (reset tree)
     - rx_carrier and 17 more
     - 2,795
     - 1
     - 1,059
     - 0.01
   * - rx_bin_dft
     - rx_bin_dft
     - under 100
     - 964
     - 993
     - 0.72
   * - tx_carrier
     - tx_carrier
     - under 100
     - 766
     - 830
     - 0.40
   * - rx_carrier
     - rx_carrier
     - 300 to 1,000
     - 156
     - 711
     - 1.05
   * - tx_synthesis
     - tx_synthesis
     - under 100
     - 665
     - 692
     - 0.46
   * - rx_carrier
     - rx_carrier
     - 100 to 300
     - 341
     - 674
     - 0.52
   * - tx_bin_idft
     - tx_bin_idft
     - 100 to 300
     - 301
     - 586
     - 0.66

Of the 24,665 setup repair cells, 18,131 are buffers and inverters in such
trees and 5,062 are gates that repair copied or rebuilt. The trees draw about
13.6 mW, the largest shares on connections within rx_carrier (3.1 mW), from
the top-level carrier and port registers (3.4 mW, such as the transmit words
from the east pins to the delay lines in the south-west), within rx_bin_dft
(1.7 mW) and tx_bin_idft (1.4 mW). About 6,200 of the cells stand on trees
shorter than 100 um, where they split loads rather than drive long wires.
Timing-driven global placement adds 19,640 of these buffers (113,500 um2,
23.7% of the cell area) in its first repair pass, for limits of slew, load
and the clock; the tree stage's repair then removes about 4,400 and inserts
as many.

The clock tree of ``cclk`` level by level (``make report-clock-tree`` on
sign-off's parasitics; arrival at the cells' outputs, late, ns):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - where (x, y in um)
     - ss
     - ff
   * - 1
     - 1 clkbuf_16
     - 60, 1214 (the pin is at 0, 1002)
     - 0.68
     - 0.25
   * - 2
     - 1 clkbuf_16
     - 476, 1214
     - 1.16
     - 0.43
   * - 3 to 5
     - 9
     - 1279 to 1530, 1040 to 1114
     - 1.53 to 2.20
     - 0.56 to 0.82
   * - 6 to 12
     - 241
     - spreading over the die
     - 2.29 to 4.84
     - 0.84 to 1.80
   * - 13 to 16
     - 1,303
     - leaves
     - 3.82 to 5.25
     - 1.40 to 1.92

The root stands 270 um from the pin, so the pin's driver loads a long wire
(0.68 ns). Levels 3 to 5 stack within 250 um of one another near the middle
of the northern row channel. The tree then divides two ways a level, so the
leaves sit 13 to 16 cells from the pin, and the free branches are padded to
match the branches behind the clock gates, whose own trees take up to 2.5 ns.
The leaf buffers were bound by their slew aim of 150 ps at ss, not by their
count, and the 1,135 of them drove about 8 registers each.

Trials
------

The trials' timing, overflow and area stand in runs.csv as rows power_01a to
power_01q2.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - D1
     - leaf span 200 um in place of 100 um
     - 1,065 leaf buffers in place of 1,135, clock power unchanged
   * - D3
     - leaf slew aim 200 ps, at most 230 ps, at ss
     - clock 16.6 mW after the tree in place of 19.5 mW (placement estimate), tree skew 411 ps
   * - D4
     - as D3, with up to 32 registers a leaf
     - clock 16.4 mW after the tree, tree skew 286 ps; routed 89.7 mW against 93.3 mW, setup +0.226 ns and hold +0.126 ns in the flow, first global route 4,264 tracks over; kept
   * - D5, D6
     - D4 with clkbuf_4 leaves, or without clkbuf_16 in the tree
     - clock 15.8 and 16.0 mW after the tree, but 300 and 267 ps at a register at ss, over what the limit at tt allows
   * - A
     - slack given for area in placement and repair, and power recovery after the tree
     - placement added the same 23.4%; recovery left setup at -0.746 ns
   * - B
     - a lower price of speed in placement (0.3)
     - placement added the same 23.7%; the tree's repair sized more, logic 26.6 mW against 24.3 mW
   * - E
     - no repair in global placement
     - the tree's repair made up for it, logic 28.7 mW against 24.3 mW
   * - G
     - slack given for area in the tree's repair
     - logic 24.7 mW against 24.3 mW, setup +0.058 ns
   * - H
     - power recovery after the tree's repair
     - no change kept at +0.124 ns of setup slack
   * - D4R
     - D4 with recovery in the routed repair
     - no change: the routed slack of +0.236 ns stands within 1% of the period of the margin
   * - P
     - power priced with random inputs in placement and repair
     - clock 0.9 mW lower, logic 1.1 mW higher
   * - X9
     - no fanout limit
     - the same layout as D4, so no fanout limit was in force
   * - Q1, Q2
     - placement density 0.72 and 0.55 in place of 0.62
     - routed 91.2 mW and 91.7 mW against 89.7 mW
   * - F
     - regions for the banks (slot), the transforms (northern row channel), rx_carrier (east column channel) and tx_carrier (west column and southern row channels)
     - placed setup -10.6 ns, detailed placement failed 59,350 sites short in the east column channel
   * - F2
     - regions for the banks and the transforms only
     - placed setup -54.9 ns with 55,515 repair buffers; wire length 3.06 m against 2.54 m
   * - R1
     - the registers of each return loop bank held to a quarter of the east column channel
     - placement added 34.5% of the cell area in place of 23.7%, placed setup -2.42 ns, tree latency 4.50 to 4.90 ns
   * - C
     - a built trunk: the sinks split into eight regions of equal count, a driver at each region's centre, a tree of equal depth above them and a root at the pin; the tree builder makes only the leaves
     - trunk to the region drivers 1.2 to 1.5 ns at ss, region trees 1.2 to 1.9 ns; the gated branches, built apart, came up to 6.1 ns later
   * - C2, C3
     - as C, with each clock gate moved up the trunk by the delay of its own tree
     - skew 5.1 ns and 3.8 ns (1.1 ns between registers); the loop-bank gates' trees take 2.2 to 2.6 ns, and the clock repair changed no cell
   * - C4
     - a trunk to the centre of the sinks and one tree below it
     - skew 6.2 ns: the tree builder balances the branches behind gates only when it builds from the clock's source
   * - C5
     - a root buffer at the pin, then the tree from the source
     - latency 4.31 to 4.67 ns, skew 360 ps, no gain on D4
   * - C7
     - D4 with each clock gate moved to the centre of its registers before the tree
     - latency 4.41 to 4.84 ns against 4.61 to 4.89 ns, tree skew 422 ps against 286 ps; not kept
   * - C6
     - D4 with copies of the clock gates beside their registers
     - latency 4.12 to 4.44 ns, 12 gates more, routed 89.9 mW; not kept
   * - K
     - synthesis with clock gates on register enables (the kit's scan clock gate ``sdlclkp_1``), the rest unchanged
     - gates for 43 bits only (the register bridge's ``rclk`` holding registers); not taken to layout, see Power goal

Clock structure
---------------

The trunk trials show where the insertion delay comes from. A trunk of
``clkbuf_16`` cells from a root at the pin reaches regional drivers across the
die in 1.2 to 1.5 ns at ss, where the tree builder's own tree of route_13 is
at 2.3 to 2.6 ns at its sixth level. Below the drivers the tree builder needs 1.2 to 1.9 ns for
regions of 846 registers. The four return loop banks (273 registers each)
stand interleaved along the whole east column channel around the shared
carrier datapath, so each bank's gated tree spans about 1,300 by 1,200 um and
takes 2.2 to 2.6 ns below its gate. A register behind a loop-bank gate
therefore cannot see the clock before about 3.4 ns at ss, whatever the trunk,
and every free register has to wait as long. When the tree builder is given
the trunk's nets, it balances each net alone and leaves the gated branches
unbalanced, and the clock repair did not change the built trees. The trunk
stays out of the flow until the loop banks are placed by bank and the gated
branches are balanced by construction; the aim of 3.0 ns and 0.30 ns is not
met, and the kept flow's tree is the tree builder's own, with the leaves of
D4.

Kept flow: route_14
-------------------

The flow of commit 404bacd, with the leaves of D4, builds route_14 (the same
database as trial D4, byte for byte). The whole sign-off of ``make signoff``
from a clean checkout of commit 4690a71 (run signoff_06) measured it; the
table gives sign-off's figures unless it names the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - route_13 (release 1.0)
     - route_14
   * - power at the workload, tt (mW)
     - 104.3
     - 99.6
   * - clock network / sequential / combinational / macros (mW)
     - 22.6 / 33.8 / 31.2 / 16.7
     - 19.0 / 33.8 / 30.1 / 16.7
   * - by group: registers / clock tree / setup repair / logic / spares (mW)
     - 31.1 / 22.5 / 16.0 / 13.3 / 2.7
     - 31.0 / 18.9 / 15.3 / 13.3 / 2.7
   * - placed cells without fill and taps
     - 75,505
     - 73,718
   * - clock tree / setup repair / hold cells
     - 1,561 / 24,665 / 1,444
     - 1,290 / 22,592 / 1,672
   * - setup repair buffers in trees / gates copied or rebuilt
     - 18,131 / 5,062
     - 17,321 / 3,680
   * - cclk levels, pin to register
     - 13 to 16
     - 13 to 16
   * - cclk mean arrival at ss / tt / ff (ns)
     - 4.81 / 2.68 / 1.78
     - 4.94 / 2.75 / 1.82
   * - cclk earliest to latest register, flow, ss / ff (ns)
     - 4.41 to 5.18 / 1.61 to 1.88
     - 4.46 to 5.41 / 1.63 to 1.92
   * - clock skew / port register skew (ns)
     - 0.298 / 0.172
     - 0.454 / 0.162
   * - worst clock pin slew, tt (ps, at most 150)
     - 97.0
     - 135.0
   * - setup at ss / ff, func (ns)
     - +0.759 / +4.233
     - +0.453 / +4.204
   * - hold at ss / ff, func (ns)
     - +0.538 / +0.111
     - +0.528 / +0.094
   * - setup at ss, shift (ns)
     - +0.893
     - +0.609
   * - first global route over adjusted capacity (tracks)
     - 4,784
     - 4,264
   * - wire length (m) / vias
     - 3.333 / 563,038
     - 3.318 / 555,010
   * - utilization (floorplan check) / die
     - 47.2% / 2,532.76 x 1,583.04 um
     - 46.0% / the same
   * - static IR drop
     - 0.30%
     - 0.29%

Sign-off passed every check on A0 but the goal of power (SIGNOFF OPEN, 28
checks passed). The leaves at 200 ps cut the clock tree by 271 cells and its
power by 3.6 mW, and the repair behind the tree by about 2,000 cells. The
slower leaf edges widened the spread of register arrivals at ss from 0.77 to
0.95 ns in the flow and sign-off's skew from 0.30 to 0.45 ns, and setup at
ss fell from +0.76 to +0.45 ns, which stays over the +0.20 ns that the SRAM
paths' typical-only view asks. The worst clock pin stands at 135 ps at tt,
15 ps under the limit.

First global route
------------------

The first global route of the kept flow (route_14) overflows its adjusted
capacity by 4,264 tracks, against 4,784 on route_13, with 271 clock tree
cells and about 2,000 repair cells fewer in the channels. A placement density of 0.72 (Q1) brought it
to 836 tracks and setup in the flow to +0.341 ns, but the shorter spacing put
the routed estimate up by 1.5 mW, so the goal of the release kept the density
of 0.62. The detailed router finishes every trial with no violation.

Power goal
----------

No trial brought the estimate under about 89.7 mW, and sign-off measures
99.6 mW on route_14 against the goal of 93.9 mW. Registers (31 mW), the SRAMs
(16.7 mW with the assumed 12 mW) and the spares' flops on clock leaves
(2.7 mW) are fixed by the RTL and the specification, and the clock tree of
19 mW is bound by its 8,809 sinks and the slew that sign-off allows at their
pins. That leaves about 30 mW to logic and repair, where another 5.7 mW would
have to be saved.

Trial K asked synthesis to turn register enables into clock gates. Of the
8,182 register bits, the RTL's 24 clock gates already hold 2,056 (the delay
lines' control, the return loop banks and the transmit carrier banks), and
synthesis found enables for only 43 more, the register bridge's ``rclk``
holding registers, which load once a handshake anyway. Most of the other
6,083 bits are clocked in every cycle by the RTL, and the polyphase lanes and
the bin transforms take new data in nearly every cycle. The carrier datapaths
don't. ``rx_carrier`` enters a sample only while ``entry_active`` is high (4
cycles in every 8) and ``tx_carrier`` only in frame cycles 3 to 6, yet the
registers of their stages 1 to 7 were clocked in every cycle, so about half
of their clock power served no new data (corrected after this record was
first written; run record gating_01 measures it). The register
file's 839 bits are the other exception. They load only on register writes, and
synthesis of the register file alone put 819 of them behind 100 gates, but in
the whole design it took none of their enables, also with the crossing
constraints left out, with the two clocks timed as one and with its register
policy free, and the cause inside synthesis was not found. By the register file's measured share
(3.2 mW of registers, and an estimated 0.4 mW of their clock leaves), gating
them would save at most about 3.6 mW, short of the 5.7 mW needed, so the trial
was not taken to layout. A gate on the register file's synchronized access
strobe in the RTL would take that share, but the RTL is frozen for this
release.

The miss stands in the pending list with this cause.
