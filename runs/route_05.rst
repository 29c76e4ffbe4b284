Repair rounds that must gain, and a clock net round a macro
===========================================================

These runs took the placement of place_05 (run a2, on the netlist of
route_04) through routing. Its first global routes met setup (+0.014 ns) and
missed hold by 7 ps at ff, with no gcell edge short of free tracks.

Repair on global routes
-----------------------

The route stage of route_04 repaired in two rounds, each closed by an
incremental global route. On this placement (run a2, where the first round
left out ``repair_clock_tree``) the rounds lost what the first routes had. The second round reached +0.093 ns on its own estimate, and its
incremental route then led one net of the register read path round the
crowded mouth of the eastern column channel::

    2    0.563    0.651    0.374    7.992 v rebuffer23532/Y (sky130_fd_sc_hd__clkinv_8)
    1    0.006    0.131    2.712   10.703 v _041067_/X (sky130_fd_sc_hd__and3_1)
                                    -0.638   slack (VIOLATED)

The driver stands at (1544, 1009) um and the load at (1531, 549) um, 460 um
apart, and its routes ran several times that (0.56 pF). The congestion report puts
most demand over adjusted capacity in the row channels beside the column
channel mouths, at (900 to 1000, 450 to 500), (1500, 1000) and (1750, 450 to
500) um, next to where route_03 found its crowded area.

The clock tree repair was not the cause. Run b of place_05, routed once with
``repair_clock_tree`` and once without, started setup repair at -1.52 ns (806
ends) and -1.60 ns (745 ends), and ended at -0.79 and -0.68 ns.

Each round on global routes is now a trial. It is kept only if it brings setup
and hold nearer their margins (0 and 0.1 ns), or setup alone on a tie, and is
otherwise taken back with its wiring. After detailed routing, a repair on
extracted wires (slow rules) mends hold, slew and load, routes again and
drops any round that loses.

Clock nets round a macro
------------------------

With the repair settled, the routed layout met setup and hold, but three leaf
buffers of ``clknet_12_2__f_cclk`` saw 0.51 ns of slew against the limit of
0.5 ns. The net's driver stands at (203, 528) um in the southern row channel
and three of its loads at (160 to 254, 1200) um in the inverse transform's
region, with the west macro column between them. Its route ran 1,779 um. The
tree builder and the placement estimate both took it straight over the macro,
where the slews stayed under 0.37 ns.

A trial rule in the tree stage gave such loads a ``clkbuf_16`` beside the
macro, halfway along the route round it, for any clock net whose driver and
some loads lie on opposite sides of a macro. On this placement one net
qualified, and its buffer went to (708.6, 779.2) um. On global routes the
worst input slew of a clock buffer fell from 0.54 to 0.40 ns, and the routed
layout (run a6) had no pin over a limit.

The rule was withdrawn. On a later placement of the new netlist (with a
buffer on every port, see route_06) it fired on five nets, four of them
behind clock gates, and the added buffers made leaves up to 0.35 ns later
with nothing to balance them. The same placement gave, after the tree and its
repair, -1.276 ns and a TNS of -240.4 ns with the rule, against -1.230 ns and
-19.7 ns without it. A buffer that the tree builder does not balance is the
wrong repair. The placement of route_06 has no clock net across a macro, so
the question stays open for a tree that sees the macros as obstacles.

Results
-------

Extracted after detailed routing, each corner with its own rules. Run a3 has
the repair trials and the repair on extracted wires, run a6 also the trial
buffer for the clock detour.

.. list-table::
   :header-rows: 1

   * - figure
     - route_04
     - a2 (old repair)
     - a3
     - a6
   * - setup WNS after global-route repair (ns)
     - -1.894
     - -0.638 (stopped)
     - 0.255
     - 0.258
   * - setup WNS ss, max rules (ns)
     - -1.03
     - not routed
     - 0.29
     - 0.29
   * - setup WNS of cclk ss (ns)
     - -1.03
     - not routed
     - 0.42
     - 0.63
   * - hold WNS ff, min rules (ns)
     - 0.10
     - not routed
     - 0.10
     - 0.12
   * - register latency of cclk ss (ns)
     - 4.25 to 6.23
     - not routed
     - 4.85 to 5.93
     - 4.84 to 6.13
   * - pins over slew, load or fanout limits
     - not checked
     - not routed
     - 3
     - 0
   * - router violations
     - 0
     - not routed
     - 0
     - 0

The worst setup path at ss in a3 and a6 runs under the 12.121 ns maximum delay
between the two clocks, into ``u_reg_bridge.reg_rdata``. Detailed routing took
under 20 s with no violation, and the antenna and wiring checks found nothing.
The buffer for the detour made the three leaves behind it later, which raised
the spread of register latency by 0.2 ns in a6, though no path missed by it.

The area column of ``runs.csv`` is defined in the folder's README. Its tree and
route rows are the design area that the stage reports after its global-route
repair, less the eight macros.

Not checked
-----------

These runs used the netlist from before the inverse transform was rebalanced,
and their layouts were not streamed. The new route steps use
``begin_trial``, ``end_trial`` and ``repair_routed_timing``, which the router
of the open flow lacks, like the ``repair_clock_tree``, ``check_wiring`` and
``set_extraction_rules_file`` that the stages already called. The congestion
at the column channel mouths was not relieved by soft blockages or density,
since no route needed it once the repair rounds were judged.
