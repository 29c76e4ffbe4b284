Release runs of release 1.0
===========================

``make release`` ran ``signoff run --release`` on ``signoff/ifmux.toml`` and
then on ``signoff/ifmux_a1.toml``, from a checkout of commit 29a8d77 over the
build folder that ``make signoff`` had filled in run signoff_04 (commit
1cf18a4). Between the two commits only documents, the run records, the
picture of the A1 wires and the ``release`` target changed; no source,
constraint, flow script, setting or patch did. The layouts judged are
therefore A0 of route_13 and A1 of eco_a1. The release bars allow nothing
open. Both runs passed, and each judged its figures against
runs/signoff.csv, where signoff_04 had recorded them; the record check passed
19 of 19 items on each.

A0 (``build/release``)::

    PASS  equiv        6 of 6 items passed, 303 s
    PASS  bench        16 of 16 items passed, 712 s
    PASS  slack        45 of 45 items passed, 752 s
    PASS  coverage     8 of 8 items passed, 1068 s
    PASS  routing      6 of 6 items passed, 1687 s
    PASS  gatesim      24 of 24 items passed, 1747 s
    PASS  mutants      2 of 2 items passed, 1946 s
    PASS  lvs          10 of 10 items passed, 2052 s
    PASS  rtl          7 of 7 items passed, 2232 s
    PASS  drc          3 of 3 items passed, 2439 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ifmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

A1 (``build/release-a1``)::

    PASS  frozen       9 of 9 items passed, 575 s
    PASS  equiv        6 of 6 items passed, 615 s
    PASS  bench        16 of 16 items passed, 779 s
    PASS  slack        45 of 45 items passed, 793 s
    PASS  coverage     8 of 8 items passed, 1026 s
    PASS  mutants      2 of 2 items passed, 1870 s
    PASS  gatesim      24 of 24 items passed, 1981 s
    PASS  rtl          7 of 7 items passed, 2108 s
    PASS  drc          3 of 3 items passed, 2602 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 1921 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ifmux_a1: 32 passed; not applicable: rebuilt, levels

Every other check listed in the logs passed as well (lock, design, size,
structure, antenna, grid, crossings, placement, macros, parasitics,
electrical, corners, power, ir, exceptions, clocks, constrained, sdc). The A0
run took 40 minutes and the A1 run 76, of which the three faults took 32.

Figures from the two report files:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - setup slack, func, ss (ns)
     - 0.759
     - 0.759
   * - hold slack, func, ff (ns)
     - 0.111
     - 0.111
   * - setup slack, shift, ss (ns)
     - 0.893
     - 0.878
   * - cclk arrival at the registers, ss (ns)
     - 4.81
     - 4.81
   * - clock skew (ns)
     - 0.298
     - 0.298
   * - port register skew (ns)
     - 0.172
     - 0.171
   * - clock slew, worst pin (ps)
     - 97.0
     - 97.0
   * - power (mW)
     - 104.3
     - 104.3
   * - static IR drop (%)
     - 0.30
     - 0.30
   * - line / branch coverage (%)
     - 100 / 100
     - 100 / 100
   * - mutants caught, all / control (%)
     - 90.0 / 100.0
     - 90.0 / 100.0
   * - synthesized cells
     - 44,242
     - 43,769
   * - placed cells
     - 75,505
     - 75,505
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - wire length (um)
     - 3,333,321
     - 3,341,094
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The notes that the runs print are those of signoff_04: paths through the
SRAMs and the SRAM power rest on its typical-only views; DRC density is not
checked; mutants 13, 26 and 31 survive in the command's check (answered by
``make mutants``); 975 of 25,431 compare points of the A1 RTL comparison rest
on random cycles, while the A1 layout netlist is proved equal to the patched
RTL in full by ``make a1-equiv``.

A1 own checks
-------------

``make -k a1-own-checks`` ran in the same checkout and build while the A0
release run went on, on the A1 layout of signoff_04, and passed. The
equivalence check proved the A1 layout netlist equal to the patched RTL
(verdict EQUIVALENT, exit code 0). The other checks printed::

    check_layer_xor: PASS
    check_spare_use: PASS
    SCAN SHIFT PASS: 8 chains, 8881 flops, cycles 1514 a phase
    XPROP PASS
    PORT CLOCKS PASS: every port group has registers with a propagated clock at both corners
    check_floorplan: PASS
    check_spares: PASS

The signoff/pending row ``first_route_overflow`` is the project's own and
names no check, so the release bars did not judge it; it stays open.
