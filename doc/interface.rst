==============================
IF Cable Multiplexer Interface
==============================

This document gives what is seen at the ports and registers of ``ifmux``: the
ports and their timing, the frame and sample schedule, the register handshake,
the register map and the outcome of every request that can meet another on one
address or resource. The functions, word widths, latencies and reset lengths
that it refers to are defined in the *IF Cable Multiplexer Specification*. All
figures hold at a programmed delay ``D`` = 0 unless a delay is named, and carrier
``c`` runs from 0 to 3.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 26 8

   * - name
     - dir
     - width
     - clock
     - budget
     - edge
   * - ``cclk``
     - in
     - 1
     -
     - 12.121 ns period
     - west
   * - ``adc_data0``, ``adc_data1``
     - in
     - 12 each
     - ``cclk``
     - input delay 4.8 ns
     - west
   * - ``dac_data0``, ``dac_data1``
     - out
     - 12 each
     - ``cclk``
     - output delay 4.8 ns
     - west
   * - ``car_rx<c>_valid``
     - out
     - 1
     - ``cclk``
     - output delay 6.0 ns
     - east
   * - ``car_rx<c>_i``, ``car_rx<c>_q``
     - out
     - 14 each
     - ``cclk``
     - output delay 6.0 ns
     - east
   * - ``car_tx<c>_valid``
     - in
     - 1
     - ``cclk``
     - input delay 6.0 ns
     - east
   * - ``car_tx<c>_i``, ``car_tx<c>_q``
     - in
     - 14 each
     - ``cclk``
     - input delay 6.0 ns
     - east
   * - ``car_frame``
     - out
     - 1
     - ``cclk``
     - output delay 6.0 ns
     - east
   * - ``crst_n``
     - in
     - 1
     - async
     - released on ``cclk``
     - north
   * - ``rclk``
     - in
     - 1
     -
     - 40 ns period
     - north
   * - ``rrst_n``
     - in
     - 1
     - async
     - released on ``rclk``
     - north
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``rclk``
     - input delay 18 ns
     - north
   * - ``reg_addr``
     - in
     - 10
     - ``rclk``
     - input delay 18 ns
     - north
   * - ``reg_wdata``
     - in
     - 32
     - ``rclk``
     - input delay 18 ns
     - north
   * - ``reg_rdata``
     - out
     - 32
     - ``rclk``
     - output delay 18 ns
     - north
   * - ``reg_ack``
     - out
     - 1
     - ``rclk``
     - output delay 18 ns
     - north
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - static
     - 0 in ``func``, 1 in ``shift``
     - north
   * - ``scan_in``
     - in
     - 8
     - ``cclk``, ``rclk``
     - ``shift`` only
     - north
   * - ``scan_out``
     - out
     - 8
     - ``cclk``, ``rclk``
     - ``shift`` only
     - north

Every data port is two's complement. ``adc_data0`` and ``dac_data0`` carry the
earlier sample of each pair. A budget is the external delay in ``func`` mode,
measured from the mean arrival of its clock at the block's registers, and is
both the maximum input or output delay. The minimum external delay is 0 ns. The
scan port delays in ``shift`` are set in the shift-mode constraints, each with
its reason. The carrier ports have no backpressure.

Frame and sample timing
=======================

The frame cycle ``fc`` and frame index ``F`` are those of the specification,
section *Clocks, modes and frames*. ``car_frame`` is 1 exactly in ``fc`` = 7 of
every frame and 0 in every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - port
     - carries
     - cycle
   * - ``adc_data0``, ``adc_data1``
     - ``x[16m + 2j]``, ``x[16m + 2j + 1]`` of return block ``m``
     - ``fc`` = ``j`` of frame ``m``
   * - ``car_rx<c>_*``
     - return sample of carrier ``c``, block ``m``
     - ``fc`` = 7 of frame ``m + 3 + D``
   * - ``car_tx<c>_*``
     - transmit sample of carrier ``c``, block ``q``
     - sampled in ``fc`` = 7 of frame ``q``
   * - ``dac_data0``, ``dac_data1``
     - ``y[16q + 2j]``, ``y[16q + 2j + 1]`` of transmit block ``q``
     - ``fc = 4 + j`` of frame ``q + 3 + D`` for ``j`` < 4, and
       ``fc = j - 4`` of frame ``q + 4 + D`` for ``j`` >= 4

