Clock trunk of the gated layout
===============================

Route_16 (release 1.1) met every sign-off check, but its ``cclk`` tree was the
weakest part of the hand-off: 0.923 ns of skew by sign-off's
``clock_skew_ns`` against 0.454 ns on route_14, a mean arrival of 4.97 ns at
ss and 0.280 ns of port register skew. The tree builder's own report had
given 0.385 ns. This record finds where the other 0.54 ns came from, on
route_16's databases as they stand, and then replaces the builder's tree by a
trunk built in the clock tree stage.

Cause
-----

The tree stage was replayed from route_16's placed database and timed after
each of its steps, at ss without the flow's 5% derate so that the figures
compare with sign-off's:

.. list-table::
   :header-rows: 1

   * - step
     - earliest (ns)
     - latest (ns)
     - mean (ns)
     - skew (ns)
   * - the builder's own report
     - 4.443
     - 4.828
     -
     - 0.385
   * - timer, after the builder
     - 4.490
     - 4.835
     - 4.702
     - 0.345
   * - after ``repair_clock_nets -max_wire_length 700`` (8 repeaters in 7 nets)
     - 4.565
     - 5.666
     - 4.910
     - 1.101
   * - repeaters sized to ``clkbuf_16``
     - 4.537
     - 5.392
     - 4.849
     - 0.855
   * - 8_cts as saved
     - 4.416
     - 5.258
     - 4.735
     - 0.842
   * - global routes
     - 4.650
     - 5.509
     - 4.952
     - 0.859
   * - final layout, sign-off's ss parasitics
     - 4.662
     - 5.586
     - 4.966
     - 0.924

Almost all of the skew was made in the tree stage, before any wire was
routed. The builder buffers clock wires only from about 2,200 um, and the
stage then cut its wires over 700 um with repeaters that nothing balanced
again. Each repeater adds a ``clkbuf_16`` stage of 0.32 to 0.42 ns to every
register behind it, and the branches carried 0, 1, 2 or 4 of them. The
latest registers, ``u_rx_analysis.lane0.result[0..2]`` and
``product[1][15..18]``, sat behind four stacked repeaters and moved 0.65 ns.
The earliest in sign-off, ``lane0.result[7]``, stands 27 um from
``result[2]``: the two share five stages, then one branch stays local while
the other climbs to the northern row channel, runs west to x = 159 um and
comes back down through two of the repeaters. That way round is the
builder's choice of topology, not a detour of the router.

Routing added 0.08 ns. Over the 275 clock nets longer than 200 um the routed
length is a median 1.10 times the half-perimeter of their pins, no net is
routed more than 1.2 times its estimate, and no detour round the macros or
through the east column channel shows. The upper tree (118.6 mm) lies 96% on
met3 and met4; the leaf nets (130.7 mm) lie 70% on met1 and met2 for their
last stretch to the register pins.

The estimate does not use ``set_wire_rc -clock -layer met3``: once the slow
extraction rules are read they replace it. Per micron the estimate then
gives about half the resistance and 55 to 75% of the capacitance that
extraction finds on met3 and met4:

.. list-table::
   :header-rows: 1

   * - source
     - R (ohm/um)
     - C (fF/um)
   * - estimate, horizontal
     - 0.229
     - 0.155
   * - estimate, vertical
     - 0.296
     - 0.118
   * - extracted met3
     - 0.435
     - 0.215
   * - extracted met4
     - 0.489
     - 0.198

On whole nets the gap is smaller (extracted R 1.11 and C 1.09 times the
estimate for the median long net), since the estimate's Steiner trees are
longer and it adds fixed pin terms. This explains the 0.08 ns of routing and
none of the 0.5 ns of the repeaters. Evening the tree out with the router's
clock repair after the repeaters recovered only 0.08 ns (0.778 ns), and the
builder with its own buffer distance of 700 um reached 0.299 ns at 1.1 ns
more latency, after which the 700 um repair found the same seven wires again
(0.938 ns).

