Runs
====

The table ``runs.csv`` holds one row for each run of the flow, of sign-off and
of the stepping A1 change, in the order in which the runs were made. A run
that decided something also has a record of its own in this folder. The table
``signoff.csv`` holds the figures that the last recorded sign-off run wrote for
both steppings, one figure a row. It is renewed only by a whole sign-off run
with ``SIGNOFF_FLAGS=--record``, and the release runs judge their figures
against it.

The columns of ``runs.csv`` are these:

``run``
   The name of the run, as the records use it.

``stage``
   The last stage that the run reached (``place_detail``, ``cts``,
   ``global_route``, ``route``, ``signoff`` or ``eco``).

``wns_ns``
   The setup WNS in ns at the slow corner, in the flow's own timing after that
   stage. On signoff and eco rows it is sign-off's figure.

``tns_ns``
   The setup TNS in ns in the same timing. It is empty where it was not
   reported.

``hold_ns``
   The hold WNS in ns at the fast corner, in the flow's own timing after that
   stage. Placement rows have it at the slow corner, since the flow reads the
   fast library only from the clock tree on. On signoff and eco rows it is
   sign-off's figure.

``overflow``
   On route rows, the overflow of the first global route in tracks against the
   adjusted capacity.

``drc``
   The violations that the detailed router left.

``cell_area_um2``
   The standard-cell area in um2 with the well taps, without fill cells and
   without the macros. This is the cell area of the floorplan's utilization.
   On tree and route rows it is the design area that the stage reports less
   the eight SRAM macros (2,276,308 um2). That report is read before the last
   antenna and routed repair rounds, so it can fall short of the floorplan
   check on the same layout. Route_13 and the rows on its layout carry the
   floorplan check's own figure (797,006 um2, against 791,438 um2 from the
   report). A sign-off row carries the figure of the layout that it judged,
   and the cell is empty where that layout has no row.

The columns of ``signoff.csv`` are these:

``name``
   The design of the sign-off configuration, ``ifmux`` for A0 and
   ``ifmux_a1`` for A1.

``figure``
   The name of the figure, with its unit as the suffix where it has one. Its
   ``cell_area_um2`` is the area of the placed cells without fill and without
   taps, and so differs from the column of the same name in ``runs.csv``.

``value``
   The value as sign-off wrote it.
