==================================
IF Cable Multiplexer Specification
==================================

The IF cable multiplexer (``ifmux``) joins four modem carriers to one IF cable
port. In the return direction it splits the ADC's real IF stream into 16
frequency bins with a polyphase analysis bank and delivers four selected bins as
complex carriers, each levelled and equalized by its own loops. In the transmit
direction it takes four complex carriers, applies gain, tilt pre-emphasis and
pilots, places them on their bins and combines them into the DAC's real IF
stream through a polyphase synthesis bank. Every carrier has a delay line of 0
to 512 samples in each direction, held in one 512 x 32 SRAM macro, so the
modem's bonding logic sees carriers aligned across different outdoor units and
cable runs. The IF chip holds two instances, one per cable port.

The block is built on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, and is implemented as one level. Its timing is therefore closed flat
within the block, and no timing across a hierarchy applies. The ports, the
register map and the outcome of every conflicting request are given in the *IF
Cable Multiplexer Interface*, which is written from this specification.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 42 18 22

   * - unit
     - function
     - estimate (cells, TAPS = 4)
     - synthesized (cells, TAPS = 3)
   * - ``rx_analysis``
     - 16-branch polyphase analysis bank, two branches a cycle
     - 7,000
     - 3,317
   * - ``rx_bin_dft``
     - bin transform for the four programmed bins, accumulated over the frame
     - 3,500
     - 5,177
   * - ``rx_carrier``
     - one datapath shared by the four return carriers in turn: LO-leakage
       loop, tilt equalizer, gain, pilot detectors, gain and slope loops, alarm
     - 5,500
     - 14,341
   * - ``tx_carrier``
     - one datapath shared by the four transmit carriers in turn: gain, tilt
       pre-emphasis, pilot insertion
     - 3,000
     - 4,661
   * - ``tx_bin_idft``
     - inverse transform, two real values a cycle
     - 4,000
     - 4,583
   * - ``tx_synthesis``
     - 16-branch polyphase synthesis bank, two DAC samples a cycle
     - 7,500
     - 4,399
   * - ``delay_line``
     - eight instances, each with one SRAM behind ``sram_512x32``
     - 1,000 a direction
     - 373 to 392 each (1,510 return, 1,557 transmit)
   * - ``reg_bridge``, ``reg_file``
     - register port crossing and register file
     -
     - 238, 3,234
   * - ``frame_timer``, ``reset_sync``, ``synchronizer``, ``clock_gate``
     - frame counter, reset synchronizers and wrappers
     -
     - 60 (``frame_timer``), 2 for each ``reset_sync``
   * - ``ifmux``
     - top level: converter and carrier port registers, transmit capture
     -
     - 770
   * - total
     -
     - about 37,000
     - 43,851

The estimates total about 37,000 cells at TAPS = 4, and the spares add about
1,800. Each tap was estimated to add about 1,600 cells to each bank. The
synthesized counts come from a build that keeps the unit boundaries, and the
synchronizers and clock gates count in the unit that holds them. The flat
synthesis counts 43,755 cells at TAPS = 3 and 45,629 at TAPS = 4, so the next
tap adds about 1,900 cells to the two banks together. Neither value reaches the
target of about 39,000 placed cells with spares, mainly because the return
carrier datapath takes about 14,300 cells against the 5,500 estimated.

The routed layout counts 76,473 cells without fill and taps (run route_16,
the layout of release 1.1), and that is the block's size. The kinds below are
counted by ``scripts/count_cells.tcl`` from the names that the flow gives the
cells it adds; the 99 copies of clock gates count with the synthesized
logic. Release 1.0 (route_13) counted 75,505.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - kind
     - cells, route_16
     - area (um2), route_16
     - cells, route_13
     - area (um2), route_13
   * - synthesized logic and registers, as scan flops
     - 42,618
     - 531,776
     - 40,066
     - 520,709
   * - setup repair (buffers and gates of timing repair)
     - 22,861
     - 137,190
     - 24,665
     - 149,990
   * - spares and their ties
     - 4,908
     - 47,911
     - 4,908
     - 47,911
   * - slew, load and wire repair
     - 1,932
     - 14,842
     - 2,280
     - 17,679
   * - clock tree
     - 2,071
     - 21,977
     - 1,561
     - 23,700
   * - hold buffers
     - 1,436
     - 6,047
     - 1,444
     - 5,892
   * - scan enable tree
     - 386
     - 3,273
     - 383
     - 3,363
   * - SRAM pin buffers
     - 104
     - 2,082
     - 104
     - 2,082
   * - antenna repair
     - 92
     - 440
     - 52
     - 268
   * - port buffers
     - 65
     - 488
     - 42
     - 315
   * - total
     - 76,473
     - 766,027
     - 75,505
     - 771,910

The setup repair is mostly the buffering that timing-driven placement adds to
the long channel wires at its first pass. Without it the placed setup slack
fell from -0.80 to -2.16 ns (run route_12b), and the tree's repair then spent
more on logic (run power_01), so it stays. Hold buffers fell from 2,507 to
1,444 once the scan chains were put in order by clock leaf after the tree.
Clock tree cells fell from 2,377 to 1,561 with leaf clusters of 100 um, and to
1,290 when the leaves aimed at a slew of 200 ps at ss in place of 150 ps
(run power_01). The 23 clock gates of release 1.1 took them to 1,872 and the
hold buffers from 1,672 to 2,696, since each gate drove a tree of its own
across its registers' channels (route_15, run record gating_01). Copies of
the gates for parts of their registers, the root buffers at their pins, the
unit region lifted after the tree and the scan chains taken leaf by nearest
leaf brought the hold buffers to 1,436 and the cells to 766,027 um2
(route_16, run record gating_02).

Notation
========

All arithmetic is exact integer arithmetic before the rounding or saturation
that is stated. Signed values are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - expression
     - meaning
   * - ``a <<< s``
     - shift left, ``a * 2^s``
   * - ``a >>> s``
     - arithmetic shift right, which rounds toward minus infinity
   * - ``a >> s``
     - logical shift right of an unsigned value
   * - ``rnd(x, s)``
     - ``(x + 2^(s-1)) >>> s``, rounding half up
   * - ``satN(x)``
     - ``x`` clamped to [-2^(N-1), 2^(N-1) - 1]
   * - ``clamp(x, lo, hi)``
     - ``min(max(x, lo), hi)``, so ``hi`` wins when ``lo > hi``

Clocks, modes and frames
========================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - clock
     - period
     - use
   * - ``cclk``
     - 12.121 ns (82.5 MHz)
     - converters, both datapaths, carrier state, register file
   * - ``rclk``
     - 40 ns (25 MHz)
     - register port side of the bridge, asynchronous to ``cclk``

