Release runs of release 1.1
===========================

``make release`` ran ``signoff run --release`` on ``signoff/ifmux.toml`` and
then on ``signoff/ifmux_a1.toml``, in the checkout of commit 4690a71 and over
the build folder that ``make signoff`` had filled in run signoff_06 from a
clean checkout of the same commit into an empty folder. The commits after
4690a71 change only documents, run records and the text of the project's own
pending rows; no source, constraint, flow script, setting or patch. The
layouts judged are therefore A0 of route_14 and A1 of eco_a1_route_14. The
release bars allow nothing open, and the power goal of at most 93.9 mW is
open, so both runs ended in SIGNOFF FAIL on that one check. Every other check
passed on both steppings; the record check compared each run's figures with
runs/signoff.csv, where signoff_06 had recorded them, and passed 19 of 19
items on each.

A0 (``build/release``), 34 minutes::

    PASS  equiv        6 of 6 items passed, 590 s
    PASS  bench        16 of 16 items passed, 645 s
    PASS  slack        45 of 45 items passed, 670 s
    PASS  routing      6 of 6 items passed, 845 s
    PASS  coverage     8 of 8 items passed, 1328 s
    PASS  power        4 of 4 items passed, 1448 s
    PASS  lvs          10 of 10 items passed, 1615 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  gatesim      24 of 24 items passed, 1627 s
    PASS  rtl          7 of 7 items passed, 1807 s
    PASS  drc          3 of 3 items passed, 2050 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 99.601 (at most 93.9)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ifmux (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

A1 (``build/release-a1``), 28 minutes::

    PASS  frozen       9 of 9 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 407 s
    PASS  bench        16 of 16 items passed, 468 s
    PASS  slack        45 of 45 items passed, 534 s
    PASS  coverage     8 of 8 items passed, 666 s
    PASS  routing      6 of 6 items passed, 1148 s
    PASS  gatesim      24 of 24 items passed, 1229 s
    PASS  mutants      2 of 2 items passed, 1319 s
    PASS  rtl          7 of 7 items passed, 1532 s
    PASS  lvs          10 of 10 items passed, 1536 s
    PASS  faults       3 of 3 items passed, 1541 s
    PASS  drc          3 of 3 items passed, 1788 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail power_mw: 99.611 (at most 93.9)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ifmux_a1 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels

Every other check in the logs passed as well (lock, design, size, structure,
placement, antenna, grid, crossings, macros, parasitics, electrical, corners,
clocks, exceptions, constrained, sdc, ir). The goals' other items passed:
carrier throughput (10.313 MS/s), return and transmit latency (24 and 21
cycles), the die area, and on A1 no cell added, removed, moved or resized.

Figures from the two report files, equal to those of signoff_06:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - setup slack, func, ss (ns)
     - 0.453
     - 0.454
   * - hold slack, func, ff (ns)
     - 0.094
     - 0.094
   * - setup slack, shift, ss (ns)
     - 0.609
     - 0.602
   * - cclk arrival at the registers, ss / tt / ff (ns)
     - 4.94 / 2.75 / 1.82
     - 4.94 / 2.75 / 1.82
   * - clock skew (ns)
     - 0.454
     - 0.455
   * - port register skew (ns)
     - 0.162
     - 0.170
   * - clock slew, worst pin (ps)
     - 135.0
     - 135.0
   * - power (mW), of it clock network
     - 99.6, 19.0
     - 99.6, 19.0
   * - static IR drop (%)
     - 0.29
     - 0.29
   * - synthesized cells
     - 44,242
     - 43,769
   * - wire length (um)
     - 3,318,369
     - 3,326,273

The notes that the runs print are those of signoff_06: paths through the
SRAMs and the SRAM power rest on its typical-only views, and power leaves out
glitches; DRC density is not checked; mutants 13, 26 and 31 survive in the
command's check (answered by ``make mutants``); 974 of 25,422 compare points
of the A0 RTL comparison rest on random cycles, while the equivalence check
proves the A0 and A1 layout netlists equal to their RTL in full. The A1 fault
runs copied the project without 143 built files of over 1 MB, as the run's
note says; the three faults were still caught.

The own checks were not run again here: they passed in signoff_06 on the same
build. The signoff/pending rows ``first_route_overflow`` (the project's own,
judged by no check) and the two power goal rows stay open. Release 1.1 is
therefore not released: its release bars fail on the power goal alone.
