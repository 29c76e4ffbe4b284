Clock tree and area of the gated layout
=======================================

The first layout of the gated RTL, route_15 (run record gating_01), met the
power goal at 92.8 mW and passed sign-off on both steppings, but filled 47.6%
of the core against the floorplan check's band of 46% +/- 1.5 points, and its
clock tree was later and wider than route_14's: a mean ``cclk`` arrival of
6.02 ns at ss against 4.94 ns, 0.951 ns of skew against 0.454 ns and 0.475 ns
of port register skew against 0.162 ns. This record finds the causes on the
placed database of route_15, which stays as it was, and changes the clock
tree stage. The result is run route_16.

Causes
------

The gated groups. Each of the 39 clock gates of registers drives one net to
all of its registers, and the registers of one group lie across half the die:
the four loop banks of ``rx_carrier`` span x 1,300 to 2,516 um and y 132 to
1,443 um each, stages 5 to 7 about 900 x 1,100 um, a delay line's control up
to 700 um and a register page 500 x 600 um. Behind each gate the tree builder
builds a tree across that area, 2.5 ns deep at ss by its own estimate
(it reports that ``cclk`` reaches a gate 2,492 ps before its last register),
and it balances the free registers against those trees by reaching the gates
early and the rest late. The trunk of route_15 runs 2.6 ns from the pin to
the first branch.

The unit region. The inverse transform's cells are held to a region at the
west end of the northern row channel (5.5 to 885.2 um by 1,011.3 to
1,210.6 um) in global placement, and the region stayed in the database to the
end. A region of the placer keeps out every cell that joins no group, so the
tree's cells and every repair buffer of the transform's nets were legalized
in a band along the region's edge, while the region itself was about 30% full.
On route_15 the band above the region held 341 setup repair cells, 141 slew
repair cells and 73 leaf buffers of the tree, and the root buffer of ``cclk``
stood there too, 220 um from its pin. In trial X2 below, the scan link
out of a spare flop inside the region went through 27 buffers along that
edge and reached 0.591 ns of slew at ss, over the limit of 0.5 ns.

The scan chains. After the tree the flops of a chain were put in order leaf
by leaf, the leaves in the order in which the chain first met them. A leaf
reached again later in the chain then joined its flops to a leaf far away:
on route_15 the scan links measured 244 mm in all, 54 of them over 200 um and
the longest 1,656 um, each with its own repeaters and hold buffers.

The root and the trunk. The port's driver of ``cclk`` (a ``buf_2`` by the
constraints) reached the root buffer 360 um away with 0.56 ns of slew at ss
in trial X2, and the repeaters that break the long clock wires were
sized to ``clkbuf_16`` only where the repair had picked a clock buffer; the
``buf_8`` and ``buf_12`` among them stayed.

Trials
------

Each trial ran the clock tree and route stages, from the placed database of
route_15 or from its scan-stitched database where the trial changed the
detailed placement. The arrivals are those of ``make report-clock-tree`` on the
flow's own extraction at ss, earliest to latest register of ``cclk``; the area
is the placed cells without fill and taps by ``scripts/count_cells.tcl``; the
setup slack is the flow's own after routing. Route_15's arrivals by the same
report on sign-off's parasitics were 5.93 to 6.93 ns, with 778,434 um2 of
cells and 2,696 hold buffers. Power is sign-off's (``signoff run --only
electrical,slack,clocks,power``), where it was run.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 12 10 18

   * - trial
     - gate copies
     - arrival at ss (ns)
     - cells (um2)
     - hold buffers
     - result
   * - X2: a copy of each gate for parts of at most 96 registers within
       400 um (half-perimeter of their box)
     - 271
     - 4.88 to 5.55
     - 780,303
     - 1,139
     - 94.5 mW; slew 0.591 ns on a spare flop's scan link; setup +0.312 ns
   * - X1, X3: parts of at most 32 within 200 um and 64 within 250 um, the
       copies sized to drive their registers directly
     - 536, 426
     - 5.14 to 6.28, 4.55 to 5.97
     -
     -
     - skew of 1.1 and 1.4 ns: gates as leaves balance worse than buffers
   * - Y1: X2 with the root buffers at their pins, every clock wire
       repeater sized as the root cell, and the chains by nearest leaf
     - 271
     - 4.78 to 5.33
     - 767,816
     - 1,248
     - 93.5 mW; slew 0.515 ns on a spare flop's scan link by the region;
       setup +0.109 ns
   * - Y3: Y1 without the tree's evening out on the global routes
     - 271
     - 4.47 to 5.29
     - 770,215
     - 1,086
     - more skew; the evening out stays
   * - Z1: Y1 with the region lifted before detailed placement
     - 271
     - 3.35 to 4.71
     - 759,933
     - 535
     - the tree builder's estimate of 0.36 ns of skew became 1.3 ns on the
       routes, the east half 0.7 ns behind the west
   * - W1: Y1 with the region lifted after the tree is built
     - 271
     - 4.31 to 5.16
     - 769,796
     - 1,025
     - no slew miss; setup +0.347 ns in the flow
   * - W2: W1 without gate copies
     - 0
     - 5.31 to 5.95
     - 783,299
     - 3,276
     - area over route_15's
   * - W3: W1 with parts of at most 256 registers within 800 um (kept,
       route_16)
     - 99
     - 4.40 to 5.28
     - 766,027
     - 1,436
     - 93.6 mW; electrical, slack and clocks pass; setup +0.580 ns
   * - W3 with the tree evened out once more on the detailed routes
     - 99
     -
     -
     -
     - the round was undone by the tree builder itself (no gain)