Two modes are timed. In ``func`` both clocks run at the periods above and
``scan_en`` and ``scan_mode`` are held at 0. In ``shift`` both clocks run at
40 ns and ``scan_en`` and ``scan_mode`` are held at 1. Setup uncertainty is
0.36 ns and hold uncertainty 0.05 ns in both modes, with 5% on-chip variation.
Setup is closed at ss_100C_1v60 and hold at the fast corner.

One frame is eight ``cclk`` cycles and carries one block of 16 ADC samples and
one complex sample of each carrier (10.3125 MS/s). ``frame_timer`` holds the
frame cycle ``fc`` (0 to 7) and the frame index ``F`` (16 bits, wrapping). Both
describe the cycle seen at the pins. The first cycle after ``crst_n`` is
released through its synchronizer has ``fc`` = 0 and ``F`` = 0, and ``F``
increments when ``fc`` wraps from 7 to 0.

Return block ``m`` is the 16 ADC samples on the pins in frame ``F = m``, so
sample ``x[16m + s]`` (s = 0 to 15) of block 0 is the first one after reset.
Transmit block ``q`` is the carrier samples taken at ``car_frame`` (``fc`` = 7)
of frame ``F = q``. The pin schedule of each port is given in the interface
document, section *Frame and sample timing*.

Prototype filter
================

Both banks use one prototype low-pass filter of ``L = 16 * TAPS``
coefficients, a Hamming-windowed sinc with its cut-off at half a bin spacing,
scaled so that the coefficients sum to 65536 before rounding::

   t(i)  = (i - (L - 1) / 2) / 16
   w(i)  = 0.54 - 0.46 * cos(2 * pi * i / (L - 1))
   hr(i) = w(i) * sinc(t(i))            sinc(0) = 1, sinc(t) = sin(pi t) / (pi t)
   h[i]  = floor(65536 * hr(i) / sum(hr) + 0.5)        i = 0 .. L - 1

The values are computed in double precision. Every ``h[i]`` is nonzero and fits
16-bit signed. The tables for TAPS = 3, 4 and 5, together with the Q14 twiddle
tables below, are generated data. ``scripts/prototype_filter.py`` writes them
into ``rtl/ifmux_coeffs_pkg.sv``, which is committed and never edited by hand.
Each polyphase branch (every 16th coefficient) sums to about 4096, so the
analysis bank has a gain of about 2 from ``x`` to ``u`` and the synthesis bank
a gain of about 1/4 from ``v`` to ``y``.

The twiddles are Q14::

   C[n] = floor(16384 * cos(2 * pi * n / 16) + 0.5)     n = 0 .. 15
   S[n] = floor(16384 * sin(2 * pi * n / 16) + 0.5)

``C`` runs 16384, 15137, 11585, 6270, 0, -6270, -11585, -15137, -16384,
-15137, -11585, -6270, 0, 6270, 11585, 15137, and ``S[n] = C[(n - 4) mod 16]``.

TAPS is a parameter of ``ifmux``, and values 3 to 5 are allowed. It is 3, the
default of the top level, because that value comes nearest the size target
(section *Units*).

Return path
===========

Analysis bank
-------------

``x[n]`` is the 12-bit ADC stream. Branch ``p`` (0 to 15) of block ``m`` is::

   u_p[m] = sat16( rnd( sum_{k=0}^{TAPS-1} h[p + 16k] * x[16(m - k) + 15 - p], 11 ) )

Samples before block 0 are 0, because the histories reset to 0. The pair of
frame cycle ``j`` feeds branch ``15 - 2j`` (sample ``2j``, ``adc_data0``) and
branch ``14 - 2j`` (sample ``2j + 1``, ``adc_data1``). The history of a branch
is its own lane delayed by ``8k`` cycles.

Bin transform
-------------

Each carrier ``c`` has a bin ``b`` of 1 to 7. Bin 0 disables the carrier for
that block, and the transform then gives ``z`` = 0. For an enabled carrier::

   z_re = sat16( rnd( sum_{p=0}^{15} u_p * C[(b p) mod 16], 16 ) )
   z_im = sat16( rnd( sum_{p=0}^{15} u_p * S[(b p) mod 16], 16 ) )

This is ``z = sum_p u_p exp(+j 2 pi b p / 16)``. Because branch ``p`` holds
sample ``15 - p``, the transform is the ADC stream filtered by
``h[i] exp(+j 2 pi b i / 16)`` and taken at sample ``16m + 15``. It selects the
positive-frequency image of bin ``b``, and a tone above the bin centre turns
``z`` counter-clockwise from block to block (a tone a quarter of the carrier
rate above the centre multiplies ``z`` by +j each block). A full-scale real tone
at the bin centre, ``b / 16 * 165 MHz``, gives ``|z|`` of about 8188.
With TAPS = 3 each component of ``z`` lies within 10,736 of 0 before the
saturation, for any ADC input, and the reference model asserts this bound on
each block. The value before the saturation therefore stays at least 32 away
from -32768, a margin that the reference model asserts as well.

The bin of a block is the value of ``RX_CONFIG.bin`` sampled once when the
block starts in the transform, in the cycle in which its pair 0 reaches it
(``fc`` = 4 of frame ``m``). Every branch of a block uses that one bin, and the
bin travels with the block through the carrier datapath and the delay line.
Each block carries a flag ``changed``, set when its bin differs from the bin of
the carrier's previous block. The first block after reset compares its bin
with 0.

Return carrier datapath
-----------------------

The carriers share one datapath, one carrier a cycle, in the order 0 to 3. A
carrier's turn is cycles ``8 + c`` to ``14 + c`` of its block, counted as in
section *Latency*. Its state, ``g`` and ``k`` change at the clock edge that ends
the turn, and ``alarm_raised`` one edge later. Every carrier keeps its state in
its own register bank behind its own clock gate, except ``g``, ``k`` and the two
pending flags. These are registers outside the gated bank, so that a host write
can land in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 25 15 25

   * - state
     - format
     - reset
     - held in
   * - ``d_acc_re``, ``d_acc_im``
     - 26-bit signed
     - 0
     - bank
   * - ``wp_re``, ``wp_im`` (previous ``w``)
     - 16-bit signed
     - 0
     - bank
   * - ``au_re``, ``au_im``, ``al_re``, ``al_im``
     - 27-bit signed
     - 0
     - bank
   * - ``alarm``
     - 1 bit
     - 0
     - bank
   * - ``Pu``, ``Pl`` of the last dump (``PILOT_UPPER``, ``PILOT_LOWER``)
     - 24-bit unsigned
     - 0
     - bank
   * - ``g_d``, ``k_d`` (``g`` and ``k`` of the last dump)
     - as ``g`` and ``k``
     - 0
     - bank
   * - ``k`` (slope)
     - 16-bit signed, Q14
     - 0
     - loop register
   * - ``g`` (gain)
     - 16-bit unsigned, Q12
     - 4096
     - loop register
   * - ``pending_g``, ``pending_k``
     - 1 bit each
     - 0
     - loop register