The ADC and DAC ports carry a new pair in every cycle. ``car_rx<c>_valid`` is 1
only in the ``car_frame`` cycle, and only for a carrier whose block was enabled
and whose delay line is not filling. ``car_rx<c>_i`` and ``car_rx<c>_q`` are 0
whenever the valid is 0, so all three are 0 outside the ``car_frame`` cycle. The four return carriers are always driven in the same
cycle. A transmit sample is taken only when its valid is 1 in the ``car_frame``
cycle, and a transmit carrier whose valid is 0 in that cycle is off for that
block.

After ``crst_n`` is released, the first cycle with ``fc`` = 0 begins at the
second rising edge of ``cclk`` after ``crst_n`` rises, and the first
``car_frame`` is in the eighth cycle. The ADC pair of that first cycle is
sample pair 0 of block 0, and the first transmit sample is taken in that first
``car_frame`` cycle. The return outputs are invalid until block 0 reaches the
pins in frame ``3 + D``, and the DAC ports carry 0 until pair 0 of transmit
block 0.

Register port
=============

Protocol
--------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable and holds all four until ``reg_ack``. ``reg_ack`` is 1 for exactly one
``rclk`` cycle. ``reg_rdata`` is loaded from the read-data holding register at
every ``reg_ack`` and holds its value until the next one. It is valid in the
``reg_ack`` cycle of a read, and its value after a write acknowledge is not
specified. The host lowers
``reg_req`` in the cycle after ``reg_ack`` and may raise it again for the next
access in any later cycle. ``reg_addr`` is a word address. Every access is one
32-bit word.

The bridge accepts a request at a rising edge of ``rclk`` at which ``reg_req``
is 1, no access is in progress, its synchronized acknowledge is low, and
``reg_ack`` was not 1 in the cycle that ends at that edge, so a request is
never accepted in a cycle in which ``reg_ack`` is high. The acknowledge
synchronizer resets to 1, so after ``rrst_n`` nothing is accepted until the
synchronized acknowledge is low. On acceptance it
loads the address, write-enable and write data into holding registers and
raises its request. The ``cclk`` side synchronizes the request through two
flops and performs the access in the next cycle, then raises its acknowledge. A
read loads the ``cclk`` read-data holding register in the cycle of the access.
The ``rclk`` side synchronizes the acknowledge through two flops, then loads
``reg_rdata`` from the holding register, drives ``reg_ack`` for one cycle and
ends the access. The ``cclk`` side lowers its acknowledge when it sees the
request low.

Cycle sequence
--------------

``A`` is the ``rclk`` edge at which the bridge accepts. The sequence is the one
that RTL simulation shows, with every synchronizer taking two edges.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``rclk`` edge
     - event
   * - ``A``
     - request accepted, holding registers loaded
   * - ``A`` + 24.2 to 36.4 ns
     - access performed at the third ``cclk`` edge after ``A``, acknowledge
       raised
   * - ``A + 1``, ``A + 2``
     - acknowledge passes the ``rclk`` synchronizer
   * - ``A + 3``
     - ``reg_ack`` and ``reg_rdata`` driven, access ended
   * - ``A + 4``
     - host samples ``reg_ack`` and lowers ``reg_req`` after this edge
   * - ``A + 5``
     - synchronized acknowledge low
   * - ``A + 6``
     - earliest acceptance of the next access

Back-to-back accesses therefore take six ``rclk`` cycles (240 ns). A
synchronizer that resolves late in silicon adds one cycle of its own clock, so
``reg_ack`` may come at ``A + 4`` and the next acceptance one cycle later. The
testbench accepts ``reg_ack`` at ``A + 3`` or ``A + 4`` while ``crst_n`` is
high.

Register map
============

All registers are in the ``cclk`` domain. Addresses are 10-bit word addresses.
An unmapped address reads 0 and ignores writes. A field bit not listed reads 0
and ignores writes. A write to a read-only register is ignored. Values are
unsigned unless marked signed. Access types are RO (read only), RW (read and
write) and W1C (read, and write one to clear).

