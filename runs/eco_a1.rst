Stepping A1, metal-only change of route_13, route_14, route_15 and route_16
===========================================================================

Run eco_a1 makes stepping A1 from the routed A0 database of run route_13 with
``make a1-eco`` (``eco/a1_eco.tcl``, 4 threads). It finds the kept nets of the
specification's Stepping A1 section by name, takes free spares from the spare
map of the start database, rewires only spare pins and the nets that they
join, and routes those nets on met1 to met4 with every other wire held fixed.
Fill, taps and every cell stay where they are.

Logic
-----

The pilot-loss hold loads each ``freeze_gs_net[c]`` register with
``freeze_gs | rx_alarm[c]``. The alarms are registered in the southern row
channel (about x = 1,475 um, y = 510 um) and the freeze registers sit in the
middle row channel (about 1,520 um, 1,043 um), with the SRAM of transmit line 2
between them, so each alarm travels some 750 um through the crossing of the
southern row channel with the east column channel and up that column. Each
bit ends in one spare ``mux2_2`` beside its register, its select on the alarm
and its other inputs on the setting and the cluster's high tie, which forms the
OR whatever the polarity of the relay chain.

The clip flag takes the spare flop ``spare_0115_flop`` beside the register
bridge (952 um, 1,057 um), where ``hold_wdata[31]``, the write strobe and
``rdata_next[31]`` lie. ``sticky_we`` is the AND of the write strobe and the
``STICKY`` decode, and the strobe passes the bridge on its way to the register
file, so the clear is built there from the strobe, ``hold_wdata[31]`` and
``sticky_rd_sel``. Only ``sticky_rd_sel`` then comes from the register file in
the south, and it serves the read of bit 31 as well. The two saturation
flags meet in the open slot and travel east in one chain. The flop's reset is
the converter reset net ``net22387`` of the sticky registers' buffer tree, its
clock and scan connections stay as in A0, and its output net takes the name
``u_reg_file.tx_clip``. The A0 bit of the read is renamed
``a1_clip_rdata_31_a0``, and ``rdata_next[31]`` names the A1 bit.

.. list-table::
   :header-rows: 1

   * - change
     - spare gates
     - spare flops
     - relay inverters
     - logic
   * - pilot-loss hold
     - 28 (limit 30)
     - 0 (limit 1)
     - 24 ``inv_2``
     - 4 ``mux2_2``
   * - clip flag
     - 25 (limit 30)
     - 1 (limit 1)
     - 18 ``inv_2``
     - 5 ``mux2_2``, 2 ``nand2_2`` and ``sdfrtp_1``

Each spare with its place and the wire of every pin, and each net before and
after, are in ``build/a1/pnr/reports/eco_spares.rpt``. The new and rerouted
nets take 9,503 um of wire, against 1,727 um on the nets that the change joins
in A0. The longest relay nets::

    a1_hold_relay_10      232.0 um    spare_0279_gate0 (1632, 649) to the column
    a1_clip_relay_35      225.6 um    spare_0081_gate1 (1089, 532) along the southern channel
    a1_hold_relay_23      220.1 um
    a1_hold_relay_4       216.8 um
    a1_clip_relay_33      215.1 um

Relays and the slew limit
-------------------------