For every block ``m`` in which the carrier is enabled, the steps below run in
this order. Steps 1 to 3 are the sample path, steps 4 and 5 the detectors and
the dump, and step 6 the loop update. The pilot phase ``n = m mod 4``,
``CONTROL.pilot_len`` and the dump decision are sampled once per block, in the
cycle in which carrier 0 of the block enters the datapath, and hold for all four
carriers.

1. LO leakage. ``d = d_acc >>> 10`` per component, and ``w = sat16(z - d)``.
   Unless ``freeze_lo_net`` is set,
   ``d_acc = sat26(d_acc + ((w <<< 10) >>> dstep))``, with ``dstep`` 0 to 15.
   The new ``d_acc`` is used from block ``m + 1``. Because ``d`` only moves
   toward ``z``, it keeps the bound of 10,736 at TAPS = 3, which the reference
   model asserts on each block. ``d_acc + (w <<< 10)`` then stays inside
   ``[-2^25, 2^25 - 1]``, so the ``sat26`` never acts, and the reference model
   asserts this sum too.

2. Tilt. ``e_re = sat16(w_re - rnd(k * wp_im, 14))`` and
   ``e_im = sat16(w_im + rnd(k * wp_re, 14))``, which is ``e = w + j k w'``
   with ``w'`` the previous ``w``. Then ``wp = w``.

3. Gain. ``y_re = sat14(rnd(g * e_re, 12))`` and
   ``y_im = sat14(rnd(g * e_im, 12))``. If either component saturates, the
   sticky bit ``rx_saturated[c]`` is set.

4. Detectors. The upper detector turns ``e`` by ``(-j)^n`` and the lower one
   by ``(+j)^n``, and each adds the result to its accumulators (``au`` and
   ``al``). The upper pilot lies a quarter of the
   carrier rate above the centre, so the turn brings it to DC.

   .. list-table::
      :header-rows: 1

      * - n
        - ``(-j)^n e`` (re, im)
        - ``(+j)^n e`` (re, im)
      * - 0
        - ``e_re``, ``e_im``
        - ``e_re``, ``e_im``
      * - 1
        - ``e_im``, ``-e_re``
        - ``-e_im``, ``e_re``
      * - 2
        - ``-e_re``, ``-e_im``
        - ``-e_re``, ``-e_im``
      * - 3
        - ``-e_im``, ``e_re``
        - ``e_im``, ``-e_re``

   The accumulators never wrap within a window of ``2^L`` samples for
   ``L`` up to 11.

5. Dump. With ``L = 4 + CONTROL.pilot_len`` (4 to 11), a dump happens in the
   block with ``m mod 2^L = 2^L - 1``. It uses the accumulators including this
   block's sample::

      a_u   = sat12(au >>> (L + 4))         per component
      a_l   = sat12(al >>> (L + 4))
      Pu    = a_u_re^2 + a_u_im^2           24-bit unsigned
      Pl    = a_l_re^2 + a_l_im^2
      Pm    = (Pu + Pl) >> 1
      alarm = (Pm < ALARM_LEVEL)

   Within a window of ``2^L`` samples the levels ``a_u`` and ``a_l`` fit 12
   bits, so the saturation acts only on a longer window (``pilot_len`` lowered
   within a window, or a dump block missed while the carrier was disabled).
   ``PILOT_UPPER`` takes ``Pu`` and ``PILOT_LOWER`` takes ``Pl``. When ``alarm``
   rises from 0 to 1 the sticky bit ``alarm_raised[c]`` is set. The dump stores
   ``Pu`` and ``Pl``, and stores the ``g`` and ``k`` held at the end of the turn
   as ``g_d`` and ``k_d``. It sets both pending flags and clears the
   accumulators, so block ``m + 1`` starts a new sum. The alarm is updated in
   this step, before the update of step 6 is applied.

6. Application. At the carrier's next enabled block (normally ``m + 1``), the
   update is computed from the stored values, with the ``GAIN_TARGET``,
   ``LOOP_STEPS``, ``GAIN_LIMITS`` and ``SLOPE_LIMIT`` in force for that block::

      G2    = (g_d * g_d) >> 12             20-bit
      M     = min((G2 * Pm) >> 12, 2^24 - 1)
      err   = GAIN_TARGET - M               signed
      g_new = clamp(g_d + (err >>> gstep), gmin, gmax)
      k_new = clamp(k_d + ((Pl - Pu) >>> kstep), -kmax, kmax)

   ``Pm`` is formed again from the stored ``Pu`` and ``Pl``. If ``pending_g`` is
   set, ``g = g_new``, and if ``pending_k`` is set, ``k = k_new``, unless
   ``freeze_gs_net[c]`` is set. The new values are used from the block after
   that (normally ``m + 2``). Both flags are cleared whether or not the update
   was applied. When that block is itself a dump block, its dump stores the
   ``g`` and ``k`` held before this application as ``g_d`` and ``k_d``, and its
   own update is applied at the next enabled block.

The alarm measures the pilots at ``e``, ahead of the gain, so it never depends
on ``g``. The gain loop scales the measured power by ``g^2`` and drives ``M``
toward ``GAIN_TARGET``. The slope loop drives the two pilot powers to equal.
``gstep`` and ``kstep`` run from 0 to 31, and ``kmax`` from 0 to 16383. Note
that ``err >>> 31`` is -1 for a negative error, so at the reset value of
``gstep`` a running loop still lowers ``g`` by one at each dump with a negative
error. The reference model asserts the
signs of both loops: a positive ``err`` never lowers ``g`` and ``Pl > Pu``
never lowers ``k``, except where the clamp acts.

Both banks are critically sampled, so a signal 3/4 bin above a bin centre also
appears in that bin 1/4 bin below its centre, and one 3/4 bin below it 1/4 bin
above, at the prototype's gain at 3/4 bin (-16.1 dB at TAPS = 3, -21.7 dB at 4
and -29.3 dB at 5). The pilots of a carrier on a neighbouring bin therefore
reach the detectors, and when the pilots of the two carriers are coherent the
gain and slope loops settle off their targets. With the DAC stream looped back
to the ADC at unit scale and transmit and return carriers on bins 3 and 4 with
equal pilots, ``k`` settles at about +3,060 and -2,970 at TAPS = 3. With the
carriers two bins apart the images lie in the prototype's stop band, and in the
same test ``k`` stays within 400 of 0.

