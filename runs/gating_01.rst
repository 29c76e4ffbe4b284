Clock gates on registers that load no new data
==============================================

Release 1.1's layout route_14 drew 99.6 mW at the workload against the goal of
at most 93.9 mW (run signoff_06), after the layout trials of run record
power_01 had gained what the clock leaves and the tree could give. That record
took the registers (31 mW) as fixed by the RTL. Read against the RTL, they are
not: the shared carrier datapaths take a carrier sample in only four cycles of
every eight, and the register file changes only on a register write, yet the
registers of both were clocked in every cycle. Nearly all of a register's
power here is its clock pin's (3.9 uW a bit at tt with no data change, 4.4 to
5.4 uW with it), so a register clocked for no new data wastes most of its
share, and the clock leaves behind it too.

Loads by group on route_14
--------------------------

``make report-register-loads`` traces the bench's workload run on the RTL and
counts, for each group of registers in sign-off's power table, the cycles in
which at least one bit of the group takes a new value. The power is sign-off's
of route_14 at tt (signoff_06), and the load fraction is over the whole run
(4,532 cycles from reset). A load counts a change of value, so an idle stage
that takes the previous stage's idle value counts as loaded.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - group
     - bits
     - route_14 mW
     - route_14 loads
     - route_15 mW
     - route_15 loads
   * - ``rx_carrier`` stages 1 to 7
     - 1,311
     - 6.11
     - 0.57 to 0.75
     - 3.44
     - 0.45 to 0.57
   * - ``rx_carrier`` stage control, banks, loop state
     - 1,280
     - 1.41
     - 0.06 to 0.99
     - 1.44
     - the same
   * - ``tx_carrier`` stages 1 to 7
     - 389
     - 1.98
     - 0.40 to 0.68
     - 1.02
     - 0.33 to 0.40
   * - ``tx_carrier`` stage control and banks
     - 185
     - 0.36
     - 0.07 to 1.00
     - 0.35
     - the same
   * - ``reg_file`` pages (global, four return, four transmit)
     - 819
     - 3.56
     - 0.002 at most
     - 0.005
     - the same
   * - ``reg_file`` sticky status and the rest
     - 20
     - 0.08
     - 0
     - 0.08
     - 0
   * - bin transforms (``rx_bin_dft``, ``tx_bin_idft``)
     - 1,107
     - 5.25
     - 0.998
     - 5.22
     - 0.998
   * - polyphase lanes (``rx_analysis``, ``tx_synthesis``)
     - 1,779
     - 9.30
     - 0.73 to 1.00
     - 9.24
     - the same
   * - delay lines, eight
     - 860
     - 1.83
     - 0.498
     - 1.83
     - 0.498
   * - register bridge, frame timer, resets, top level
     - 432
     - 1.58
     - 0.33 to 1.00
     - 1.58
     - the same
   * - spare flops (no trace)
     - 699
     - 2.72
     -
     - 2.72
     -
   * - all registers
     - 8,881
     - 33.76
     -
     - 26.92
     -

The bin transforms and the polyphase lanes take new data in nearly every
cycle, and the delay lines' control is behind its own gates already, so only
the carrier datapath stages and the register file's pages were worth a gate.
Together they held 11.7 mW of register power, and a gate that is off for half
of the cycles saves about half of a register's clock pin power and the same
share of the clock leaves behind it.

The change
----------

Each of the seven stages of ``rx_carrier`` and ``tx_carrier`` got a
``clock_gate`` enabled by the ``stage_active`` bit of the stage before it,
and stage 7, which holds the outputs, also in the cycle after its last
sample, so that the outputs are cleared in idle cycles as before. Each page
of the register file got a gate enabled by a write to that page. That is 23
gates, each with ``scan_en`` on its test enable. All twelve bench runs pass
unchanged on the RTL, and the A1 patch applies with the same content and its
bench passes. ``make proof-gates`` proves each unit equal to its previous
revision at its outputs (rx_carrier in 147 s, tx_carrier 23 s, reg_file
22 s), each with a control that the same proof finds different
(tests/gate_proofs). The review of the change, rows R15 to R20 of the design
review, found no functional fault. Its layout findings are answered below.

The clock tree
--------------

The gated groups are wide. The stages of ``rx_carrier`` lie along the
channels of the whole eastern half of the die (x from 1,589 to 2,516 um, y
from 167 to 1,332 um for stage 7), and the register file pages over 400 to
600 um. Each gate therefore drives a tree of its own across that area, and
the tree builder balances the free branches against them. The trials below
were made on the placed database of route_15 and judged first by the tree
builder's estimate of latency and skew at ss, then routed.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - tree
     - estimate at ss
     - result
   * - gates left where placement put them
     - 5.26 to 5.89 ns, skew 636 ps
     - not routed
   * - each gate at the mean place of its registers
     - 4.77 to 5.06 ns, 293 ps
     - routed: 91.6 mW, setup +0.286 ns, but 16 clock pins over the
       0.5 ns slew limit at ss, on gated tree nets up to 1,400 um long
   * - each gate at its clock pin nearest that mean (design review R18)
     - 4.63 to 5.22 ns, 589 ps
     - setup 1.9 ns short after global routing
   * - gates at their nearest clock pin, copied by the tree builder where it
       can prove the copies
     - 5.00 to 5.42 ns, 424 ps
     - not routed
   * - longest tree wire 200 um, with or without copied gates
     - 9.0 to 10.2 ns
     - not routed
   * - mean place, repeaters on clock wires over 500 um
     - as the mean place
     - setup 0.34 ns short after global routing
   * - the same over 650 um
     - as the mean place
     - setup 0.08 ns short after routing
   * - the same over 800 um
     - as the mean place
     - four pins at 0.541 ns at ss
   * - the same over 700 um
     - as the mean place
     - two pins at 0.501 ns at ss, behind a ``clkbuf_2`` repeater
   * - over 700 um, repeaters sized as ``clkbuf_16`` (kept, route_15)
     - as the mean place
     - electrical and slack pass; 92.8 mW