The picture runs/clock_01_route_16.png shows that tree over the layout,
drawn by ``scripts/clock_tree_picture.tcl`` (``make clock-picture``) on
route_16's final DEF: nets by level from the root, the root and the cells of
the first levels with at most four cells each (T2 to T5), the gates and
their copies (G) and the leaf buffers (+).

Trunk
-----

The clock tree stage now builds the trunk of ``cclk`` itself
(flow/clock_trunk.tcl). The loads of ``cclk``, after the gate copies of
gating_02, are split in halves by weight along the longer side of their box
four times, a gate weighing as many as the registers behind it. Each of the
16 parts gets a region driver at the load nearest its weighted centre. The
root, a ``clkbuf_16`` at the pin, drives four quadrant cells, each placed
midway between its two pairs of region drivers, and each quadrant cell drives
four region drivers, so that every register is three trunk cells from the
pin. The trunk nets have a rule of twice the width and spacing on met3 and
met4, and they and their cells are kept from later repair.

The tree builder then makes the tree behind each gate first, and afterwards
the tree of the free registers below each region driver, while the gates
are held off the region nets; the gates then take the clock straight from
their region driver. Each load of a region driver starts a branch, and a
branch that reaches its registers before the latest branch gets clock delay
cells at its input (``cclk_trim_*``, from ``clkbuf_2`` to
``clkdlybuf4s50_1``, at most three in a row), chosen by the kit's delay at
ss and corrected over eight passes by the measured arrivals. The branches
are evened out again on the global routes, before the repair rounds; the
router's own clock repair, which the repair rounds ran before, is dropped.
The registers' clock leaves and the builder's settings are unchanged.

Trials
------

Each trial ran the clock tree stage, and most also the route stage, on the
placed database of route_16. The arrivals are late ``cclk`` arrivals at ss
on the flow's own extraction without the derate, earliest to latest and
mean over all 8,815 register and macro clock pins, the same set that
sign-off's ``clock_skew_ns`` and ``clock_latency_ns`` read; route_16 gave
4.590 to 5.479 ns, mean 4.889 ns by this measure (sign-off 4.662 to 5.586,
mean 4.966).

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - trial
     - change
     - result
   * - T1
     - binary trunk, a cell at every split, regions built by the tree builder with their gates
     - region drivers at 2.9 ns; the builder took each region's gates down to its leaves, regions reached 4.0 to 5.4 ns
   * - T3, T4
     - root drives four quadrant cells, each four region drivers; gates straight on the region drivers, free registers built apart
     - region drivers at 2.5 ns, registers 2.9 to 5.5 ns unbalanced, mean 3.96 ns on the estimate
   * - T5
     - T4 with trim cells at the branch inputs, target moving with the latest branch
     - the target ran away from 4.81 to 5.64 ns as trimmed branches overshot; fixed target kept
   * - T6
     - T5 without the repeaters that cut clock wires over 700 um, routed
     - 4.314 to 4.800 ns, mean 4.490 ns; the root net reached 0.99 ns of slew at ss on the routes
   * - T7
     - T6 with twice the width and spacing on the root and quadrant nets
     - root net 0.48 ns of slew; 4.317 to 4.945 ns, mean 4.557 ns; region nets 0.50 ns of slew
   * - T9, T10
     - a cell at every split (16 and 32 regions), rule on every trunk net
     - region drivers reached 0.5 ns later; branches balanced at 5.28 and 5.41 ns; not kept
   * - T11
     - T7 structure with the rule on the region nets, trims again on the global routes
     - gates downsized by repair after trimming; branches 4.66 to 5.01 ns on global routes
   * - T13
     - T11 with the gates kept from repair, trim chains chosen whole, fixed target
     - 4.379 to 4.660 ns, mean 4.511 ns, skew 0.282 ns; flow setup +0.393 ns, hold +0.112 ns
   * - T15
     - T13 with the builder held to ``clkbuf_8`` and smaller below the region drivers
     - 4.479 to 5.679 ns, 2,051 hold buffers, 155,699 um2 of setup repair; not kept
   * - T16
     - T13 with three times the width on the trunk rule
     - setup -0.287 ns on the global routes, under the flow's limit of -0.2 ns; not kept
   * - T17 to T22
     - T13 with ``clkbuf_4`` leaves (T17), smaller root buffers of the builder (T18), the rule off the region nets (T19), a middle cell at the centre of the quadrant cells (T20), trunk nets held to met3 and met4 (T21, T22)
     - by the flow's extraction the root net kept 1.0 to 1.05 ns of slew at ss in every one, and the middle cell's net 0.82 ns; T17 was taken to sign-off (below)
   * - T23
     - T13 with a feed cell midway from the root to each quadrant cell
     - root and quadrant nets within the limit; 4.402 to 4.728 ns, mean 4.589 ns, skew 0.326 ns; region nets of the gates reached 0.55 ns of slew; 1,972 hold buffers
   * - T24
     - T23 with the builder's root buffers at ``clkbuf_8``
     - 4.490 to 4.976 ns, mean 4.715 ns; 2,135 hold buffers and 156,093 um2 of setup repair; not kept
   * - T25
     - T23 with each gated branch that lacked 0.3 ns or more taken from the net of its region's tree nearest in time within 250 um
     - 88 of 162 branches moved, trim cells down from 277 to 110; the moved branches left the trimmed set unbalanced, 3.636 to 5.183 ns, skew 1.547 ns; 2,239 hold buffers; not kept
   * - T26
     - T25 with the moved branches kept in the trimmed set
     - 119 trim cells; branches at 4.454 to 5.650 ns after trimming, since gates taken from leaf nets slowed those leaves past the target; stopped before routing