A host write of ``GAIN`` or ``SLOPE`` lands in its register in any cycle, also
while the carrier is disabled, and the value is stored as written, without the
clamp of the loop. A block uses the new value when its turn reads the register
after the write. A ``GAIN`` write drops only the pending ``g`` update and a
``SLOPE`` write only the pending ``k`` update, and the other loop's update is
applied as usual. A ``GAIN`` or ``SLOPE`` write is held in its register from
the second cycle after the edge that performs the access (*IF Cable Multiplexer
Interface*, section *Cycle sequence*), one cycle later than the other
registers. One held in the
last cycle of a dump block's turn becomes the ``g_d`` or ``k_d`` of that dump.

A block with bin 0 leaves the carrier's bank unchanged (its clock gate is off).
It has no dump and no application, and its output is invalid. The window and
the block count ``m`` continue regardless, so the block count used by steps 4
and 5 is the global block index.

Freeze nets
-----------

Each carrier has two freeze nets. They are named nets that synthesis keeps.
Each is driven by a register of its own, which follows its ``RX_CONFIG`` field
one cycle later and resets to 1, as the field does. The register keeps each
freeze net a net of its own in the flat netlist, where A1 makes its change.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - net
     - stops
     - A0
     - A1
   * - ``freeze_lo_net[c]``
     - step 1 update of ``d_acc``
     - ``RX_CONFIG.freeze_lo``, one cycle later
     - as A0
   * - ``freeze_gs_net[c]``
     - step 6 application
     - ``RX_CONFIG.freeze_gs``, one cycle later
     - the A0 value ``| rx_alarm[c]``

``freeze_gs_net`` is sampled in exactly the turn in which the update is
applied, one carrier turn after the dump that computed it. Neither net stops the
detectors, the dump or the alarm. In A1 a dump that raises the alarm therefore
has its update dropped, and a dump that clears it has its update applied.

Return output
-------------

Carrier ``c`` of block ``m`` leaves the datapath with ``valid = (bin != 0)``,
``i = y_re`` and ``q = y_im``, and with ``i = q = 0`` when ``valid`` is 0. It
then passes its return delay line and is driven on ``car_rx<c>_valid``,
``car_rx<c>_i`` and ``car_rx<c>_q``, all four carriers in the ``car_frame``
cycle (``fc`` = 7). In every other cycle all three are 0.

Transmit path
=============

Carrier input
-------------

In ``fc`` = 7 of frame ``q``, each carrier's input is captured into a word with
the carrier's bin ``TX_CONFIG.bin[c]``, its valid and its sample. The word is
all zero when the valid is 0. A valid in any other frame cycle is dropped and
sets the sticky bit ``tx_frame_error[c]``. The word passes the carrier's
transmit delay line. The carrier is on for output block ``q`` when the delayed
word has ``valid`` = 1 and a nonzero bin. A word captured with valid 1 while
``TX_CONFIG.bin[c]`` is 0 is stored like any other and leaves as carrier off.
Because the bin travels in the word,
a bin or enable change applies from the first sample captured after it, and
samples already in the delay line leave on the bin they were captured with.

Transmit carrier datapath
-------------------------

The four carriers share one datapath in the order 0 to 3. Each has ``ap``
(previous ``a``, 16-bit, reset 0) and its configuration: ``gt`` (Q12 unsigned,
reset 4096), ``kt`` (Q14 signed, reset 0), ``Au`` and ``Al`` (14-bit signed,
reset 0). For an output block ``q`` in which the carrier is on, with ``s`` the
14-bit sample of the word::

   a_re = sat16( rnd(gt * s_re, 12) )
   a_im = sat16( rnd(gt * s_im, 12) )
   p_re = sat16( a_re - rnd(kt * ap_im, 14) )
   p_im = sat16( a_im + rnd(kt * ap_re, 14) )       then ap = a
   Z_re = sat16( p_re + Au * Re(j^n) + Al * Re((-j)^n) )
   Z_im = sat16( p_im + Au * Im(j^n) + Al * Im((-j)^n) )

``n = q mod 4``, where ``q`` is the block in which the word leaves the delay
line (the word of block ``q - D`` is sent as block ``q``). The upper pilot
``Au j^n`` turns by +j a block and lies a quarter of the carrier rate above the
bin centre, and the lower pilot ``Al (-j)^n`` lies the same distance below it.
When the carrier is off, ``Z`` is 0, it adds nothing to the transform, and
``ap`` holds.

Inverse transform
-----------------

For block ``q`` and ``s`` = 0 to 15, summing over the carriers that are on::

   v_s = sat16( rnd( sum_c ( Z_re[c] * C[(b_c s) mod 16] - Z_im[c] * S[(b_c s) mod 16] ), 16 ) )

This is ``v_s = Re(sum_c Z[c] exp(+j 2 pi b_c s / 16))``, the inverse of the
return convention, with the phase of ``Z`` referred to sample ``s`` = 0 of the
block. Carriers on one bin add before the saturation.

Synthesis bank
--------------

::

   y[16q + s] = sat12( rnd( sum_{k=0}^{TAPS-1} h[s + 16k] * v_s[q - k], 14 ) )

``v`` of blocks before block 0 is 0. The pair ``(y[16q + 2j], y[16q + 2j + 1])``
is driven on (``dac_data0``, ``dac_data1``). The nets ``dac_sat0`` and
``dac_sat1`` are 1 when the sample of that lane was clipped. They are
registered with ``y``, named and kept. A component 1/4 bin from a carrier's bin
centre also leaves the bank 3/4 bin from that centre on the other side, which is
1/4 bin from the neighbouring bin's centre, at the prototype's gain given in
section *Return carrier datapath*. A carrier at full scale (``|Z|`` of
about 8191) gives a DAC tone of about 512, so four carriers fit the 12-bit
range.

Delay lines
===========

Each of the eight delay lines holds one word a frame, written and read at a
fixed frame slot, in its own SRAM.

.. list-table::
   :header-rows: 1

   * - bits
     - return word
     - transmit word
   * - [13:0]
     - i
     - i
   * - [27:14]
     - q
     - q
   * - [28]
     - valid
     - valid
   * - [31:29]
     - 0
     - bin

The delay ``D`` runs from 0 to 512. The output for block ``m`` is the word of
block ``m - D``. ``D`` = 0 takes a bypass of the same pipeline depth, so the
delay adds exactly ``8 D`` cycles. ``D`` is sampled together with the read
address, one cycle before the block's word reaches the delay line, and that
block is the first written under a new ``D``.

Fill rule. The output is invalid (word 0) until ``D`` new words have been
written after any of these events:

* a reset,
* a change of ``D``,
* a return block with ``changed`` = 1 (return lines only).

