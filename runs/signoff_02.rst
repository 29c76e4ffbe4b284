Second whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
3c68245 on the layout of run route_11, with the flow's stages already built
from the same files (their content stamps matched). The sign-off command
passed every check in 53 minutes, and recorded runs/signoff.csv::

    PASS  structure    6 of 6 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 496 s
    PASS  antenna      1 of 1 items passed, 699 s
    PASS  coverage     8 of 8 items passed, 798 s
    PASS  slack        45 of 45 items passed, 962 s
    PASS  lvs          10 of 10 items passed, 1529 s
    PASS  clocks       16 of 16 items passed, 1786 s
    PASS  gatesim      24 of 24 items passed, 1923 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  ir           2 of 2 items passed, 2070 s
    PASS  drc          3 of 3 items passed, 2311 s
    SIGNOFF PASS ifmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Route_11 is route_10 with the port nets renamed at buffer insertion (placement
and timing unchanged, setup +0.004 ns and hold +0.143 ns in the flow's
extraction). A first whole run on route_10 had failed structure and
equivalence on those names and was stopped.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_01 (route_06)
     - signoff_02 (route_11)
   * - setup slack, func, ss (ns)
     - 0.209
     - 0.112
   * - hold slack, func, ff (ns)
     - 0.093
     - 0.124
   * - setup slack, shift, ss (ns)
     - 0.941
     - 0.470
   * - cclk latency, ss (ns)
     - 5.007
     - 4.804
   * - clock skew / port register skew (ns)
     - 0.357 / 0.158
     - 0.452 / 0.260
   * - clock slew, worst pin (ps, limit 150)
     - 158.97 at tt
     - 123.8
   * - power (mW), 1.5 mW per SRAM
     - 101.0
     - 101.1
   * - static IR drop
     - 0.05%, fed over every strap
     - 0.29% (5.2 mV), fed at the strap ends
   * - line / branch coverage
     - 94.7% / 85.7%
     - 100% / 100%
   * - mutants caught, all / control
     - not run whole
     - 26 of 30 / 20 of 20
   * - antenna nets, DRC markers, LVS
     - 5, 6 (npc.2), macros differ
     - 0, 0, pass
   * - die (um)
     - 2,498.3 x 1,561.3
     - 2,532.8 x 1,583.0
   * - placed cells, without fill and taps
     - 71,302
     - 74,196

The four surviving mutants are a clock gate's clock inverted at a delay
line's control gate (its registers load the same values half a cycle
early), ``pair_stage2`` without reset (it takes ``pair_stage1``'s reset value
at the first clock of any reset that meets the specified length), one bit of
the bin transform's -32768 clamp (the output never comes within 32 of it with
TAPS = 3) and the delay line's bypass inverted (the register flips twice
between load and use).

The project's own checks then ran. Scan shift, four-state reset, port clock
arrivals, bench figures and the final floorplan check passed. The spare check
failed on the final layout, because it counted the fill and tap cells as
instances (1.90% of 221,338). Once it counted only cells with a function it
passed (5.67% of 74,168, no window short of 12 gates or 2 flops), and
``make -k own-checks`` was run again on the same layout with every check
passing.

.. list-table:: Port register clock arrival, slow corner (own check)
   :header-rows: 1

   * - group
     - registers
     - mean (ns)
     - skew (ns)
   * - converter in / out
     - 24 / 24
     - 5.055 / 5.039
     - 0.208 / 0.176
   * - carrier in / out
     - 132 / 117
     - 5.046 / 5.083
     - 0.103 / 0.420
   * - register in / out (rclk)
     - 44 / 33
     - 1.349 / 1.305
     - 0.066 / 0.065

Not covered by this run: the SRAM paths and SRAM power rest on its typical
view and 1.5 mW a macro, so those figures are estimates. The re-pipelining
proof of the inverse transform does not decide and is listed as pending. The
density rules of the DRC deck were not checked by the sign-off command, and
no density check of the project's own was run. The RTL-to-netlist comparison
rests 972 of its 25,422 compare points (the return carriers' alarm and loop
registers among them) on 20,000 random cycles rather than on a proof, while
the equivalence of the synthesized and final netlists is proved.
