Whole sign-off of release 1.1 on the layout with gate copies
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
b1c1793 into an empty build folder. It synthesized the gated RTL, ran the
bench, built A0 through every flow stage to GDS (route_16, the layout of run
record gating_02), made A0's hand-off views, applied the stepping A1 patches,
made the A1 layout with ``make a1-eco`` and its hand-off views, ran the whole
sign-off and the project's own checks on A0, and then the same on A1. The
layout is the one that trial W3 of run record gating_02 had built from the
same placement: the routed database was equal byte for byte.

A0::

    PASS  structure    6 of 6 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 499 s
    PASS  electrical   19 of 19 items passed, 720 s
    PASS  slack        45 of 45 items passed, 725 s
    PASS  clocks       16 of 16 items passed, 1818 s
    PASS  power        4 of 4 items passed, 1990 s
    PASS  mutants      2 of 2 items passed, 2072 s
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=93.611 setup_slack_ns=0.5799 hold_slack_ns=0.10759
    SIGNOFF PASS ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A0 met the power goal at 93.6 mW (clock network 20.2 mW, registers 26.8,
logic 29.9, SRAMs 16.7), setup by +0.580 ns at ss (shift +0.735 ns), hold by
+0.108 ns at ff, the clock pin slew limit with 129.9 ps, and the static IR drop
at 0.27%. The mean ``cclk`` arrival is 4.97, 2.77 and 1.83 ns at ss, tt and
ff, the skew 0.923 ns and the port register skew 0.280 ns.

The project's own checks on A0 passed: the scan shift went through all eight
chains (8,888 flops), the four-state reset left no control output unknown,
every port group has registers with a propagated clock at both corners, the
bench figures match the specification's constants, the floorplan check found
46.9% utilization (791,122 um2 of 1,688,240 um2), inside its band of 46% +/-
1.5 points, and the spare check found no window short (5.51% of 76,431
instances, and none short counting free spares alone)::

    check_floorplan: cells 791122 um2 over 1688240 um2 outside the macros, utilization 46.9%
    check_floorplan: PASS
    check_spares: 3510 gates, 699 flops, 5.51% of 76431 instances
    check_spares: PASS

A1 from the same build failed sign-off on two time-outs::

    ERROR rtl          0 of 1 items passed, 4079 s
            error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out); ...
    ERROR gatesim      12 of 13 items passed, 5200 s
            error synth/build: make had not finished after 60 minutes (patience = 3 triples every time-out); ...
    PASS  frozen       9 of 9 items passed, ...
    PASS  power        4 of 4 items passed, 5359 s
    PASS  drc          3 of 3 items passed, 5732 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1874 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=93.624 setup_slack_ns=0.5799 hold_slack_ns=0.10742
    SIGNOFF FAIL ifmux_a1 (not signed off): 29 passed; failed: gatesim, rtl; not applicable: rebuilt, levels, record

While A1 was judged, the release run of A0 was started beside it. The two
runs together filled the machine's 48 GB, the machine stalled for about half
an hour, and in A1's run the RTL reader and a build of a simulation model
ran past the sign-off command's time limits, as did a model build in the
release run of A0. That run was
stopped (once more, on a second start, when the memory filled again) and
ran in full after A1's run had passed its simulation builds. Every other
check of A1 passed, its figures were written to runs/signoff.csv, and A1 met
the power goal at 93.6 mW with no cell added, removed, moved or resized. The
two checks that timed out were judged again, with every other check, by the
release run of A1 that ran alone afterwards (runs/signoff_11.rst).

The A1 own checks passed but one. The layer XOR found the base layers equal,
the spare count found 27 gates for the hold and 25 gates and one flop for the
clip flag with 119 nets joined and no other net rerouted, the scan shift went
through all eight chains, the four-state reset left no control output
unknown, every port group has registers with a propagated clock, and the
floorplan and spare checks passed on the A1 layout. The equivalence of the A1
layout netlist with the patched RTL did not decide::

    [eqcheck] diagnosis: 885 registers have no partner
    [eqcheck] Verdict: INCONCLUSIVE (exit 2): budget-exhausted 111 compare points are not decided: ...

The same proof on A0's routed netlist, run by hand on this build, left 217
points undecided too, so the copies of the clock gates, which route_15 did
not have, are what the proof cannot pair. The A1 netlist for that check now
joins each copy back into its gate (scripts/merge_gate_copies.tcl, from
eco/eco_layout.mk), after showing that the copy is a size of the gate's cell
and that its clock, enable and test enable trace back through buffers and
inverters to the gate's own nets with the same parity. On a copy whose enable
was moved to another gate's, the script stops with a miss.

With the copies joined, the proof of the A1 layout netlist against the
patched RTL, run by hand over this build with the commands of the new rule
(commit cb7315d), was EQUIVALENT in 49 s, all 787 compare points compared::

    merge_gate_copies: 99 copies joined into their gates
    [eqcheck] Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Sign-off's own equivalence check, which judges the layout netlists with the
copies in them against the synthesized netlist, passed on both steppings.