The block that carries the event counts as the first new word, so exactly the
next ``D`` blocks, starting with it, leave invalid. An event during a fill
starts the count again. ``D`` = 0 never fills. While a line fills, its bit in
``STATUS`` (``rx_filling[c]`` or ``tx_filling[c]``) is set. No unwritten or
stale word leaves the block, because the SRAM contents are not reset.

SRAM access
-----------

Each line owns one ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind
``sram_512x32``. Port 0 does one read and one write a frame. Port 1 is tied
inactive (``clk1`` = 0, ``csb1`` = 1, ``addr1`` = 0). The macro's ``clk0``
comes from a clock gate enabled only in the read-request cycle and the
write-request cycle, so the macro sees exactly two rising edges a frame at any
``D``. With the input word presented in cycle ``t``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle or edge
     - action
   * - cycle ``t``
     - read request from registers: ``csb0`` = 0, ``web0`` = 1,
       ``addr0 = (wp - D) mod 512``
   * - edge ``t + 1``
     - macro latches the read
   * - cycle ``t + 1``
     - clock enable low (checked by an assertion of the delay line)
   * - cycle ``t + 2``
     - write request: ``csb0`` = 0, ``web0`` = 0, ``addr0 = wp``,
       ``wmask0`` = 1111, ``din0`` = word
   * - edge ``t + 3``
     - read data captured into the output register, macro latches the write,
       ``wp`` increments

The macro drives its read data after the falling edge of its clock, which
leaves half a cycle at the slow corner for a single-cycle read, and its Liberty
view is typical only. The read is therefore captured two cycles after the
request edge, under a multicycle constraint (setup 2, hold 1) whose premise, no
macro clock edge at ``t + 2``, is the delay line's assertion. The read address
and ``D`` are loaded at the edge that starts cycle ``t``, from the values of
cycle ``t - 1``. ``D`` = 512 reads the address about to be written, which works
because the read comes first. Every timing figure through the macro is an
estimate that rests on its typical-only view.

The macro's timing view asks for a slew of 0.04 ns at the address and mask
pins (``addr0``, ``wmask0``), where its setup and hold tables end. No cell of
the kit reaches that at ss. The routed load of such a pin is 10 to 11 fF, its
own capacitance and 14 to 23 um of wire from the first row outside the 10 um
halo. At that load a ``buf_12`` gives 0.051 to 0.058 ns at its output for input
slews up to 0.4 ns, the lowest of the kit's buffers, and at most 0.070 ns
reaches the pin through the wire (run route_13, extracted at ss). Each of these
104 pins is therefore driven by a ``buf_12`` of its own in the first row
beside it, which no repair changes, and the pins are held to 0.07 ns. The limit
stands in the copy of the timing view that the flow and sign-off read, since a
constraint file can't set a slew limit on a pin. Before this, the pins were
held only to the block's 0.5 ns and reached 0.33 ns (run route_11). Port 1's
address pins are tied low and never switch, so they keep the macro's default
limit of 0.5 ns.

The return line of carrier ``c`` takes its word at ``fc = (5 + c) mod 8`` and
the transmit lines at ``fc`` = 0. Each presents its output three cycles after
the input and holds it for eight cycles.

Latency
=======

Latency at ``D`` = 0 is constant for every carrier, bin and reset, and is at
most 40 cycles. Each grows by ``8 D`` cycles with the delay. The return latency
is counted from the cycle in which a block's last ADC pair is on the pins
(``fc`` = 7) to the cycle in which that block's carrier sample is on
``car_rx`` with its valid. The transmit latency is counted from the
``car_frame`` cycle in which a carrier sample is on ``car_tx`` to the cycle in
which the first DAC sample that it affects (pair 0 of the block) is on
``dac_data0`` and ``dac_data1``. A unit presents a result in a cycle when its
output register holds it, and cycle 0 is the reference cycle.

.. list-table:: Return stages
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - cycles
     - result presented
   * - ADC input register (pair ``j`` in cycle ``j - 6``)
     - 1
     - 1
   * - analysis bank, 3 stages (pair ``j`` in cycle ``j - 3``)
     - 3
     - 4
   * - bin transform, 3 stages, four ``z`` held for 8 cycles
     - 3
     - 7
   * - wait for the carrier's turn (carrier ``c`` enters in ``7 + c``)
     - 0 to 3
     - 7 + c
   * - carrier datapath: LO leakage 1, tilt 3, gain 3
     - 7
     - 14 + c
   * - delay line, 3 stages, output held for 8 cycles
     - 3
     - 17 + c
   * - output register, loaded in ``fc`` = 6
     - 7 - c
     - 24

.. list-table:: Transmit stages
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - cycles
     - result presented
   * - carrier input register
     - 1
     - 1
   * - delay line at slot ``fc`` = 0, 3 stages, output held for 8 cycles
     - 3
     - 4
   * - wait for the carrier's turn (carrier ``c`` enters in ``4 + c``)
     - 0 to 3
     - 4 + c
   * - carrier datapath: gain 3, tilt 3, pilots and saturation 1
     - 7
     - 11 + c
   * - inverse transform, started when carrier 3 is presented (cycle 14)
     - 3
     - pair ``j`` in 17 + j
   * - synthesis bank, 3 stages
     - 3
     - pair ``j`` in 20 + j
   * - DAC output register
     - 1
     - pair ``j`` in 21 + j

The return latency is 24 cycles and the transmit latency 21 cycles, and the
registers ``RX_LATENCY`` and ``TX_LATENCY`` read these constants. The return
figure can only move in steps of 8, because both the last ADC pair and the
carrier output sit in ``fc`` = 7. The 16 cycles of return margin and 19 of
transmit margin below the limit of 40 are kept for deeper pipelines. Every
multiplier is split over two register stages, and no stage holds more than
about eight full-adder delays at ss_100C_1v60.

Resets
======

``crst_n`` resets the ``cclk`` domain and ``rrst_n`` the ``rclk`` domain. Each
is asserted asynchronously and released through a two-flop reset synchronizer
of its own domain, which ``scan_mode`` = 1 bypasses. Either reset can be
asserted alone, and both clocks run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - reset
     - effect
     - minimum low time
   * - ``crst_n``
     - Every ``cclk`` flop takes its reset value (datapath histories,
       accumulators and pipeline registers 0, loop state and registers as
       listed). The frame counter restarts and every delay line fills again.
       Carrier outputs, ``car_frame`` and the DAC outputs are 0, transmit
       samples are ignored, and a register access waits and completes after
       release. The SRAM contents and the bridge's read-data holding register
       are not reset.
     - 120 ns
   * - ``rrst_n``
     - The bridge's ``rclk`` side is reset: ``reg_ack`` and ``reg_rdata`` are
       0 and no request is accepted. The acknowledge synchronizer resets to 1,
       so after release the bridge accepts nothing until the synchronized
       acknowledge is low. The register file and both datapaths run on
       unchanged. The address, write-enable and write-data holding registers
       are not reset.
     - 120 ns