Global page
-----------

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 50 20

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x49464D, [7:4] TAPS, [3:0] 0
     - 0x49464D30 (TAPS = 3)
   * - 0x001
     - ``CONTROL``
     - RW
     - [2:0] ``pilot_len``, window ``2^(4 + pilot_len)`` blocks
     - 0x00000000
   * - 0x002
     - ``STATUS``
     - RO
     - [3:0] ``alarm[c]``, [7:4] ``rx_filling[c]``, [11:8] ``tx_filling[c]``
     - 0x00000000
   * - 0x003
     - ``STICKY``
     - W1C
     - [3:0] ``alarm_raised[c]``, [7:4] ``tx_frame_error[c]``,
       [11:8] ``rx_saturated[c]``, [31] ``tx_clip`` (A1, reads 0 in A0)
     - 0x00000000
   * - 0x004
     - ``RX_LATENCY``
     - RO
     - [31:0] return latency in cycles
     - 24 (0x00000018)
   * - 0x005
     - ``TX_LATENCY``
     - RO
     - [31:0] transmit latency in cycles
     - 21 (0x00000015)
   * - 0x006
     - ``FRAME``
     - RO
     - [15:0] frame index ``F`` in the cycle of the access
     - counts from 0
   * - 0x007
     - ``SCRATCH``
     - RW
     - [31:0]
     - 0x00000000

Return carrier page
-------------------

Carrier ``c`` has its page at 0x100 + 0x40 c (0x100, 0x140, 0x180, 0x1C0).

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 50 20

   * - offset
     - name
     - access
     - fields
     - reset
   * - +0x0
     - ``RX_CONFIG``
     - RW
     - [2:0] ``bin`` (0 disables), [8] ``freeze_lo``, [9] ``freeze_gs``
     - 0x00000300
   * - +0x1
     - ``RX_DELAY``
     - RW
     - [9:0] ``D``, 0 to 512
     - 0x00000000
   * - +0x2
     - ``LO_STEP``
     - RW
     - [3:0] ``dstep``
     - 0x0000000F
   * - +0x3
     - ``GAIN_TARGET``
     - RW
     - [23:0] target of ``M``
     - 0x00000000
   * - +0x4
     - ``GAIN_LIMITS``
     - RW
     - [15:0] ``gmin``, [31:16] ``gmax``
     - 0xFFFF0000
   * - +0x5
     - ``LOOP_STEPS``
     - RW
     - [4:0] ``gstep``, [12:8] ``kstep``
     - 0x00001F1F
   * - +0x6
     - ``SLOPE_LIMIT``
     - RW
     - [13:0] ``kmax``
     - 0x00000000
   * - +0x7
     - ``ALARM_LEVEL``
     - RW
     - [23:0] alarm threshold on ``Pm``
     - 0x00000000
   * - +0x8
     - ``GAIN``
     - RW
     - [15:0] ``g`` (Q12), reads the loop state, stored as written
     - 0x00001000
   * - +0x9
     - ``SLOPE``
     - RW
     - [15:0] ``k`` (Q14, signed), reads the loop state, stored as written
     - 0x00000000
   * - +0xA
     - ``LO_LEAKAGE``
     - RO
     - [15:0] ``d_re``, [31:16] ``d_im`` (signed, ``d_acc >>> 10``)
     - 0x00000000
   * - +0xB
     - ``PILOT_UPPER``
     - RO
     - [23:0] ``Pu`` of the last dump
     - 0x00000000
   * - +0xC
     - ``PILOT_LOWER``
     - RO
     - [23:0] ``Pl`` of the last dump
     - 0x00000000

Transmit carrier page
---------------------

Carrier ``c`` has its page at 0x200 + 0x40 c (0x200, 0x240, 0x280, 0x2C0).

.. list-table::
   :header-rows: 1
   :widths: 9 14 7 50 20

   * - offset
     - name
     - access
     - fields
     - reset
   * - +0x0
     - ``TX_CONFIG``
     - RW
     - [2:0] ``bin`` (0 disables)
     - 0x00000000
   * - +0x1
     - ``TX_DELAY``
     - RW
     - [9:0] ``D``, 0 to 512
     - 0x00000000
   * - +0x2
     - ``TX_GAIN``
     - RW
     - [15:0] ``gt`` (Q12)
     - 0x00001000
   * - +0x3
     - ``TX_TILT``
     - RW
     - [15:0] ``kt`` (Q14, signed)
     - 0x00000000
   * - +0x4
     - ``PILOT_LEVEL``
     - RW
     - [13:0] ``Au``, [29:16] ``Al`` (signed)
     - 0x00000000

When settings take effect
-------------------------