Design review R18 asked for the nearest clock pin because the mean can fall
inside a macro. It was tried, and the mean was kept for the skew; the flow
prints the farthest clock pin from its gate (1,206 um on route_15). R19 is
taken as asked: the SRAM clock gates stay beside their macros, and the SRAM
pin buffers are held while the moved gates are legalized.

``make report-clock-tree`` splits the registers of ``cclk`` by branch, with
their levels and the arrival of the clock at their pins (extracted
parasitics of sign-off, ns):

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 32 32

   * - branch
     - registers
     - levels
     - ss, least, mean, most (spread)
     - ff, least, mean, most (spread)
   * - route_14 free
     - 6,744
     - 13 to 16
     - 4.975, 5.168, 5.376 (0.401)
     - 1.822, 1.916, 1.976 (0.155)
   * - route_14 gated
     - 2,056
     - 13 to 16
     - 5.040, 5.263, 5.452 (0.412)
     - 1.839, 1.916, 1.973 (0.134)
   * - route_15 free
     - 4,232
     - 15 to 19
     - 5.934, 6.335, 6.869 (0.935)
     - 2.175, 2.310, 2.492 (0.318)
   * - route_15 gated
     - 4,575
     - 15 to 18
     - 5.971, 6.315, 6.933 (0.962)
     - 2.141, 2.271, 2.471 (0.330)

The tree of route_15 is deeper and later than route_14's. Its root now lies
at (1,850, 567) um, beside the return datapath's gates, 2.6 ns from the pin,
where route_14's first branch stood at (1,545, 1,045) um after 1.6 ns, and
the gated trees of ``rx_carrier`` stages 5 to 7 set the latest arrivals. So
the tree misses the aim of being no worse than route_14's. Sign-off still
passes its clocks check, setup rose to +0.691 ns at ss and hold stays at
+0.106 ns at ff. Shorter gated trees would need the datapath's registers of
one stage to sit together, which placement doesn't do for a shared datapath
that feeds four banks.

Stepping A1 on route_15
-----------------------

The first attempt of ``make a1-eco`` on route_15 failed. The clip flag taps
``sticky_rd_sel``, whose driver is an ``and3b_1``, and its net reached
0.519 ns at ss with the tap's wire. The next pass held the hops from that
cell to 44 um, and no free inverter lay so close. The change now takes a
kept net's signal after a buffer or inverter of four drives or more on the
net where its own driver is smaller (here the ``inv_6`` that repair put
beside it, taken with its inversion counted). The change then ends in its
fifth pass: the hold takes 28 gates, the clip flag 27 gates and one flop.

Before and after
----------------

Route_14's figures are those of its whole sign-off (signoff_06), route_15's
those of the whole sign-off signoff_08 from commit b027a0e, power at tt with
the workload's activity, timing on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0, route_13
     - route_14
     - route_15
   * - power (mW)
     - 104.3
     - 99.6
     - 92.8
   * - of it clock network, registers, logic, SRAMs (mW)
     -
     - 19.0, 33.8, 30.1, 16.7
     - 18.8, 26.9, 30.4, 16.7
   * - setup at ss, func and shift (ns)
     - +0.759, +0.893
     - +0.453, +0.609
     - +0.691, +0.905
   * - hold at ff (ns)
     - +0.111
     - +0.094
     - +0.106
   * - ``cclk`` mean arrival at ss, tt, ff (ns)
     - 4.81, 2.68, 1.78
     - 4.94, 2.75, 1.82
     - 6.02, 3.34, 2.18
   * - clock skew, port register skew (ns)
     - 0.298, 0.172
     - 0.454, 0.162
     - 0.951, 0.475
   * - worst clock pin slew (ps, limit 150)
     - 97.0
     - 135.0
     - 136.8
   * - clock tree cells, hold buffers
     - 1,561, 1,444
     - 1,290, 1,672
     - 1,872, 2,696
   * - cells without fill and taps, synthesized
     - 75,505, 44,242
     - 73,718, 44,242
     - 78,473, 45,347
   * - first global route overflow (tracks)
     - 4,784
     - 4,264
     - 2,464
   * - static IR drop
     - 0.30%
     - 0.29%
     - 0.26%

The power goal is met by 1.1 mW. The registers lost 6.8 mW and the clock
network 0.2 mW: the gated leaves toggle half as often, but the gated trees
span the channels and took 582 more clock cells. Logic rose by 0.3 mW with the
1,024 more hold buffers that the later, wider tree needed. The first trial
layout, without the repeaters on the clock wires, drew 91.6 mW.

Open
----

The clock tree is worse than route_14's, against the aim of this change:
insertion 6.02 ns against 4.94 ns at ss, skew 0.951 ns against 0.454 ns, and
port register skew 0.475 ns against 0.162 ns, all within sign-off's limits.
The gated trees span the eastern channels, and the tree builder balances the
free branches against them from a root beside the return datapath's gates.
Moving the gates to their nearest clock pin, letting the tree builder copy
them (routed once more with setup +0.035 ns in the flow, and not measured
further) and leaving them where placement put them were tried and gave no
better tree. The worst clock pin slew stays under the limit at 136.8 ps.
