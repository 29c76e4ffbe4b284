==================================
IF Cable Multiplexer Integration
==================================

``ifmux`` is hardened as one level, with no partition inside it. The chip
places two copies, one for each cable port. Each copy is a rectangle of
1.6:1 with the converter pins on the west edge, the carrier ports on the east
edge and the register port and scan on the north edge. The ports and their
budgets are given in the *IF Cable Multiplexer Interface*, and the outline,
macro rows and power grid in the *IF Cable Multiplexer Specification*,
section Floorplan.

Timing
======

The block is one level, so every path is timed flat in its own sign-off run
and no flat timing across a hierarchy is needed. The chip times the block
from its timing models or from its netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``cclk``
     - 12.121 ns (82.5 MHz)
     - converter clock, also the carrier ports' clock
   * - ``rclk``
     - 40.0 ns (25 MHz)
     - register clock, asynchronous to ``cclk``
   * - both, in ``shift``
     - 40.0 ns (25 MHz)
     - scan shift, each chain on one clock

The clock trees start at the pins, ``cclk`` on the west edge and ``rclk`` on
the north edge. The root ``clkbuf_16`` of ``rclk`` stands beside its pin, and
that of ``cclk`` on the west edge 180 um north of its pin, where the inverse
transform's placement region ends. The chip
must balance its own clock to the block's insertion delay below. The mean
arrival is that of sign-off at each corner (run signoff_10); the earliest and
latest register arrivals come from ``make report-clock-tree`` on sign-off's
extracted parasitics of the same layout (run route_16), and the typical corner
has no such figure. The two measures differ: the report's own mean of the
``cclk`` registers at ss is 5.21 ns against sign-off's 4.97 ns, and sign-off's
mean of ``rclk`` at ss lies 0.02 ns under the report's range.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ns)
     - earliest to latest register (ns)
   * - ``cclk``
     - ss_100C_1v60
     - 4.97
     - 4.90 to 5.87
   * - ``cclk``
     - tt_025C_1v80
     - 2.77
     -
   * - ``cclk``
     - ff_n40C_1v95
     - 1.83
     - 1.78 to 2.19
   * - ``rclk``
     - ss_100C_1v60
     - 0.73
     - 0.75 to 0.77
   * - ``rclk``
     - tt_025C_1v80
     - 0.41
     -
   * - ``rclk``
     - ff_n40C_1v95
     - 0.28
     - 0.29 to 0.29

Sign-off measures 0.92 ns of skew between the registers of ``cclk`` that
share a path and 0.28 ns between the registers of each port group (run
signoff_10). Route_14, the earlier layout of release 1.1 without the clock
gates of the datapath stages and register pages, had 0.45 and 0.16 ns with a
mean ``cclk`` arrival of 4.94 ns at ss, route_15, the first layout with them,
0.95 and 0.48 ns with 6.02 ns, and release 1.0 (route_13) 0.30 and 0.17 ns
with 4.81, 2.68 and 1.78 ns at ss, tt and ff. The tree is the tree builder's
own, 11 to 15 cells from the pin to a register, with the leaves aiming at
200 ps at ss. Each clock gate of registers is copied for parts of its
registers within 800 um, each copy at the mean place of its part, so no
gated tree spans more than such a part (run record gating_02).

The port budgets of the interface are met against the mean clock arrival of
each port group's registers, as the sign-off command measures them, so the
chip must deliver ``cclk`` and ``rclk`` to the block's clock pins with its own
insertion delay and give the converters and the modem the block's insertion
delay on top. The models carry that insertion delay in their arcs.

Supplies
========

The block has one supply pair, ``VPWR`` and ``VGND`` (1.8 V). Its met5 straps
run east to west across the whole block, and only their end pieces at the
west and east edges are pins. The chip grid must join every strap at both
ends. The static drop limit of 2% of the supply is judged for the block alone
with the chip grid taken as ideal at those pins, so the chip's own drop to
the pins comes on top of it.

Signals use met1 to met4 only. Met5 over the block carries the block's
straps, and the chip must not route over it.

Stepping A1
===========

A1 is a metal-only change of A0: the same cells in the same places, the same
ports, pins, outline and clock tree, with only mcon, met1 to met4 and the
vias between them changed. ``make a1-handoff`` builds its views by the rules
of the section below from the A1 layout into ``build/a1/handoff``, with the
same file names, and integration can swap them for A0's without touching the
floorplan of the chip. The spare flop that holds the clip flag was already a
sink of its ``cclk`` leaf in A0, so the clock trees and the insertion delays
above are those of A1 too.