A configuration field is sampled once per block at the point given below, so
every block is processed with one setting. A block whose sampling point comes
before the edge at which the write is accepted uses the old value. A block
whose sampling point comes after the write's ``reg_ack`` uses the new value, as
does every later block. A block in between uses one of the two for the whole
block.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - field
     - sampling point of a block
   * - ``RX_CONFIG.bin``
     - start of the block in the bin transform, ``fc`` = 4 of frame ``m``
   * - ``pilot_len``
     - once for all four carriers, as carrier 0 of the block enters the return
       carrier datapath (``fc`` = 6 of frame ``m + 1``)
   * - ``freeze_lo``, ``dstep``, ``ALARM_LEVEL``
     - the carrier's turn in the return carrier datapath
   * - ``GAIN_TARGET``, ``gmin``, ``gmax``, ``gstep``, ``kstep``, ``kmax``
     - the carrier's turn in which a dump's update is applied
   * - ``freeze_gs``
     - the turn in which a pending update is applied
   * - ``GAIN``, ``SLOPE`` (host write)
     - the carrier's turn in the return carrier datapath
   * - ``RX_DELAY``
     - one cycle before the block reaches the return delay line,
       ``fc = (4 + c) mod 8``
   * - ``TX_CONFIG.bin``
     - the capture, ``fc`` = 7 of frame ``q``
   * - ``TX_DELAY``
     - one cycle before the block reaches the transmit delay line, which is the
       capture cycle, ``fc`` = 7 of frame ``q``
   * - ``TX_GAIN``, ``TX_TILT``, ``PILOT_LEVEL``
     - the carrier's turn in the transmit carrier datapath

The freeze nets follow ``freeze_lo`` and ``freeze_gs`` one cycle after the
field. A ``GAIN`` or ``SLOPE`` write lands in its register in any cycle, also
while the carrier is disabled, and the value is stored as written, without the
clamp of the loop. A read after the write's ``reg_ack`` returns it unless the
update of a later dump has been applied since.

Requests that meet
==================

Register port and resets
------------------------

The minimum reset lengths are the specification's, in section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - request while ``crst_n`` is low
     - The ``rclk`` side accepts it and the access waits. It is performed on
       the reset register file after release and acknowledged once, at the
       fourth or fifth ``rclk`` edge after ``crst_n`` rises.
   * - ``crst_n`` asserted during an access
     - Exactly one ``reg_ack``. If ``reg_ack`` comes while ``crst_n`` is low,
       the access was performed before the reset, so a write is then undone by
       the reset. If ``reg_ack`` comes after ``crst_n`` rises, the access was
       performed again, whole, on the reset register file, so a write is in
       effect and a read returns the value after reset.
   * - ``crst_n`` asserted in the ``reg_ack`` cycle
     - The access is complete. ``reg_req``, still 1 in that cycle, is not
       taken as a new access.
   * - access in the first cycle after ``crst_n`` rises
     - Normal access on the reset register file.
   * - request while ``rrst_n`` is low
     - Not accepted. ``reg_ack`` and ``reg_rdata`` are 0.
   * - ``rrst_n`` asserted during an access
     - The access is performed once or not at all and is never acknowledged.
       A ``reg_req`` still 1 after release is a new access.
   * - access in the first cycle after ``rrst_n`` rises
     - Accepted at the fifth ``rclk`` edge after ``rrst_n`` rises, then as in
       the cycle sequence. Two edges release the reset synchronizer and two
       more bring the synchronized acknowledge, which resets to 1, low. An
       acknowledge still high from an access cut by the reset delays the
       acceptance further.
   * - both resets together
     - Each has its own effect. No access is accepted before ``rrst_n`` is
       released, and none is performed before ``crst_n`` is released.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - write one to a ``STICKY`` bit in the cycle of a new event for it
     - The bit stays set. Bits written 0 are unchanged. A write to bit 31 is
       ignored in A0. The event's cycle is the cycle of the misplaced valid on
       the pins for ``tx_frame_error``, cycle ``14 + c`` of the block for
       ``rx_saturated`` and cycle ``15 + c`` for ``alarm_raised``
       (specification, section *Latency*).
   * - write one to ``STICKY`` bit 31 in the cycle in which ``dac_sat0`` or
       ``dac_sat1`` is 1, one cycle before the clipped sample is on the DAC
       pins (A1)
     - ``tx_clip`` stays set.
   * - write zero to ``STICKY`` bit 31 while ``tx_clip`` is set (A1)
     - ``tx_clip`` stays set.
   * - ``crst_n`` asserted while ``tx_clip`` is set (A1)
     - ``tx_clip`` is cleared at once, and set again only by a saturation
       after release.
   * - ``rrst_n`` asserted while ``tx_clip`` is set (A1)
     - ``tx_clip`` is unchanged, and the first read after release returns it
       set.
   * - alarm raised while a ``GAIN`` or ``SLOPE`` update is pending (A1)
     - The update of the dump that raised the alarm is dropped, and ``g`` and
       ``k`` hold until a dump clears the alarm. A host write during the hold
       is taken.
   * - read of a live value (``STATUS``, ``STICKY``, ``FRAME``, ``GAIN``,
       ``SLOPE``, ``LO_LEAKAGE``, ``PILOT_UPPER``, ``PILOT_LOWER``) in the
       cycle of an update
     - Order free. The read returns the value in the cycle of the access, and
       all fields of one register come from that cycle. ``PILOT_UPPER`` and
       ``PILOT_LOWER`` are separate reads and can fall on either side of a
       dump.
   * - host write of ``GAIN`` or ``SLOPE`` while a loop update is pending
     - The written value stays. A ``GAIN`` write drops only the pending ``g``
       update and a ``SLOPE`` write only the pending ``k`` update, and the
       other loop's update is applied as usual.
   * - host write of ``GAIN`` or ``SLOPE`` and the update of a later dump
     - The loop update replaces the written value. Set ``freeze_gs`` first to
       write ``g`` or ``k`` without a race.
   * - host write of ``GAIN`` or ``SLOPE`` outside the loop's limits
     - Stored and read back as written. An applied update is clamped as
       usual.
   * - change of ``GAIN_TARGET``, ``LOOP_STEPS``, ``GAIN_LIMITS`` or
       ``SLOPE_LIMIT`` between a dump and its application
     - The update uses the values in force for the block in which it is
       applied.
   * - write of ``freeze_gs`` near the application of an update
     - The value sampled in the application turn decides, within the rule of
       the section *When settings take effect*.
   * - ``gmin`` greater than ``gmax``
     - ``g_new = gmax``.
   * - write above 512 to ``RX_DELAY`` or ``TX_DELAY``
     - The field takes ``reg_wdata[9:0]``. A value of 513 to 1023 is stored as
       512 and reads back as 512. Bits 31:10 are ignored.
   * - change of ``pilot_len``
     - The new window length acts from a block boundary, for all four
       carriers at once. The first dump after the change covers the samples
       since the last dump. When that window holds more than ``2^L`` samples,
       the pilot levels saturate at 12 bits before squaring, so
       ``PILOT_UPPER``, ``PILOT_LOWER``, the alarm and the update are not
       exact. The loops should be frozen across a shortening.

