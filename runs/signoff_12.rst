Whole sign-off of commit c2e1fa4
================================

``make signoff`` ran alone from a clean checkout of commit c2e1fa4 into an
empty build folder. The commit carries the flow of release 1.1 unchanged
(run route_16) with two additions to the project's own checks: the
equivalence proof of the routed A0 netlist with the clock gate copies joined
back (``make check-equiv-layout``, now part of ``make own-checks``), and the
clock tree report's line for all registers. The rebuilt layout is route_16
again: its final DEF is byte for byte that of signoff_10's build.

A0 gave SIGNOFF PASS with 30 checks, its figures equal to runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 1856 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=93.611 setup_slack_ns=0.5799 hold_slack_ns=0.10759
    SIGNOFF PASS ifmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks of A0 all passed::

    SCAN SHIFT PASS: 8 chains, 8888 flops, cycles 1515 a phase
    XPROP PASS
    PORT CLOCKS PASS: every port group has registers with a propagated clock at both corners
    FIGURES PASS
    check_floorplan: PASS
    check_spares: PASS
    merge_gate_copies: 99 copies joined into their gates

and the equivalence tool proved the routed A0 netlist equal to the RTL,
which the same proof had left 217 points undecided on with the copies in it.

A1, made from that build by ``make a1-eco`` as before, gave SIGNOFF PASS with
all 32 checks, the fault check among them, run alone::

    PASS  frozen       9 of 9 items passed
    PASS  lvs          10 of 10 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 2756 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1676 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ifmux_a1: 32 passed; not applicable: rebuilt, levels

with power 93.624 mW, setup +0.580 ns at ss and hold +0.107 ns at ff. Its
own checks passed: layer XOR, the spare count (clip 25 gates and 1 flop, hold
27 gates, 119 nets joined, nothing else rerouted or removed), the
equivalence of the A1 layout with the patched RTL, and A0's layout checks on
A1 (scan shift, four-state reset, port clocks, floorplan and spares).

The whole run took 136 minutes of wall time, with trials of the clock tree
and a CI run on other cores during its first hour; ``make signoff`` exited
with status 0. Release 1.1's records (signoff_10 and the release runs
signoff_11) stand, and this run shows them again from a clean checkout with
the new proof of the A0 layout in the own checks.
