=============
Design Review
=============

The plan was reviewed before design work by working concrete cases through it,
and then corrected. R1 to R10 are the findings of that review. R11 to R14 come
from a second reading of the corrected plan. Each of them held for the plan and
is fixed in the design as the *IF Cable Multiplexer Specification* describes.
R15 to R20 come from the review of the clock gates of release 1.1 (section
*Test and clock gates* of the specification), which worked cases through the
specification and the change alone. Its other cases held: the enable timing
of every new gate, glitches, the outputs and the other stage 7 registers in
idle cycles, resets while a gate is off, scan shift and capture through the
gates, every register write, latency and throughput.
A testbench run is named by its test (``+test=workload`` runs the workload
run). Sign-off's bench check runs all twelve runs, on the RTL and on both
netlists, and its power check the workload run alone. The stepping A1 bench
keeps ten of them, drops the second seeds of the bins and reset_converter runs,
and adds the pilot_hold and clip runs. Placement runs are named as in the run records. The table names each
cover, not its present result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last ADC pair of a block and every return valid both fall in
       ``fc`` = 7, so the return latency must be a multiple of 8. At 21 cycles
       the result lands in ``fc`` = 4, and carriers 0 to 2 leave the shared
       datapath one to three cycles early with nothing to hold them.
     - high
     - An output register loaded in ``fc`` = 6 aligns all four carriers. The
       return latency is 24 cycles and moves only in steps of 8.
     - workload run (measures both latencies on every carrier before and
       after a converter reset, checks them against ``RX_LATENCY`` and
       ``TX_LATENCY``, and prints ``rx_latency_cycles`` and
       ``tx_latency_cycles``), and every run, which compares the pins with the
       model at the fixed latency in every cycle
   * - R2
     - The host raises ``reg_req`` while ``crst_n`` is low. The ``rclk`` side
       holds its request high, and a ``cclk`` side that waits for a low request
       after its reset never serves it, so ``reg_ack`` never comes.
     - high
     - After ``crst_n`` the ``cclk`` side starts idle and serves a high request
       as a new one. Only the ``rclk`` side waits for a low acknowledge after
       its own reset. The minimum ``crst_n`` covers three ``rclk`` cycles.
     - reset_converter run (access raised during ``crst_n``, access in flight
       when it asserts, minimum length, each cycle of the transfer, exactly one
       ``reg_ack`` each time)
   * - R3
     - ``rrst_n`` asserts 10 ns after a write was accepted. The ``cclk``
       synchronizer already holds the request, but the reset has cleared the
       address and data, so 0 is written to word 0. ``crst_n`` does the same
       to read data.
     - high
     - The address, write and read-data holding registers have no reset and
       load only while the handshake is idle. Only the request, acknowledge and
       port output flops are reset, so a cut access is performed whole or not
       at all.
     - reset_converter and reset_register runs (each reset alone in each
       cycle of a write and of a read, written word and read data checked
       against the model), reset_both run
   * - R4
     - With the detectors after the gain, a carrier moved to a bin 9 dB weaker
       raises the alarm, the A1 hold freezes ``g``, the pilot power stays low
       and the alarm never clears.
     - high
     - The detectors and the alarm act on ``e`` ahead of the gain, the gain
       loop scales the measured power by ``g^2``, and the hold never stops the
       detectors or the alarm.
     - loops run (pilots muted and restored, 9 dB level step, loops resume
       and converge after the alarm clears), and in the A1 bench the
       pilot_hold run (``g`` and ``k`` held bit for bit while the alarm is
       raised, mute and restore in alternating pairs of windows with the
       gain inside its band, a 9 dB step that raises no alarm and that the
       gain makes up, loops settling after the pilots return)
   * - R5
     - One freeze net per carrier covers all three loops, so the A1 hold stops
       the LO-leakage loop too. The requirement does not ask for that, and an
       A1 patch written from the requirement is then not equivalent to the
       metal change.
     - medium
     - Two freeze nets per carrier, ``freeze_lo_net`` and ``freeze_gs_net``.
       A1 gates only ``freeze_gs_net``.
     - loops run (each freeze alone), the A1 pilot_hold run (the leakage
       estimate follows an offset step during the hold), and the equivalence
       of the A1 layout netlist with the patched RTL (``make a1-equiv``)
   * - R6
     - A block reaches the bin transform four cycles after its first samples,
       so a bin change at a frame boundary uses the old twiddles for one half
       of the branches and the new ones for the other.
     - low
     - The bin is sampled once when the block starts in the transform, and
       the bin, delay and enable travel down the pipeline with the block.
     - bins run (changes in every cycle of the frame in both directions, no
       output mixes two bins)
   * - R7
     - At ``D`` = 100 a return carrier disabled in frame ``F`` asserts valid
       for 100 more frames from its SRAM, and a transmit carrier moved to
       another bin sends its 100 stored samples on the new bin.
     - medium
     - Transmit words carry the 3-bit bin. A return bin or enable change holds
       the valid low until ``D`` new words are written.
     - delay run (bin and enable changes at ``D`` = 0, 1, 100 and 512 in both
       directions)
   * - R8
     - Both banks and both transforms, 22,000 cells at about 11.5 um2, need
       about 252,000 um2 in an open slot of about 293,000 um2, which is 86%
       before taps and spares and 98% at TAPS = 5.
     - high
     - Only the two banks stay in the slot (56%). The transforms move to the
       west end of the northern row channel with a wire stage. TAPS = 5 is
       checked against the western column channel before it is chosen.
     - run place_03 (density of the slot and the channels after global
       placement)
   * - R9
     - About 108 windows need at least 1,296 spare gates and 216 spare flops,
       against 1,400 spares planned. A 50 um grid puts one column inside a
       70 um channel, where a window then holds 6 gates, not 12.
     - medium
     - Clusters of six gates and one flop every 45 um along each channel's
       centre line and the east strip, a 50 um grid in the open slot, about
       1,800 spares in all.
     - ``scripts/check_spares.tcl`` on the placed layout, seen to fail in run
       place_02 (two windows short), and on the final layout among the own
       checks of ``make signoff``
   * - R10
     - Three macro rows and two 85 um channels take 1,419.6 um of a core
       1,420 um tall, so the ``clk1`` and ``addr1`` ties of the outer rows on
       the core boundary cannot be routed.
     - medium
     - Strips clear of cells at the north and south edges, row channels of
       at least 80 um with the halos, and no row narrower than 14 um beside a
       macro. As built (run route_10) the strips are 10.50 and 6.62 um and the
       row channels 149.26 and 156.16 um.
     - ``scripts/check_floorplan.tcl`` on the placed and the final layout
       (keep-outs, macro orientation, port 0 pins facing a channel, port
       pins), and sign-off's routing check, which finds no open on any SRAM
       pin from run route_08 on
   * - R11
     - With the A1 hold, applying the loop update in the dump's own turn,
       gated by the alarm from before the dump, lets the false update of the
       dump at which the pilots are muted through and blocks the good update
       of the dump at which they return.
     - high
     - The alarm is updated at the dump first. The loop update is applied one
       carrier turn later, gated by ``freeze_gs_net`` as sampled in that turn.
     - loops run, and the A1 pilot_hold run, in which the model applies the
       update one turn after the dump, gated by the freeze net as sampled
       then, and the bench compares ``g`` and ``k`` with it at every dump
   * - R12
     - ``crst_n`` clears the ``cclk`` acknowledge while ``reg_ack`` is high.
       The synchronized acknowledge falls early, the host still holds
       ``reg_req`` in that cycle, and the bridge takes the same access twice.
       Its second ``reg_ack`` then answers the host's next access, which is
       lost.
     - high
     - The bridge never accepts a request in a cycle in which ``reg_ack`` is
       high.
     - reset_converter run (a converter reset at each of 40 offsets across
       two back-to-back writes)
   * - R13
     - The SRAM drives its read data after the falling edge of its clock,
       which leaves half a cycle at the slow corner for a single-cycle read,
       and its Liberty view is typical only.
     - high
     - The SRAM clock is gated to two edges a frame and the read is captured
       two cycles after its request edge, under a multicycle constraint whose
       premise the delay line proves with an assertion. Figures through the
       macro stay estimates.
     - delay run, with the delay line's assertions active in every run
   * - R14
     - The A1 clip flag needs bit 31 of the ``cclk`` read-data holding register
       and of the ``reg_rdata`` output register. Synthesis removes both in A0,
       where they are always 0, and A1 would then need three flops where one
       spare flop is allowed.
     - high
     - Both registers are kept, and ``rdata_next[31]``, ``sticky_rd_sel``,
       ``sticky_we`` and ``wdata[31]`` are named nets that synthesis keeps.
     - synthesis, which keeps every register and reports a kept net missing
       from the netlist (the report does not stop the build), and the
       saturation run (``STICKY`` bit 31 read as 0 under full-scale transmit
       input, though the run does not check that both DAC lanes clip), and in
       the A1 bench the clip run (the flag set from each DAC lane alone,
       sticky, cleared by a write of one and not of zero, a saturation meeting
       a clearing write, each reset alone and in mid-traffic); the A1 change
       takes one spare flop (``make a1-spares``)
   * - R15
     - The page gates of the register file take ``addr`` and ``we`` from the
       ``rclk`` holding registers. The bound between the clocks must reach the
       gates' enable pins, and ``access`` must stay the input that decides
       the enable, or a hazard at the edge would clock a whole page.
     - low
     - Each page enable is ``access`` and the page decode, and the holding
       registers settle two converter cycles before ``access`` rises. The
       crossing bound of the constraints covers every path from ``rclk`` to
       ``cclk``, gate enables included.
     - sign-off's slack (gating checks at both corners) and crossings checks,
       and the registers run
   * - R16
     - The stage registers of the gated datapaths differ from the previous
       revision's in idle cycles, so a proof that maps register to register
       can't close for ``rx_carrier`` and ``tx_carrier``.
     - medium
     - Each changed unit is proved equal to its previous revision at its
       outputs, with the gates seen as load enables and the stage registers
       compared only while they hold a sample.
     - ``make proof-gates`` (tests/gate_proofs), each proof with a control
       that it finds different, and every bench run
   * - R17
     - Gated registers lag the free ones by the gate and the tree behind it,
       and the direct copies between stages on different gates (``w``, the
       detector sums, ``a``) have almost no logic, so skew between two gates
       turns into hold repair and its power.
     - medium
     - The tree builder balances the gated branches against the free ones,
       and hold is repaired at both corners as before. The hold buffers and
       the power are counted against route_14.
     - sign-off's slack and clocks checks, and the run record of the layout
       of release 1.1 (hold buffers, insertion delay and skew)
   * - R18
     - A gate moved to the mean place of its registers can land inside a
       macro when its registers lie in two channels, and legalizing then puts
       it hundreds of microns from them.
     - medium
     - Moving each gate to the clock pin nearest that mean was tried and
       doubled the tree's skew, so gates stay at the mean and a mean inside a
       macro is legalized to the nearest row. Since route_16 each gate is
       copied for parts of its registers within 800 um, each copy at its
       part's mean. The flow prints the farthest clock pin from its gate
       (1,206 um on route_15, 618 um on route_16).
     - the clock tree stage's log and the tree trials of run records
       gating_01 and gating_02
   * - R19
     - Moving every gate also moves the SRAM clock gates, whose only load is
       the macro's clock pin, and the legalizing after it can push the
       ``buf_12`` cells beside the SRAM pins.
     - medium
     - Gates of SRAM clocks stay in place, and the SRAM pin buffers are held
       while the moved gates are legalized.
     - sign-off's electrical check (0.07 ns at the SRAM address and mask
       pins)
   * - R20
     - The specification listed clock gates for the banks and delay lines
       only.
     - low
     - Section *Test and clock gates* lists the 23 new gates, their enables
       and their placement.
     - none needed