Nothing changes at the ports. Two behaviours of the registers change, as the
*IF Cable Multiplexer Interface* gives them. While a return carrier's pilot
alarm is raised, its gain and slope hold their values (``RX_CONFIG.freeze_gs``
still freezes them as in A0). ``STICKY`` bit 31 (``tx_clip``) is set when a
DAC sample saturates and cleared by writing one, where A0 reads 0. Software
can tell the steppings apart by that bit only after a clip, since the
identification register is the same in both.

Fill
====

The block carries no metal fill and no diffusion or poly fill beyond the fill
cells in its rows, and its sign-off judged no density rule. The chip's fill
must therefore cover the block like the rest of the die, on li1 and met1 to
met5, so that the chip meets the kit's density rules over every window that
the block touches. Inside the eight SRAM footprints the macros' own layout
stands and no fill may be added on the layers that they use. Elsewhere the
chip's fill keeps the kit's spacing to the block's wires and to the met5
straps and their pins at the west and east edges. Fill adds coupling to the
block's nets, and the sign-off timing was extracted without it, so the chip's
timing run should be extracted with its fill in place.

Test
====

Full scan has eight chains, seven on ``cclk`` and one on ``rclk``. ``scan_mode``
bypasses the reset synchronizers, and ``scan_en`` selects shift and opens the
clock gates. In functional use both are tied low. The chains and their
lengths are listed in the flow's ``scan_chains.rpt``.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff`` from the routed
database and GDS of the flow, and ``HANDOFF_SOURCE`` and ``HANDOFF_DIR`` name
other folders. The manifest is written only once the checks at the end of
this section pass.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how made
   * - layout
     - ``ifmux.gds``
     - copy of the merged GDS of ``make gds``
   * - abstract
     - ``ifmux.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, every layer closed over
       the block, antenna areas on every signal pin
   * - netlist for timing and simulation
     - ``ifmux.v``
     - ``write_verilog``, without the fill and tap instances, which have no
       timing view
   * - netlist for LVS
     - ``ifmux_pg.v``
     - ``write_verilog -include_pwr_gnd``, every cell kept
   * - timing models
     - ``ifmux_func_<corner>.lib``, ``ifmux_shift_<corner>.lib``
     - ``write_timing_model``, one session for each mode and corner
   * - parasitics
     - ``ifmux_<corner>.spef``
     - ``extract_parasitics`` with the corner's rules, then ``write_spef``
   * - constraints
     - ``ifmux_func.sdc``, ``ifmux_shift.sdc``
     - copies of the two modes
   * - functional constraints, resolved
     - ``ifmux_func_plain.sdc``
     - ``write_sdc`` in the typical session
   * - spare-cell map
     - ``ifmux_spares.csv``
     - every spare with its cell, kind, place and state (``free``, ``used``
       or ``tie``); the A1 map adds the change that took each used spare
   * - manifest
     - ``manifest.sha256``
     - sha256 of every view and of the routed database

Each corner and mode is written in a session of its own, with only its cell
library and the SRAM's typical view loaded. With several corners in one session, the
fast model takes the slow corner's clock-to-output, which hides hold misses
at the top.

.. list-table::
   :header-rows: 1

   * - corner
     - cell library
     - extraction rules
   * - ``ss_100C_1v60``
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
   * - ``tt_025C_1v80``
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ``ff_n40C_1v95``
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``

Every port net carries its port's name in the netlists, the SPEF and the
SDC. An inner net that held a port's name is called ``net_<port>`` (for
example ``net_reg_wdata_13_``), so these names differ from the routed DEF.

The functional models hold ``scan_en`` and ``scan_mode`` at 0 and the shift
models hold them at 1 with both clocks at 25 MHz, each by the case analysis
of its mode's constraints, so neither has arcs on these two pins. They are written without a driving cell on ``cclk`` and
``rclk``, because the model would count that cell into every arc and the top
adds its own driver. They do not carry the specification's 5% on-chip
variation derate, and the top must apply it to the block's arcs as to its
own cells. A model written from the constraints without their derate lines
is identical, so the arcs hold none. The SRAM has a typical view only, so its paths are timed at
typical in every model, and figures that rest on them are estimates. Path
exceptions that name ``-through`` or ``-to`` are left out of the models. In
the functional constraints they cover only paths between registers (the SRAM
read and the bridge crossings), so no port arc changes.

The resolved constraints name the block's registers as reference pins of the
port budgets. They therefore serve with ``ifmux.v`` and a SPEF, not with the
models.

The netlist, the typical SPEF and the resolved constraints are read together
in the open timer, and every net with a load must carry parasitics. The
clock-to-output delay of every output must grow from the fast model to the
slow one. LVS of ``ifmux_pg.v`` against the GDS is not part of ``make
handoff``; the sign-off run's LVS covers the layout against its own netlist.
