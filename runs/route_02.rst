Global routes behind a tree sized by the kit's rules
====================================================

On the tree of the second clock tree run, the first global routes read setup
-2.26 ns (TNS -129 ns) and hold -0.12 ns at the slow rules, against +0.13 ns
after the tree. Halving every layer adjustment made it worse (-2.61 ns, TNS
-156 ns, two gcell edges short of tracks against one), so the adjustments
stay.

Most of the loss is clock skew. The launching leaf of the worst path is
reached at 5.85 ns and its capture at 4.33 ns. Two cclk nets grow several
times over on global routes, where clocks are held to met3 and met4 and the
SRAMs stand in the way:

.. list-table::
   :header-rows: 1

   * - net
     - placement estimate (pF)
     - global routes (pF)
   * - clknet_8_31_0_cclk
     - 0.129
     - 0.458
   * - clknet_7_11_0_cclk
     - 0.164
     - 0.477
   * - clknet_0_cclk
     - 0.221
     - 0.305

Repair on the global routes reached -0.24 ns (TNS -8.3 ns, 105 ends). Hold
repair then added 825 buffers, the incremental route left two gcell edges
over their tracks, and setup fell back to -0.656 ns (TNS -16.2 ns). The stage
stopped at its bound of -0.2 ns before detailed routing, as intended. The run
took 2 min 37 s and 1.5 GB.
