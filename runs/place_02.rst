Spares in wide channels
=======================

With the repair allowance at 10.6% the die grew to 2,476.18 x 1,547.68 um. The
synthesized netlist is larger than the estimate in the specification's section
Outline (510,964 um2 of cells before scan against 440,000 um2 with spares), so
the row channels came out at 128.6 um and the column channels at 178.0 um with
halos, against the planned 80 and 70 um.

A single line of spare clusters along the centre of such a channel leaves
windows that lie over one side of the channel without reaching the line. The
first spare stage on this floorplan filled 292 such windows one cluster at a
time (4,691 spares) and still left two short::

    check_spares: 11812 windows over rows, 2 short of 12 gates or 2 flops
    check_spares:   (606 505) 8 gates 2 flops

The lines now follow the row width of each channel. A channel up to 92 um of
rows keeps one centre line. A wider one gets lines 46 um inside each row edge
and further lines at most 88 um apart, so that any window half over the rows
holds a whole line. Corner clusters at each crossing and the grid over the open
slot (45 um, full clusters on its outer ring) stay as before, and windows left
short are still filled by the spare stage itself.

.. list-table::
   :header-rows: 1

   * - spare stage
     - clusters
     - filled
     - gates
     - flops
     - short windows
   * - centre lines only
     - 755
     - 292
     - 3,936
     - 755
     - 2
   * - lines by channel width
     - 621
     - 17
     - 3,132
     - 621
     - 0

Both checks passed: utilization 45.4%, 11,973 windows over rows, spares 4.76%
of the instances. Setup WNS was 0.083 ns.