Repair aimed at sign-off
------------------------

The router's guide offers an aim at sign-off's reading of timing (tables on
extracted wires, no coupling), which all its steps and reports then take.
Trial T8 ran the whole flow from global placement with that aim on the
structure of T7 and was compared with T7 by ``scripts/count_cells.tcl``:

.. list-table::
   :header-rows: 1

   * - figure
     - T7, the flow's own timing
     - T8, aimed at sign-off
   * - setup repair cells
     - 23,632 (141,052 um2)
     - 24,326 (152,630 um2)
   * - slew, load and wire repair
     - 2,155 (17,553 um2)
     - 2,199 (19,165 um2)
   * - hold buffers
     - 2,111 (8,857 um2)
     - 1,626 (10,651 um2)
   * - placed cells without fill and taps
     - 77,147 (781,449 um2)
     - 77,140 (801,191 um2)

The aim made setup repair 8% larger in area, not smaller, so the flow keeps
its own timing. The power of the repair cells was not measured for T8,
since the trial was dropped on its area; route_16's setup repair cells drew
15 mW by sign-off's power table (run record gating_02).

The picture runs/clock_01_trunk_t17.png shows the trunk of trial T17 by the
same script: the root at the pin, the four quadrant cells (T2), the sixteen
region drivers (R) and the gates with their copies (G).

Sign-off's figures of the trunk
-------------------------------

