First whole sign-off run
========================

The whole sign-off ran on the routed layout of run route_06 (commit 1b24b2b)
in about 40 minutes. Timing, routing, equivalence, crossings, gate-level
simulation, power and IR passed; most failures were only pending rows that
no longer applied. Before the run ended, the layout in build/pnr was replaced
by run route_07, so the GDS-based checks may have read the later layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss (ns)
     - 0.209
   * - hold slack, func, ff (ns)
     - 0.093
   * - setup slack, shift, ss (ns)
     - 0.941
   * - clock latency / skew (ns)
     - 5.007 / 0.357
   * - port register skew (ns)
     - 0.158
   * - router violations
     - 0
   * - power (mW), with 1.5 mW per SRAM
     - 101.0
   * - static IR drop
     - 0.05%
   * - line / branch coverage
     - 94.7% / 85.7%

Real misses and what followed::

  antenna     fail nets: 5 nets break an antenna rule: net46054 on met4 at
              g_tx_delay[1].u_delay_line.u_sram.u_macro/clk1 (ratio 11569.60, at most 2773.88)
  drc         fail rule/npc.2 6 markers
  lvs         fail gds/macros: 1 macros differ from their own GDS files
  clocks      fail slew/func/tt_025C_1v80 158.97 ps (at most 150); 38 of 8821 pins over
  electrical  fail port_buffers 31 ports meet logic with no buffer or pad between
  coverage    fail branches 85.672 % (at least 90)
  mutants     error run: Yosys cannot read the RTL: boxes.v:14: syntax error

The port buffers, the tie placement and the tree's slew bound went into run
route_07. The LVS miss was the SRAM's LEF abstract standing in the GDS for
its layout, because its LEF names no FOREIGN cell; the merge now takes the
kit's layout. The npc.2 markers sit where and2_0 abuts a tap cell; leaving
and2_0 out of synthesis moved the netlist enough that global-route setup
fell to -0.571 ns, so that change was withdrawn and the markers stay open.
The mutant check failed on a time literal in the SRAM model's parameters;
with plain numbers it ran on its own in 16 minutes and passed, with six
survivors. Power and IR rest on the SRAM's typical view and 1.5 mW per macro,
and the grid was fed over every met5 pin, so the drop is optimistic.
