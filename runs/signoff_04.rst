Whole sign-off of release 1.0
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
1cf18a4 into an empty build folder. It synthesized the RTL, ran the bench,
built the A0 layout through every flow stage to GDS (the same database as
route_13, byte for byte), made the A0 hand-off views, applied the stepping A1
patches, synthesized the A1 RTL, made the A1 layout with ``make a1-eco`` (the
same as run eco_a1) and its hand-off views, and then ran the whole sign-off and
the project's own checks on each stepping. Both recorded their figures in
runs/signoff.csv, A0 under ``ifmux`` and A1 under ``ifmux_a1``.

A0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 520 s
    PASS  bench        16 of 16 items passed, 589 s
    PASS  slack        45 of 45 items passed, 744 s
    PASS  coverage     8 of 8 items passed, 748 s
    PASS  lvs          10 of 10 items passed, 1717 s
    PASS  mutants      2 of 2 items passed, 1975 s
    PASS  drc          3 of 3 items passed, 2525 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A1::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  frozen       9 of 9 items passed, 518 s
    PASS  bench        16 of 16 items passed, 714 s
    PASS  slack        45 of 45 items passed, 757 s
    PASS  coverage     8 of 8 items passed, 776 s
    PASS  lvs          10 of 10 items passed, 1739 s
    PASS  mutants      2 of 2 items passed, 2038 s
    PASS  drc          3 of 3 items passed, 2484 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 2404 s
    SIGNOFF PASS ifmux_a1: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_03 (A0, route_13)
     - signoff_04 A0
     - A1, run so-a1 on the same layout
   * - setup slack, func, ss (ns)
     - 0.759
     - 0.759
     - 0.759
   * - hold slack, func, ff (ns)
     - 0.111
     - 0.111
     - 0.111
   * - cclk latency, ss (ns)
     - 4.81
     - 4.81
     - 4.81
   * - clock skew (ns)
     - 0.298
     - 0.298
     - 0.298
   * - port register skew (ns)
     - 0.172
     - 0.172
     - 0.171
   * - clock slew, worst pin (ps)
     - 97.0
     - 97.0
     - 97.0
   * - power (mW)
     - 104.3
     - 104.3
     - 104.3
   * - static IR drop (%)
     - 0.30
     - 0.30
     - 0.30
   * - line / branch coverage (%)
     - 100 / 100
     - 100 / 100
     - n/a / n/a
   * - mutants caught, all / control (%)
     - 86.7 / 100.0
     - 90.0 / 100.0
     - n/a / n/a
   * - DRC markers
     - 0
     - 0
     - 0
   * - synthesized cells
     - 44242
     - 44242
     - n/a
   * - placed cells
     - 75505
     - 75505
     - 75505

Signoff_03 ran the same A0 layout from commit f14cd12 and gave SIGNOFF PASS
with 29 checks. Between the two, the testbench gained the STATUS read that
kills mutant 8 and the model's value-range assertions, which moved the mutant
figure from 26 of 30 to 27 of 30. Mutants 13, 26 and 31 still survive in the
sign-off's check and are proved equivalent on their units by ``make mutants``
(tests/mutants/README.rst, passed on commit 1cf18a4's files before this run;
it is not part of ``make signoff``).

The A1 configuration adds the frozen check against A0's final DEF, the goals
of zero cells added, removed, moved and resized, and three faults of its own
(a moved cell for the layer XOR, a 31st gate and a second flop for the spare
count), each of which sign-off saw fail.

Own checks
----------

On A0 in this run: scan shift through all eight chains, no unknown output
after reset, port clock arrivals at both corners, bench figures, floorplan and
spares, all PASS. On the A1 layout, before this run and on the same DEF:
``make a1-xor`` PASS, ``make a1-spares`` PASS, ``make a1-equiv`` EQUIVALENT,
and A0's layout checks (``make a1-layout-checks``) PASS.

A1's own checks in this run had not finished when the session that ran it
ended; the stop cut them in the scan shift check. ``make -k a1-own-checks``
ran again on this build and passed (record signoff_05).

Release runs
------------

``signoff run --release`` on both steppings ran afterwards on this build, as
run signoff_05, and gave SIGNOFF PASS on both.