Both minimum lengths are three ``rclk`` cycles. For ``crst_n`` this covers the
``rclk`` acknowledge synchronizer of the bridge, so an acknowledge from before
the reset never completes a later access, and it also covers the ``cclk``
synchronizer. For ``rrst_n`` it covers the ``rclk`` synchronizer and lets the
``cclk`` side see the request drop and lower its acknowledge before the
``rclk`` side leaves reset. Every pipeline register resets asynchronously, so
no pipeline needs flushing. A cut register access is performed whole or not at
all, because the holding registers carry no reset and load only while the
handshake is idle.

Register file and bridge
========================

Every register sits in the ``cclk`` domain. ``reg_bridge`` carries an access
from ``rclk`` to ``cclk`` with a four-phase request and acknowledge pair, each
crossing through a two-flop synchronizer, and returns the read data the same
way. These, with the two reset synchronizers, are the only crossings. The map,
the handshake and the bridge's behaviour around resets are given in the
interface document, sections *Register port* and *Register map*.

A configuration field is sampled once per block by the unit that uses it, so
every block is processed with one setting. A bin or enable change acts at the
bin transform (return) or at the capture (transmit), and a delay change at the
delay line, and each travels down the pipeline with its block.

Test and clock gates
====================

Every flop is a scan flop. Eight chains are stitched by location after
placement, seven in the ``cclk`` domain and one in the ``rclk`` domain, so no
chain crosses a clock. ``scan_in[7:0]`` and ``scan_out[7:0]`` stand in the RTL
with ``scan_out`` driven 0, and the chains are stitched in the layout.
``scan_mode`` = 1 bypasses both reset synchronizers.

Clock gates are instances of ``clock_gate``, which wraps
``sky130_fd_sc_hd__sdlclkp_1`` with ``scan_en`` on its test enable. There is one
gate for each carrier section:

* each return carrier's loop bank, enabled in that carrier's turn when its bin
  is nonzero,
* each transmit carrier's bank,
* each delay line's control and its SRAM clock.

Registers that take new data in only some cycles have gates of their own too.
The shared carrier datapaths take a sample in four cycles of every eight, and
the configuration registers change only on a register write.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - gates
     - registers
     - enable
   * - ``rx_carrier`` ``stage_gate[k]``, k = 1 to 6
     - stage k of the return datapath
     - ``entry_active`` for stage 1, ``stage_active[k-1]`` for the rest
   * - ``rx_carrier`` ``stage_gate[7]``
     - stage 7, with ``y_re``, ``y_im`` and ``y_saturated``
     - ``stage_active[6] | stage_active[7]``
   * - ``tx_carrier`` ``stage_gate[k]``, k = 1 to 6
     - stage k of the transmit datapath
     - ``entry_active`` for stage 1, ``stage_active[k-1]`` for the rest
   * - ``tx_carrier`` ``stage_gate[7]``
     - ``Z_re``, ``Z_im`` and ``Z_bin``
     - ``stage_active[6] | stage_active[7]``
   * - ``reg_file`` ``global_gate``
     - ``CONTROL`` and ``SCRATCH``
     - a write to the global page
   * - ``reg_file`` ``page_gate[c].rx_gate``
     - the return carrier page of carrier c
     - a write to that page
   * - ``reg_file`` ``page_gate[c].tx_gate``
     - the transmit carrier page of carrier c
     - a write to that page

A datapath stage loads only while the stage before it holds a sample, so a
stage's registers keep their last sample in idle cycles where they used to
took the previous stage's idle value. A stage's registers are taken up only by
the next stage while they hold a sample, and by the loop banks in a carrier's
turn, so the outputs are unchanged. The output stage also loads in the cycle
after its last sample, which clears the outputs to 0 in idle cycles. The
stage control, the loop-state registers, the sticky status and the loop-state
write strobes stay on the free clock. The RTL has one gate for each group.
Before the tree is built, the layout copies each gate of registers for parts
of its registers, at most 256 within 800 um of half-perimeter, each copy on
the same clock, enable and test enable and at the mean place of its part, so
that no gate drives a tree across half the die (route_16 has 99 copies, run
record gating_02). Gates of SRAM clocks are not copied.

Because ``scan_en`` opens the SRAM clock gates, shift leaves the SRAM contents
undefined. The ``crst_n`` that follows test restarts every fill.

Stepping A1
===========

A1 is a metal-only change of the routed A0 database with two functions:

* pilot-loss hold, in which ``freeze_gs_net[c]`` becomes
  ``freeze_gs | rx_alarm[c]`` (LO-leakage loop, detectors and alarm keep
  running, so the hold ends when the pilots return),
* a transmit clip flag in ``STICKY`` bit 31, set when ``dac_sat0`` or
  ``dac_sat1`` is 1 and cleared by writing one.

Each change uses at most 30 spare gates and one spare flop, and leaves
diffusion, poly, li1, licon, via4 and met5 identical to A0. A0 therefore keeps
these nets by name:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - net
     - unit and meaning
   * - ``rx_alarm[3:0]``
     - carrier datapath, alarm state
   * - ``freeze_gs_net[3:0]``, ``freeze_lo_net[3:0]``
     - carrier datapath, freeze nets
   * - ``dac_sat0``, ``dac_sat1``
     - synthesis bank, saturation of each DAC lane
   * - ``sticky_we``
     - register file, write strobe of ``STICKY``
   * - ``wdata[31]``
     - register file, bit 31 of the ``cclk`` write data
   * - ``sticky_rd_sel``
     - register file, read select of ``STICKY``
   * - ``rdata_next[31]``
     - register file, input of bit 31 of the ``cclk`` read-data holding
       register

Pilot-loss hold
---------------

In A1 the register behind ``freeze_gs_net[c]`` loads
``RX_CONFIG.freeze_gs[c] | rx_alarm[c]`` in every cycle and still resets to 1.
The alarm is written at the dump, and the update of that dump is applied at
the carrier's next enabled block, where ``freeze_gs_net[c]`` is sampled. A
dump that raises the alarm therefore has its ``g`` and ``k`` updates dropped,
and ``g`` and ``k`` keep exactly their values for as long as the alarm stays
raised. The LO-leakage loop, the detectors and the alarm run as in A0, so the
first dump whose mean pilot power is back above ``ALARM_LEVEL`` clears the
alarm and its update is applied. Host writes of ``GAIN`` and ``SLOPE`` are
taken during the hold as in A0.

