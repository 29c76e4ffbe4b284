Clock trees estimated by the kit's extraction rules
===================================================

The first clock tree was built on estimates from the LEF's layer values, as
placement is. It met setup and hold at both corners, but the routed design,
extracted with the kit's slow rules (max calibre), put the latest cclk leaves
at 6.2 ns against 3.5 ns in the tree's own estimate, and setup at -1.75 ns
(TNS -463 ns). Single clock nets carried up to 0.6 pF with slews of 0.85 ns.
An estimate on the same global routes with the kit's rules read -2.5 ns, so
the layer values, not the router, made most of the gap.

From this run on, the clock tree and routing stages call
``set_extraction_rules_file`` with the slow rules after the constraints are
read, so the tree builder and every repair size against the loads that
sign-off will extract. The placement stages still estimate from the LEF.

.. list-table::
   :header-rows: 1

   * - figure (after the tree and its repair)
     - LEF estimates
     - slow rules
   * - cclk clock buffers
     - 1,619
     - 1,881
   * - cclk latency at ss (ns)
     - 3.02 to 3.29
     - 4.06 to 4.38
   * - cclk tree skew at ss (ps)
     - 271
     - 323
   * - setup WNS before repair (ns)
     - -0.285
     - -3.166 (2,011 ends)
   * - setup WNS / TNS after repair (ns)
     - 0.252 / 0
     - 0.129 / 0
   * - hold WNS, both corners (ns)
     - 0.100
     - 0.100
   * - buffers from repair_design
     - 114
     - 4,539
   * - design area (um2)
     - 2,946,268
     - 3,023,566

Registers on port paths lie at most 136 ps (ss) and 62 ps (ff) from the mean
cclk arrival, and 3 ps for rclk, against a bound of 500 ps. The scan enable
came from placement as a chain of 1,050 buffers and inverters twenty levels
deep; it is rebuilt as a tree of 386 buffers in three levels, 24 loads each.
The stage takes 44 s on 8 threads and 1.3 GB.

The clock gates sit about 2.5 ns ahead of the last registers, which
``report_clock_skew`` counts as skew. The spare flops have no timed path and
are reached at 1.2 to 1.7 ns, so the latency report's minimum is theirs.