Copies of the gates make the gated trees short and the whole tree
shallower, but each copy's clock pin switches in every cycle (about 3.6 uW a
copy at tt) and the tree above the copies runs free. The 271 copies of X2 and
Y1 drew 1.0 mW in the gates and W3's 99 copies 0.36 mW, while W3's clock tree
drew 1.4 mW more than route_15's and Y1's 0.7 mW more. Y1 met the power goal
with 0.4 mW in hand, but left setup at +0.109 ns at ss, under the +0.20 ns
that route_14 and release 1.0 keep, and a slew miss beside the region. W3
meets the power goal with 0.3 mW in hand, setup with +0.58 ns and every
electrical limit.

The change
----------

``flow/cts.tcl`` now, before the tree:

* copies each clock gate of registers for parts of its registers: the clock
  pins are split in halves along the longer side of their box until a part
  has at most 256 pins within 800 um of half-perimeter
  (``gate_copy_size`` and ``gate_copy_span`` in ``flow/settings.tcl``); each
  copy is the same cell on the same clock, enable and test enable, at the
  mean place of its part, and the first part keeps the netlist's gate. SRAM
  clock gates are not copied;

and after the tree:

* moves each root buffer to its clock pin (legalizing puts that of ``cclk``
  at the region's edge beside the pin);
* sizes every repeater of a clock wire to ``clkbuf_16``, whatever buffer the
  repair picked;
* lifts the unit regions, so that the repairs that follow may place their
  buffers beside their pins;
* puts each scan chain in order leaf by leaf, the next leaf being the one
  whose box lies nearest to the chain's end so far, and the flops of a leaf
  nearest first.

Sign-off's equivalence and structure checks prove the copies (trial W3:
``signoff run --only structure,equiv`` passed before the whole run).

Before and after
----------------

Route_14's figures are those of its whole sign-off (signoff_06), route_15's
of signoff_08 and route_16's of signoff_10, the whole sign-off from a clean
checkout of commit b1c1793: power at tt with the workload's activity, timing
on extracted parasitics. The earliest and latest register arrivals are those
of ``make report-clock-tree`` on sign-off's parasitics of each layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route_14
     - route_15
     - route_16
   * - power (mW)
     - 99.6
     - 92.8
     - 93.6
   * - of it clock network, registers, logic, SRAMs (mW)
     - 19.0, 33.8, 30.1, 16.7
     - 18.8, 26.9, 30.4, 16.7
     - 20.2, 26.8, 29.9, 16.7
   * - setup at ss, func and shift (ns)
     - +0.453, +0.609
     - +0.691, +0.905
     - +0.580, +0.735
   * - hold at ff (ns)
     - +0.094
     - +0.106
     - +0.108
   * - ``cclk`` mean arrival at ss, tt, ff (ns)
     - 4.94, 2.75, 1.82
     - 6.02, 3.34, 2.18
     - 4.97, 2.77, 1.83
   * - ``cclk`` earliest to latest register at ss (ns)
     - 4.98 to 5.45
     - 5.93 to 6.93
     - 4.90 to 5.87
   * - cells from the pin to a register
     - 13 to 16
     - 15 to 19
     - 11 to 15
   * - clock skew, port register skew (ns)
     - 0.454, 0.162
     - 0.951, 0.475
     - 0.923, 0.280
   * - worst clock pin slew (ps, limit 150)
     - 135.0
     - 136.8
     - 129.9
   * - clock tree cells, gate copies, hold buffers
     - 1,290, 0, 1,672
     - 1,872, 0, 2,696
     - 2,071, 99, 1,436
   * - cells without fill and taps, synthesized
     - 73,718, 44,242
     - 78,473, 45,347
     - 76,473, 45,347
   * - utilization of the core outside the macros
     - 46.0%
     - 47.6%
     - 46.9%
   * - first global route overflow (tracks)
     - 4,264
     - 2,464
     - 1,599
   * - static IR drop
     - 0.29%
     - 0.26%
     - 0.27%

The utilization is back in the floorplan check's band (46% +/- 1.5 points),
and the power goal is met with 0.3 mW in hand. Against route_15 the tree is
four levels shallower and 1.05 ns earlier at ss, its skew 0.03 ns lower and
its port register skew 0.20 ns lower, and 1,260 fewer hold buffers serve it.
The clock network draws 1.4 mW more than route_15's, as the copies move the
gating point down the tree.

Open
----

The tree is not yet as good as route_14's, which the gating change was to
keep: its mean arrival at ss is 0.03 ns later (4.97 against 4.94 ns), its skew
0.923 ns against 0.454 ns, and its port register skew 0.280 ns against
0.162 ns, all within sign-off's checks. The latest registers of route_16 hang
on branches that the tree builder lengthened on purpose to meet the far east
of the die: the clock of ``u_rx_analysis.lane0.result[0]``, one of the
latest registers, 380 um from the die's west edge, passes 14 cells whose
wires run 5.8 mm over the die, and the
builder's estimate of 0.38 ns of skew became 0.92 ns on the routes. Evening
the tree out again on the detailed routes was tried once and undone by the
tree builder. A tree with fewer copies draws less in the gates but more in
the deeper gated trees; the goal leaves 0.3 mW for either.