Transmit clip flag
------------------

In A1 ``STICKY`` bit 31 (``tx_clip``) is set at the clock edge at which
``dac_sat0`` or ``dac_sat1`` is 1. These nets lead the DAC output register by
one cycle, so a read in the cycle in which a clipped sample is on
``dac_data0`` or ``dac_data1`` already returns the flag set, and a clearing
write meets the saturation when it falls in the cycle before. It stays set until
a write to ``STICKY`` with bit 31 at 1. A write with bit 31 at 0 leaves it. A
saturation in the cycle of a clearing write wins, so the bit stays set. The
bit is a ``cclk`` register, so ``crst_n`` clears it and ``rrst_n`` leaves it.
While ``crst_n`` is low the DAC outputs are 0 and nothing clips.

In A0, ``STICKY`` bit 31 reads 0 and ignores writes. Bit 31 of the ``cclk``
read-data holding register and bit 31 of the ``reg_rdata`` output register
exist in A0 and are kept. They carry bit 31 of every read, which ``SCRATCH``,
``GAIN_LIMITS`` and ``LO_LEAKAGE`` use, so the clip flag needs only its own
flop. Synthesis keeps every register under its RTL name and reports any of the
nets above that is missing from the netlist, although the report does not stop
the build.

Spares
------

Spares are inserted after global placement as small clusters of inverters,
NAND2, NOR2, AOI21, MUX2 and ``cclk`` scan flops, with the flops on clock
leaves and in the chains. Every 100 x 100 um window of the core that lies at
least half over standard-cell rows, slid in 10 um steps, holds at least 12
spare gates and 2 spare flops counted by cell centre, and the spares are at
least 2% of the instances.

A plain grid misses the narrow channels, because a 50 um grid puts one column
inside a 70 um channel. Clusters of six gates and one flop therefore stand
every 45 um along the centre line of every channel and of the east strip, so a
window along a channel holds at least two clusters (12 gates, 2 flops). The
open slot gets a 50 um grid of three gates and one flop, so a window there
holds at least four points (12 gates, 4 flops). The channels and the strip give
about 190 clusters and the slot about 110 points, about 1,800 spares in all
(4.6% of 39,000 instances), denser around the return carrier datapath and the
register file where A1 lands.

Floorplan
=========

Outline
-------

Utilization is the standard-cell area (logic, spares, taps, clock and repair
buffers, without fill or decap) over the core area outside the macro
footprints. The plan derived the outline from the cell estimate.

.. list-table:: Plan
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - estimate
   * - standard-cell area (estimate, TAPS = 4, spares included)
     - 440,000 um2
   * - area outside macros at 46%
     - 956,500 um2
   * - macro footprint, 8 x 683.10 x 416.54 um
     - 2,276,300 um2
   * - core area needed
     - 3,232,800 um2
   * - 1.6:1 outline for that area
     - 2,274 x 1,421 um
   * - core chosen (height set by the macro stack below)
     - 2,276.0 x 1,420.0 um (1.603:1)
   * - area outside macros
     - 955,600 um2, 46.0%

The floorplan of the flow sizes the core from the measured cell area of the
synthesized netlist instead. It adds the extra area of the scan flops and an
allowance of 29.6% for the clock tree and the repair, hold and antenna cells,
which is the growth that the routed layout showed, and estimates the spares and taps from the
outline they depend on. It then solves for a 1.6:1 die at 46% and rounds the
die up to whole rows and sites.

.. list-table:: As built (die from run route_10, layout of run route_13, TAPS = 3)
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - synthesized standard-cell area
     - 488,051 um2
   * - scan flops, extra area
     - 51,409 um2
   * - repair allowance, 29.6% of the two above
     - 159,680 um2
   * - spares, estimated
     - 44,161 um2
   * - taps
     - 1.6% of the row area
   * - die, 1.6:1, whole rows and sites
     - 2,532.76 x 1,583.04 um (1.600:1)
   * - core, die less 5.52 um at the sides and 5.44 um at top and bottom
     - 2,521.72 x 1,572.16 um
   * - area outside macros
     - 1,688,240 um2
   * - routed standard-cell area with taps, without fill (route_10)
     - 772,729 um2, 45.8%
   * - routed standard-cell area with taps, without fill (route_13)
     - 797,006 um2, 47.2%

The long side runs west to east along the data flow.

Macro rows and channels
-----------------------

The macros stand in three rows of three with the north-west position left open.
They block met1 to met4 entirely, so every signal runs in the channels. Channel
widths include the 10 um halo on each side.

.. list-table:: North to south
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item
     - plan (um)
     - plan sum
     - as built (um)
     - as-built sum
   * - north strip, clear of cells
     - 5.19
     - 5.19
     - 10.50
     - 10.50
   * - north macro row
     - 416.54
     - 421.73
     - 416.54
     - 427.04
   * - northern row channel
     - 80.00
     - 501.73
     - 149.26
     - 576.30
   * - middle macro row
     - 416.54
     - 918.27
     - 416.54
     - 992.84
   * - southern row channel
     - 80.00
     - 998.27
     - 156.16
     - 1,149.00
   * - south macro row
     - 416.54
     - 1,414.81
     - 416.54
     - 1,565.54
   * - south strip, clear of cells
     - 5.19
     - 1,420.00
     - 6.62
     - 1,572.16

.. list-table:: West to east
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - item
     - plan (um)
     - plan sum
     - as built (um)
     - as-built sum
   * - west strip (part of the open slot in the north row)
     - 26.70
     - 26.70
     - 0
     - 0
   * - west macro column
     - 683.10
     - 709.80
     - 683.10
     - 683.10
   * - western column channel
     - 70.00
     - 779.80
     - 206.54
     - 889.64
   * - middle macro column
     - 683.10
     - 1,462.90
     - 683.10
     - 1,572.74
   * - eastern column channel
     - 70.00
     - 1,532.90
     - 206.08
     - 1,778.82
   * - east macro column
     - 683.10
     - 2,216.00
     - 683.10
     - 2,461.92
   * - east strip, carrier port registers
     - 60.00
     - 2,276.00
     - 59.80
     - 2,521.72

The channels are wider than planned because the synthesized cell area exceeds
the estimate. The floorplan stands the west column flush with the core's west
edge and the east column 60 um from the east edge, snapped to the 0.46 um site
grid (59.80 um). It splits the 412.62 um left between the columns evenly
(206.31 um each) and snaps the middle column to the site grid, which gives
column channels of 206.54 and 206.08 um. Each macro row is placed with its top
edge 0.8 um above a multiple of the 6.9 um routing grid cell, because SRAM pins
at other offsets overflowed in routing. This sets the row channels at
149.26 um (northern) and 156.16 um (southern) and the strips at 10.50 um
(north) and 6.62 um (south).

