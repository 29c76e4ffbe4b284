Whole sign-off of the release 1.1 layout
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
4690a71 into an empty build folder. It synthesized the RTL, ran the bench,
built A0 through every flow stage to GDS (route_14, the same database as the
trial D4 of run power_01), made A0's hand-off views, applied the stepping A1
patches, made the A1 layout with ``make a1-eco`` on route_14 and its hand-off
views, and ran the whole sign-off and the project's own checks on each
stepping. Both wrote their figures to runs/signoff.csv. An earlier start from
commit 782f4c0 stopped when the A1 hand-off views met a short that the A1
change had left (runs/eco_a1.rst), and a start before that from commit
b729d03 stopped when the router could not reach a spare's pin.

A0::

    PASS  slack        45 of 45 items passed, 841 s
    PASS  power        4 of 4 items passed, 1910 s
    PASS  lvs          10 of 10 items passed, 2124 s
    PASS  drc          3 of 3 items passed, 2875 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 99.601 (at most 93.9)
    SIGNOFF OPEN ifmux (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

A1::

    PASS  frozen       9 of 9 items passed, 481 s
    PASS  slack        45 of 45 items passed, 773 s
    PASS  drc          3 of 3 items passed, 2440 s
    OPEN  goals        8 of 9 items passed, 0 s
            fail power_mw: 99.611 (at most 93.9)
    PASS  faults       3 of 3 items passed, 2472 s
    SIGNOFF OPEN ifmux_a1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record

Every other check passed on both steppings, among them lock, design, bench,
coverage, mutants, equivalence, the RTL comparison, crossings, both modes at
every corner, clocks, electrical limits, routing, antennas, the grid and IR
drop, DRC and LVS. The project's own checks passed on A0 (scan shift through
all eight chains, four-state reset, port clocks, bench figures, floorplan and
spares) and on A1 (layer XOR, spare use, equivalence of the A1 layout netlist
with the patched RTL with no point left to simulation, and A0's layout checks
on A1). A0's figures are compared with release 1.0 in runs/power_01.rst.

Release 1.1 is not signed off, because the power goal is missed. No release
run was made. Sign-off notes, as on signoff_04, three surviving mutants, DRC
density not checked, and 974 of 25,422 compare points of the RTL comparison
resting on 20,000 random cycles.