Sign-off was run in part on two of the routed trials (``signoff run`` with
``--only``, each alone). T13 first stopped in the power check, because the
trunk's nets carried the names of their cells, which the gate-level netlist
reader refuses; the nets are now named ``clknet_*``, and the power of T13 was
measured on a copy with renamed nets. T17 is T13 with ``clkbuf_4`` as the
builder's leaf buffer, since its trees below the region drivers had taken
``clkbuf_16`` for 817 of 1,351 leaves.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route_16
     - T13
     - T17
   * - setup at ss
     - +0.580 ns
     - +0.431 ns
     - +0.220 ns
   * - hold at ff
     - +0.108 ns
     - -0.007 ns (three SRAM data inputs)
     - +0.102 ns
   * - ``clock_latency_ns`` (mean at ss)
     - 4.965
     -
     - 4.399
   * - ``clock_skew_ns``
     - 0.923
     -
     - 0.477
   * - port register skew
     - 0.280 ns
     -
     - 0.230 ns
   * - clock pin slew at tt
     - 129.9 ps
     - within 150 ps
     - 198.6 ps at 124 of 8,888 pins (fails)
   * - slew at ss (limit 0.5 ns)
     - met
     -
     - 1.088 ns at the quadrant cells' inputs (fails)
   * - power at the workload
     - 93.61 mW
     - 96.79 mW
     - 94.74 mW

Trial T23, with the feed cells, was taken to sign-off's electrical, clocks
and power checks as well (``--only``, alone): ``clock_latency_ns`` 4.456,
``clock_skew_ns`` 0.343, port register skew 0.090 ns and clock pin slew
138.4 ps at tt, all clock checks passing, but 23 pins over the 0.5 ns slew
limit at ss (0.524 ns at worst, on gate outputs and the roots of their trees
where the region nets reach far gates) and 97.22 mW of power.

By sign-off's power table, against route_16: the trunk cells draw 1.37 mW
and the 283 to 300 trim cells 1.53 to 1.57 mW; the 163 root buffers that the
builder puts on the gated and region trees draw 2.5 to 2.8 mW (1.5 mW for 131
on route_16); the leaves of T17 draw 10.8 mW against 12.2 mW, the levels
between root and leaves 3.9 mW against 6.0 mW; slew and load repair on data
nets draws 2.2 mW against 1.15 mW, which was not traced to its cause. The
trim cells also lengthen the part of each clock path that no other branch
shares, so the 5% derate weighs on more of it: hold buffers rose from 1,436
to 1,781 (T13) and 1,810 (T17), and setup at ss fell to +0.22 ns on T17.

What limits the trunk
---------------------

The pin of ``cclk`` is on the west edge at y = 1,034 um, and the east
quadrants lie 1,800 um away. The root at the pin drives 0.63 pF of wire to
the four quadrant cells, which no ``clkbuf_16`` drives within the 0.5 ns
slew limit; the wider rule lowered resistance but not the load, and a middle
cell at the centre of the four (T20) reached 0.82 ns as well. A trunk that
meets the limit needs a repeater in every branch of its first levels, which
puts the region drivers later: with a feed cell midway to each quadrant
cell (T23) the root net met the limit and the mean arrival rose to 4.59 ns
on the flow's extraction, while the nets from the region drivers to their
gates reached 0.55 ns in turn. The target of 4.0 ns mean arrival was not in
reach by this structure. Skew came to 0.28 ns on the flow's extraction and
0.48 ns by sign-off, above the target of 0.30 ns, and the power goal was
missed by 0.8 mW at best.

Result
------

The trunk is not kept. The flow returns to the tree of route_16 (release
1.1), which is signed off, and the trunk's code stays in the history
(commit 8b99270) for a next attempt, whose first steps follow from this
record: the feed cells of T23 and a split of the region nets that reach far
gates, the trim delay cut by taking short gated trees and SRAM gates from a
level of their region's own tree, which shares more of the clock path with
the registers than a chain of delay cells (T25 cut the trim cells by 60%,
but must then keep balancing the moved branches), and the slew and load repair of
data nets compared net by net with route_16.
The attempts at the clock tree of the gated layout are now the builder's tree
with a built trunk in run power_01, the gate placement and copies of
gating_01 and gating_02, and this trunk; route_16's tree stays the best that
meets every sign-off check, at 0.923 ns of skew and 4.97 ns of mean arrival.

Not run: a whole sign-off of any trial, the A1 change on a trial, and
release runs of a release 1.2.
