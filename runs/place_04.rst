TAPS set to 3
=============

The first full synthesis counted 45,546 cells at TAPS = 4 and 43,660 at
TAPS = 3, against a target of about 39,000 placed cells with spares. No value
of TAPS reaches the target, because the return carrier datapath alone takes
about 14,300 cells where the plan estimated 5,500. TAPS = 3 comes nearest, so
it is the default from this run on. The function is unchanged: the prototype
filter has 48 coefficients in place of 64.

.. list-table::
   :header-rows: 1

   * - figure
     - place_03 (TAPS = 4)
     - place_04 (TAPS = 3)
   * - synthesized cells
     - 45,629
     - 43,755
   * - placed cells (no taps, with spares and repair buffers)
     - not recorded
     - 58,605
   * - die (um)
     - 2,476.2 x 1,547.7
     - 2,450.0 x 1,531.4
   * - utilization outside the macros
     - 45.3%
     - 45.3%
   * - setup WNS / TNS at ss (ns)
     - -0.072 / -0.814
     - -0.177 / -0.327
   * - hold WNS (ns)
     - 0.102
     - 0.266

Timing-driven global placement added 10.4% of cell area in repair buffers,
which is most of the gap between the synthesized and the placed count. The
worst path lies inside ``u_tx_bin_idft``: its pair count fans out to every
lane of the transform across about 1 mm, and the path is -0.177 ns. It is
within the bound of -0.61 ns for this stage. Slacks use ideal clocks and
placement parasitics, and paths through the SRAMs rest on its typical view,
so they are estimates.