An ``inv_2`` keeps 0.5 ns at ss over about 260 um of routed wire. The planner
joins spares by distance, with hops of at most 190 um and the first relay the
nearest free inverter to the driver, so that the driver's own net grows least.
Routed with every other wire fixed, the router detours in the crossing of the
southern row channel and the east column channel, where the return carrier
datapath fills the tracks (the first global route's overflow lies there too).
The first pass left five pins over the limit::

    pass 1  relay into the column from (1530, 532) to (1598, 624): 161 um apart, about 385 um routed, 0.696 ns at ss
    pass 2  hops across that box held to 96 um: 0 pins over the limit at ss, tt and ff

The stage repeats itself up to four times: a pass that leaves a changed net
over the limit writes that net's box with a shorter reach, and the next pass
plans anew from A0 with it. Two passes served here.

.. list-table::
   :header-rows: 1

   * - pass
     - hold gates
     - clip gates
     - changed nets
     - pins over 0.5 ns at ss
   * - 1
     - 26
     - 23 and 1 flop
     - 114
     - 5
   * - 2
     - 28
     - 25 and 1 flop
     - 119
     - 0

In a trial from the same start with a different choice of spares, the
detailed route left two antenna violations on met3 at the select pins of two
``mux2_2`` (side-area ratios 596 and 420 against 400), which the router does
not cure on nets to cells held as dont_touch. The stage therefore bridges any
such violation with a metal jumper to the layer above, which adds no cell. In
eco_a1 no net needed one.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cells added, removed, moved or resized (stage)
     - 0
   * - other nets whose wire changed (stage)
     - 0
   * - router violations, wiring faults, antenna nets (stage)
     - 0, 0, 0
   * - spare use (``make a1-spares``, DEF against DEF)
     - PASS: hold 28 gates, clip 25 gates and 1 flop, 0 other nets rerouted
   * - layer XOR (``make a1-xor``, GDS against GDS)
     - PASS: only mcon, met1 to met4 and via to via3 differ; 43 layers equal,
       among them diff, tap, nwell, poly, licon1, li1, via4 and met5
   * - equivalence of the A1 layout netlist with the patched RTL (``make a1-equiv``)
     - EQUIVALENT, with no point left to simulation
   * - sign-off frozen (start ``build/a1/pnr/start.def``)
     - PASS, 9 of 9 items
   * - sign-off timing, layout and decks groups
     - see the A1 sign-off record

The layer XOR and the spare count were each seen to fail on a damaged copy
(sign-off faults ``moved_cell``, ``thirty_first_gate`` and ``second_flop``).

The A1 layout keeps A0's first global route residual in the crossing, and the
change routes its nets through it with the detours above. The relay chains
take 42 of the 53 spare gates used, so a later change through the same
crossing will need the same care.

Free spares after the change
----------------------------

The spare check (``scripts/check_spares.tcl``) judges the grid as placed and
so counts used spares too. It also reports, without judging, the windows
counted with free spares alone. On the A1 layout of signoff_04 (run in a
checkout of commit 29a8d77 with this report added)::

    check_spares: 13603 windows over rows, 0 short of 12 gates or 2 flops
    check_spares: free spares alone (reported, not judged): 436 windows short of 12 gates or 2 flops, least 8 gates and 1 flops in a window

On A0 the same report gives 0 windows short, at least 12 gates and 2 flops in
each. Since no window of A0 falls short and the change only took spares,
each of the 436 windows holds a spare that the change used; a later change
there has at least 8 free gates and 1 free flop in any window.

A1 on route_14
--------------

``make a1-eco`` made A1 again on route_14, the A0 layout of release 1.1, with
the same RTL patch. Pass 1 left four pins over the slew limit, as on route_13.
Two new cases then stopped a pass:

- In pass 2 the router found no access point on the output of spare
  ``spare_0093_gate0``, whose pin lay under held wires of other nets, and the
  stage ended with an error. The router's error now fails the pass, and the
  spare is left out of the next one.
- In pass 3 the router left a short of two hold relays on met1 in the crossing
  of the east column channel with the southern row channel. The wiring check
  passed it, and the first run of ``make signoff`` found it only when the A1
  hand-off views were extracted. The router's violations now fail the pass,
  and the spares of the changed nets within 20 um of a violation are left out
  of the next one (``spare_0093_gate1`` in pass 3, and the seven cells of the
  cluster ``spare_0688`` in pass 4, where the relays also ran into its tie).

Pass 5 ended with no router violation and every changed pin within its
limits. The hold takes 28 spare gates and the clip flag 24 gates and one flop.
No cell was added, removed, moved or resized, no other net was rerouted, and
117 nets were joined by the change. The stage now allows eight passes.
Counted with free spares alone, 427 of the 13,603 windows of this A1 fall
short of 12 gates or 2 flops, and each holds at least 9 gates and 1 flop (run
signoff_06). Its sign-off and own checks are in runs/signoff_06.rst.

A1 on route_15
--------------

Route_15 is the layout of the gated RTL (run record gating_01), and the A1
patch applies to it with the same content. The first ``make a1-eco`` on it
failed in its fourth pass. The clip flag's ``sticky_rd_sel`` is driven by an
``and3b_1``, and the tap beside that cell took its net to 0.519 ns at ss. The
shorter hops that pass 3 set for the net's box left no free inverter within
44 um of the cell, so no relay chain could start there. The change now takes a
kept net's signal after a buffer or inverter of four drives or more on the net
where the net's own driver is smaller, choosing the one nearest the relays'
target. Here that is the ``inv_6`` that repair put beside the cell, taken
inverted, which the relays' polarity counts.

That change then ended in its fifth pass, but A1's sign-off found a
combinational loop in it (run signoff_08). The A0 value of ``rdata_next[31]``
had been taken after the ``inv_4`` that repair put on that net, and that
inverter, a load of the net, moved with the other loads to the A1 bit, so the
new NAND fed itself. The A0 bit is now taken from its own net. In the run that
followed, pass 1 left a spare that the router could not reach, pass 2 router
violations beside ``spare_0651``, and passes 3 and 4 four pins each over the
slew limit. Pass 5 ended with no router violation and every changed pin within
its limits. The hold takes 28 spare gates and the clip flag 27 gates and one
flop, no cell was added, removed, moved or resized, no other net was rerouted,
and 124 nets were touched. Its sign-off and own checks are in
runs/signoff_08.rst.

A1 on route_16
--------------

Route_16 is the layout of the same gated RTL with copies of the clock gates,
the unit region lifted after the tree and the scan chains taken leaf by
nearest leaf (run record gating_02), and the A1 patch applies to it with the
same content. ``make a1-eco`` ended in its fourth pass: pass 1 left out one
spare whose pins the router could not reach, pass 2 two spares beside router
shorts of the clip flag's relays, and pass 3 ended with four pins over the
slew limit and shorter hops for the next pass. In pass 4 the hold takes 27
spare gates and the clip flag 25 gates and one flop, no cell was added,
removed, moved or resized, no other net was rerouted, and 119 nets were
touched. Its sign-off and own checks are in runs/signoff_10.rst.
