Antenna model, npc.2 and supply pins
====================================

Run route_07 left four faults open in sign-off: eight antenna nets, one SRAM
address pin over its slew limit, six npc.2 markers and an IR figure fed over
every met5 strap. This run takes the same netlist from the floorplan to GDS
with a fix for each, and a sign-off run of its timing, layout and decks
groups confirms them.

Antenna model
-------------

The flow's own check found no antenna net on route_07, and sign-off's found
eight, all on met4 side area::

    fail nets: 8 nets break an antenna rule: net163 on met4 at
    g_tx_delay[3].u_delay_line.u_sram.u_macro/csb1 (ratio 6184.80, at most 2773.88), ...

The same check of the router, run on the route_07 DEF, gives 0 nets with the
kit's cell LEF and 8 nets with the cell LEF that sign-off reads. The kit's
LEF gives ``diode_2`` an ``ANTENNAGATEAREA`` of 0.4347 beside its
``ANTENNADIFFAREA`` of the same size, so every diode that repair inserted
also counted as gate area and divided the ratio on its net. With one diode
the limit is 2,774, and a 0.06 um2 SRAM pin with 220 um of met4 needs about
twenty diodes or a shorter wire, which repair never saw. The earlier
explanation of route_07, split tie cells and ties far from their pins, was
therefore not the cause.

The flow now reads a run-time copy of the cell LEF without the diode's gate
area. After timing repair on the routed wires it checks the rules again and
repairs and reroutes up to three rounds. On this run the repair on global
routes found 173 nets, the router's first pass 441 and then none, and the
final check found none.

SRAM address slew
-----------------

``addr0[8]`` of ``g_tx_delay[3]`` came out at 0.511 ns against 0.5 ns. The
flow's copy of the SRAM timing view had no limit on the address and mask
pins at all, because the kit's 0.04 ns stops repair. It now asks for 0.45 ns
there, which repair meets, and sign-off, holding the pins to 0.5 ns, found
none over.

npc.2
-----

The six markers of route_06 all sit at the left edge of an ``and2_0``, with a
``buf_1``, ``o21ai_0`` or ``o21ai_1`` abutting it::

    769.66 703.2   -> _059216_ and2_0 (769.58 to 771.88), rebuffer10694 buf_1 (768.20 to 769.58)
    306.9 526.0    -> remap38716 and2_0 (306.82 to 309.12), remap38717 o21ai_0 (304.98 to 306.82)

They had been put down to tap cells. A padding of one site on the left of
every ``and2_0``, set with the ``conb_1`` padding before each detailed
placement, cleared them without changing the netlist.

Supply pins
-----------

pdngen made every met5 strap a block pin over its whole length, so sign-off
fed the grid along each strap and read 0.05%. Only the end pieces at the west
and east edges, where the chip grid joins, are pins now (114 for each net).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_07
     - route_08
   * - setup WNS routed, flow, ss (ns)
     - 0.113
     - 0.628
   * - hold WNS routed, flow, ff (ns)
     - 0.098
     - 0.112
   * - setup slack, sign-off, ss (ns)
     - not run
     - 0.722
   * - hold slack, sign-off, ff (ns)
     - not run
     - 0.109
   * - antenna nets, sign-off
     - 8
     - 0
   * - SRAM pins over 0.5 ns, sign-off
     - 1
     - 0
   * - clock slew at tt, sign-off (ps)
     - not run
     - 124.2 (limit 150)
   * - npc.2 markers
     - 6 (route_06)
     - 0
   * - LVS of the macros
     - fail (route_06)
     - pass
   * - utilization, final layout
     - 48.7% (route_06)
     - 49.6%

Sign-off, ``--only timing,layout,decks`` on this layout, failed only on rows
of the pending list that no longer applied, and on power and IR, which could
not run: the workload run of a testbench change still in progress failed on
the final netlist (a null pointer in the testbench). The drop with the new
pins is therefore not measured on this run. The utilization of 49.6% is over
the specification's 46%, and run route_10 sizes the die for it.
