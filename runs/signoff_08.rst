Whole sign-off of release 1.1 with the clock gates
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
b027a0e into an empty build folder. It synthesized the gated RTL, ran the
bench, built A0 through every flow stage to GDS (route_15, the layout of run
record gating_01), made A0's hand-off views, applied the stepping A1 patches,
made the A1 layout with ``make a1-eco`` and its hand-off views, and ran the
whole sign-off and the project's own checks on A0. A0 gave SIGNOFF PASS with
29 checks, and its figures were written to runs/signoff.csv.

A0::

    PASS  slack        45 of 45 items passed, 1153 s
    PASS  clocks       16 of 16 items passed, 1605 s
    PASS  mutants      2 of 2 items passed, 2169 s
    PASS  power        4 of 4 items passed, 2450 s
    PASS  drc          3 of 3 items passed, 2819 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=92.809 setup_slack_ns=0.69126 hold_slack_ns=0.1063
    SIGNOFF PASS ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on A0 passed but one. The scan shift went through all
eight chains (8,888 flops), the four-state reset left no control output
unknown, every port group has registers with a propagated clock at both
corners, the bench figures match the specification's constants, and the spare
check found no window short (5.37% of 78,421 instances). The floorplan check
failed on utilization::

    check_floorplan: cells 803529 um2 over 1688240 um2 outside the macros, utilization 47.6%
    check_floorplan: MISS: utilization 47.6%

The band is 46% +/- 1.5 points, and route_14 had 46.0%. The miss stands in
signoff/pending as ``floorplan_utilization``, with its cause in run record
gating_01.

A1 from this build failed sign-off::

    FAIL  structure    5 of 6 items passed, 93 s
            fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (rebuffer31816, spare_0160_gate2)
    FAIL  equiv        5 of 7 items passed, 366 s

The A1 change had taken the A0 value of ``rdata_next[31]`` after an inverter
that moved with the net's loads to the A1 bit (runs/eco_a1.rst). The run was
stopped there. Commit 73d436b changes only the A1 script. From a checkout of
it over the same build, ``make a1-signoff-inputs`` made A1 and its views again,
``signoff run signoff/ifmux_a1.toml --record`` judged it, and ``make
a1-own-checks`` ran the A1 checks. A0 and its figures were not made again.

A1::

    PASS  frozen       9 of 9 items passed, 812 s
    PASS  slack        45 of 45 items passed, 1396 s
    PASS  power        4 of 4 items passed, 2509 s
    PASS  drc          3 of 3 items passed, 2985 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1883 s
    figures: ... power_mw=92.822 setup_slack_ns=0.695893 hold_slack_ns=0.106331
    SIGNOFF PASS ifmux_a1: 31 passed; not applicable: rebuilt, levels, record

A1 changed no cell (goals: cells added, removed, moved and resized all 0) and
met the power goal at 92.8 mW. Both runs wrote their figures to
runs/signoff.csv.

The A1 own checks passed but the same floorplan miss (47.6%). The layer XOR
found the base layers equal, the spare count found 28 gates for the hold and
27 gates and one flop for the clip flag with 124 nets joined and no other net
rerouted, the A1 layout netlist is equivalent to the patched RTL, the scan
shift went through all eight chains, the four-state reset left no control
output unknown, and every port group has registers with a propagated clock.
The spare check found no window short as placed; counting free spares alone,
484 windows hold fewer than 12 gates or 2 flops, each at least 8 gates and 1
flop.

The first whole run took 70 minutes to A0's verdict, and the A1 part from
commit 73d436b 107 minutes, beside other runs.