Carriers and bins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``car_tx<c>_valid`` = 1 outside ``fc`` = 7
     - The sample is dropped and ``tx_frame_error[c]`` is set. The sample of
       the ``car_frame`` cycle is taken as usual.
   * - ``car_tx<c>_valid`` = 1 while ``crst_n`` is low, or after its release
       before the first ``fc`` = 0
     - Ignored, and no sticky bit is set.
   * - two return carriers on one bin
     - Both receive the same ``z`` and each runs its own loops and delay line.
   * - two transmit carriers on one bin
     - Their ``Z`` add in the inverse transform before the saturation of ``v``.
   * - return bin 0
     - The block is disabled and the bin transform gives ``z`` = 0. The
       carrier's bank holds, no dump and no application happen, and its output
       is invalid. A pending update waits for the next enabled block. Host
       writes of ``GAIN`` and ``SLOPE`` still land.
   * - return carrier disabled in its dump block
     - No dump in that block. The window runs on to the next dump block in
       which the carrier is enabled. The levels ``a_u`` and ``a_l`` saturate
       at 12 bits, and the results are undefined if a sum leaves 27 bits. The
       loops should be frozen while a carrier is disabled.
   * - transmit bin 0, or valid 0 at capture
     - The carrier is off for that block. ``Z`` is 0 and ``ap`` holds. A
       sample captured with valid 1 on bin 0 is stored in the delay line and
       leaves as carrier off.
   * - return bin change
     - The block carries ``changed`` and the delay line fills for ``D``
       blocks. The loop state carries on across the change. The first block
       after ``crst_n`` compares its bin with 0.
   * - transmit bin change
     - Samples captured before the change leave on their old bin, and no fill
       happens.

Delay lines
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - change of ``D``
     - Taken one cycle before a block reaches the delay line, with the read
       address. That block and the next ``D - 1`` leave invalid, then the word
       of the first new block appears. A change to 0 acts at once with no
       fill.
   * - change of ``D``, or a return bin change, during a fill
     - The fill starts again with the current ``D``.
   * - ``D`` = 512
     - The read of a frame takes the address that its write is about to
       overwrite, and returns the old word because the read comes first.
   * - read and write of one SRAM
     - Never in the same cycle. The read request is in the input cycle and the
       write request two cycles later.