The north and south strips carry the port 1 ties of the outer rows that sit on
the macros' top edges (``clk1`` and ``addr1[1:0]``). They are too narrow for a
standard-cell row and lie within the macro halos, so they are kept clear of
cells. No row narrower than 14 um is left beside a macro, because such rows get
no tap cells. The plan's west strip of 26.7 um is not built.

Every macro has a halo on all sides for its ties and ring. In R0 the port 0
pins lie on the macro's south edge and west edge (``clk0``, ``csb0``, ``web0``,
``addr0`` on one side and ``din0``, ``dout0``, ``wmask0`` on the other), and
each macro is oriented so that they face a channel or the open slot. The return
delay lines take the four macros nearest the north-east corner and the transmit
delay lines the four nearest the south-west. The centre macro is as near the
south-west corner as the north-east one, so it goes to transmit and the
south-east macro to return. Corners below are in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 20 32

   * - macro
     - position
     - orientation
     - lower left (um)
     - port 0 pins face
   * - ``g_rx_delay[0]``
     - north east
     - R0
     - 1,784.34, 1,150.56
     - northern row channel, eastern column channel
   * - ``g_rx_delay[1]``
     - north middle
     - R0
     - 895.16, 1,150.56
     - northern row channel, open slot
   * - ``g_rx_delay[2]``
     - middle east
     - MX
     - 1,784.34, 584.76
     - northern row channel, eastern column channel
   * - ``g_rx_delay[3]``
     - south east
     - MX
     - 1,784.34, 12.06
     - southern row channel, eastern column channel
   * - ``g_tx_delay[0]``
     - south middle
     - MX
     - 895.16, 12.06
     - southern row channel, western column channel
   * - ``g_tx_delay[1]``
     - south west
     - R180
     - 5.52, 12.06
     - southern row channel, western column channel
   * - ``g_tx_delay[2]``
     - middle middle
     - R0
     - 895.16, 584.76
     - southern row channel, western column channel
   * - ``g_tx_delay[3]``
     - middle west
     - MY
     - 5.52, 584.76
     - southern row channel, western column channel

Placement regions
-----------------

The open slot (709.8 x 416.54 um in the plan, about 295,700 um2) lies beside
the converter pins on the west edge and the register and scan pins on the north
edge. It holds the two polyphase banks, which carry the full-rate data. At
14,500 cells of about 11.5 um2 they need about 167,000 um2, 56% of the slot. At
TAPS = 5 they need about 204,000 um2 (69%) and spill into the north end of the
western column channel, which must be checked before that value is chosen. As
built, the slot is the open macro position itself (683.1 x 416.54 um, about
284,500 um2), because the west column stands flush with the core edge.

The bin transform and the inverse transform sit at the west end of the
northern row channel, with a wire stage for the two branch values a cycle that
cross each way. The return and transmit carrier datapaths and the register file
take the rest of the two row channels and the two column channels. The east
strip holds the carrier port registers under the east pins. Outside the slot
and the clear strips about 636,000 um2 remain for about 270,000 um2 of cells,
about 42% before the halos.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 20 34

   * - edge
     - ports
     - pins
     - length used (plan)
     - allowed and used (as built)
   * - west
     - ``cclk``, ADC and DAC data
     - 49
     - open slot, 416.5 um
     - 546.8 um from the top of the middle macro row to the north strip,
       501.8 um used
   * - north
     - register port, ``rclk``, ``rrst_n``, ``crst_n``, scan
     - 98
     - open slot, 709.8 um
     - 837.8 um from the west core edge to the halo of the north middle
       macro, 749.8 um used
   * - east
     - carrier ports and ``car_frame``
     - 233
     - full edge, 1,420 um
     - 1,509.6 um from strip to strip, 741.2 um used (383.9 to 1,125.1 um
       from the south die edge)

The plan spreads the east pins at one every 6.1 um on average, so that the port
registers stand in the east strip directly under them. As built, pin placement
packs them at one every 3.2 um.

Power grid
----------

The grid has met1 rails along the cell rows, met4 straps over the
standard-cell areas and horizontal met5 straps across the whole block. The met5
straps pass over the macros and join each macro's own met4 ring, 4.76 um inside
its edge, through via4. They connect to the chip grid at both ends, on the west
and east edges, and only these end pieces are block pins, so the static drop
is judged with the grid fed there alone. Signals use met1 to met4, and met5
carries power only.

The static drop limit is 2% of the supply on each rail (36 mV at the nominal
1.8 V). The block is one level, so the limit is not shared with another
level. Half of it (18 mV) is given to the met5 straps and half to met4, met1
and the vias. For a load spread evenly along straps of length
``W`` = 2,276 um fed from both ends, the drop at the centre is
``R_sq * I * W / (8 * w)``, where ``w`` is the total met5 width of one net and
``R_sq`` = 0.0285 ohm per square. Each mW of block power (0.56 mA at 1.8 V)
therefore needs 0.25 um of met5 width per net within 18 mV. Each SRAM is taken
at 1.5 mW (an estimate, since its view is typical only), so the eight draw 12 mW
and need 3.0 um, two straps of the minimum 1.6 um width. The standard-cell power
is taken from the activity of the testbench's workload run, and the strap pitch
gives at least 0.25 um per net for each mW of the total. The as-built straps are
about 2,530 um long, which raises the figure to 0.28 um per mW.

Status
======

The RTL is frozen at commit c69829c, with TAPS = 3. That commit added the
clock gates of the carrier datapath stages and of the register file's pages
for the power goal of release 1.1 (run record gating_01), and moved the freeze
from commit 79b39ed, which release 1.0 was built from. From the freeze on, the
outline is fixed at a die of 2,532.76 x 1,583.04 um, and an RTL change needs
a reason from a report, a review finding or a failing test. Release 1.0 has
A0 on run route_13 and A1 as the metal-only change of it that run eco_a1 makes
from spares. The layout of release 1.1 is run route_16, the gated RTL with the
clock leaves of run power_01 and the gate copies of run record gating_02, and
its A1 takes 27 gates for the pilot-loss hold and 25 gates and one flop for
the clip flag. The results of the whole
sign-off of both steppings and of the release runs are given in the README
with the commit of each run. Sign-off judges power against at most 93.9 mW.
The re-pipelining proof of the inverse transform decides by the stage method.
Figures that rest on the SRAM's typical-only view are estimates. The spare
grid as built is 45 um in the open slot, with several lines in each channel
wider than 92 um. The first global route overflows its adjusted capacity in
the crossing of the east column channel with the southern row channel, and
the A1 relays detour there.
