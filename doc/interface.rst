===============================================================================
Morioka-TMRX Interface
===============================================================================

1. Overview
===========

This document specifies what is seen at the ports and registers of the block
(``tmrx``) and of its channel partition (``tmrx_channel``). It is complete
enough to verify the block from the ports. Register fields and their reset
values are listed in section 7 and section 8.

2. Block Ports
==============

The block's ports are listed below by side. Every input is driven by
``sg13g2_buf_4`` and every output is loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_wb``
     - in
     - 1
     -
     - Wideband front end's sample clock, 135 MHz
   * - ``clk_nb``
     - in
     - 1
     -
     - Narrowband front end's sample clock, 42.8 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of everything on clk_wb, clk_nb and clk_core, active low
   * - ``dc_i``, ``dc_q``
     - in
     - 14
     - clk_core
     - Complex baseband sample, two's complement
   * - ``dc_valid``
     - in
     - 1
     - clk_core
     - The sample is valid
   * - ``dc_freq``
     - out
     - 32
     - clk_core
     - Frequency word for the down-converter's NCO
   * - ``dc_freq_valid``
     - out
     - 1
     - clk_core
     - ``dc_freq`` carries a new word
   * - ``dc_source``
     - out
     - 1
     - clk_core
     - Source that clk_core runs on or is switching to (0 clk_wb, 1 clk_nb)
   * - ``clk_host``
     - in
     - 1
     -
     - Host clock, 50 MHz
   * - ``rst_host_n``
     - in
     - 1
     - async
     - Reset of everything on clk_host, active low
   * - ``frm_data``
     - out
     - 32
     - clk_host
     - Frame word
   * - ``frm_channel``
     - out
     - 2
     - clk_host
     - Channel that the frame comes from
   * - ``frm_sof``
     - out
     - 1
     - clk_host
     - First word of a frame
   * - ``frm_valid``
     - out
     - 1
     - clk_host
     - Word is valid
   * - ``frm_ready``
     - in
     - 1
     - clk_host
     - Host accepts the word
   * - ``reg_req``
     - in
     - 1
     - clk_host
     - Register request
   * - ``reg_write``
     - in
     - 1
     - clk_host
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - clk_host
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_host
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - clk_host
     - Request completed
   * - ``reg_rdata``
     - out
     - 32
     - clk_host
     - Read data, valid while ``reg_ack`` is high
   * - ``clk_scan``
     - in
     - 1
     -
     - Scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in scan shift; every register is clocked by clk_scan
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - Shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - clk_scan
     - Scan chains 0 to 9

In functional operation ``scan_mode`` and ``scan_en`` are held at 0 and
``clk_scan`` may be left running or stopped.

3. Channel Ports
================

The channel partition's ports are listed below. Four copies are placed in the
block, and channel k is reached through register window k.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Selected sample clock from the block's clock mux
   * - ``clk_host``
     - in
     - 1
     -
     - Host clock
   * - ``rst_core_n``, ``rst_host_n``
     - in
     - 1
     - async
     - Raw resets, synchronized inside the channel
   * - ``bb_data``
     - in
     - 16
     - clk_core
     - Selected baseband (PM phase error or FM discriminator)
   * - ``bb_valid``
     - in
     - 1
     - clk_core
     - ``bb_data`` is valid
   * - ``fo_data``
     - out
     - 32
     - clk_host
     - Frame word
   * - ``fo_sof``, ``fo_last``
     - out
     - 1
     - clk_host
     - First and last word of a frame
   * - ``fo_valid``
     - out
     - 1
     - clk_host
     - Word is valid
   * - ``fo_ready``
     - in
     - 1
     - clk_host
     - Arbiter accepts the word
   * - ``cr_req``, ``cr_write``, ``cr_addr``, ``cr_wdata``
     - in
     - 1, 1, 8, 32
     - clk_host
     - Register request
   * - ``cr_ack``, ``cr_rdata``
     - out
     - 1, 32
     - clk_host
     - Register response
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     -
     - As at the block
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - clk_scan
     - Chains 2k+2 and 2k+3 of channel k

4. Transfers
============

4.1 Samples and frequency word
------------------------------

A sample is taken on each rising clk_core edge at which ``dc_valid`` is 1.
The block accepts one sample every cycle and never stalls. Each valid sample
produces exactly one frequency word, which leaves on ``dc_freq`` with
``dc_freq_valid`` high a fixed number of clk_core cycles later (the carrier
loop latency, section 5). ``dc_freq`` holds its last value while
``dc_freq_valid`` is 0. While ``rst_core_n`` is low, and until the first
valid sample has passed through the loop, ``dc_freq_valid`` is 0 and
``dc_freq`` equals 0.

``dc_source`` tells the down-converter which source clocks the west port.
It changes at one clk_core edge in each switch, at or before the first
pulse of the new source, and is 0 while ``rst_core_n`` is low. From that
edge on, for 32 clk_core edges, the block takes no sample whatever
``dc_valid`` is, holds ``dc_freq_valid`` at 0 and keeps ``dc_freq``
unchanged. A word that falls due in this guard is not presented, and the
loop goes on from its samples as before. The down-converter synchronizes
``dc_source``, moves its own clock to the new source, and must launch
samples and capture ``dc_freq`` on it from the 32nd edge after the change,
at the latest. The guard covers a switch of the neighbour's clock of six
clk_nb cycles (140.2 ns) in either direction, since 32 clk_wb cycles are
237.0 ns.

4.2 Register access
-------------------

The host starts a request by raising ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds them stable until the block answers
with ``reg_ack`` high for exactly one clk_host cycle. The request completes at
the rising edge at which both ``reg_req`` and ``reg_ack`` are 1, and read data
is valid on ``reg_rdata`` in that cycle. ``reg_ack`` is never high while
``reg_req`` is low. The host may keep ``reg_req`` high after that edge to
start the next request, and may drop it there. The latency is not fixed: the
host waits for ``reg_ack``. ``reg_rdata`` is 0 when ``reg_ack`` is 0.

The ``cr_`` bus between the block and each channel follows the same rules,
with the block as the requester.

4.3 Frames
----------

``frm_`` and ``fo_`` are valid/ready streams. A word is transferred at a
rising clk_host edge at which valid and ready are both 1. Once valid is high,
the data and flags stay stable until the word is transferred. The source
never takes valid back without a transfer, except by ``rst_host_n``.

A frame is sent whole and contiguously on ``frm_``. Its first word carries
``frm_sof``. Once a frame's first word has been transferred, every following
word on ``frm_`` belongs to the same frame until its last word, and
``frm_channel`` does not change within a frame. When frames are waiting in
several channels, the block forwards them in round-robin order of channel
number, starting after the channel that sent the previous frame. The next
channel is chosen when the last word of the previous frame has left its
channel, from the channels with a frame waiting then. A channel marks the
last word of each frame with ``fo_last``.

5. Timing at the Ports
======================

The carrier loop holds 12 register stages from the sample pins to the
frequency-word pins, so the latency is 12 clk_core cycles pin to pin. A
sample captured at edge m leaves its frequency word on ``dc_freq`` from
edge m+11, and the neighbour first applies it to the sample that it drives
after edge m+12. The limit is 13 cycles.

Port budgets are counted from the mean clock arrival at the block's port
registers. The west neighbour's flops are clocked at the block's clk_core
insertion target (section 7 of the specification).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``dc_*``
     - clk_core
     - 65% of the period
     - 65% of the period
   * - ``frm_*``
     - clk_host
     - 45%
     - 45%
   * - ``reg_*``
     - clk_host
     - 40%
     - 40%
   * - ``scan_*``
     - clk_scan
     - 50%
     - 50%

6. Resets
=========

Both resets are asynchronous and active low. Each clock domain releases its
own reset synchronously, two cycles after the raw reset rises. clk_core is
stopped while ``rst_core_n`` is low and starts on clk_wb at the fourth clk_wb
edge after it rises, so the clk_core domain is released at the fifth. Each
reset must be held low for at least 400 ns, which covers the slowest clock
(clk_nb, 23.364 ns) for 16 cycles, the reset synchronizers on every clock and
the synchronizers that carry the reset to the other side of each crossing.
The outcome of each reset is given below.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_core_n`` alone
     - The carrier loop, discriminator, lock detector and every channel's
       clk_core logic return to their reset state. ``dc_freq_valid`` is 0
       until new samples pass the loop. The frame being written in each
       channel is discarded. Frames already complete in a buffer are still
       read out whole on ``frm_``. Registers keep their values, and the core
       side's configuration equals the registers once the reset has ended,
       because the host side applies them again. The clock mux returns to the
       source that the CLOCK register selects.
   * - ``rst_host_n`` alone
     - Every register returns to its reset value, including the clock select
       (clk_wb). The frame on ``frm_`` is ended (the port is idle in reset)
       and the frames waiting in both buffers of every channel are
       discarded. Every channel's CONTROL.ENABLE returns to 0, so each
       channel stops, its clk_core logic is held in reset and the frame being
       written is discarded. The top's core side keeps running, and its
       configuration equals the reset values of the registers once the reset
       has ended, because the host side applies them.
   * - Both
     - Everything returns to its reset state.

While ``rst_host_n`` is low or its synchronized release is pending,
``reg_ack`` and ``frm_valid`` are 0. While ``rst_core_n`` is low or its
synchronized release is pending, samples on ``dc_`` are not taken. An access
in the first clk_host cycle after ``rst_host_n`` has been released is
answered normally once the synchronized release has reached the register
block.

7. Block Registers
==================

The register space is 4,096 words. The top registers sit at 0x000 to 0x0FF,
and channel k's 256-word window at 0x400 + 0x100·k, reached over its ``cr_``
bus. Any other address is acknowledged, reads as 0 and ignores writes.

.. include:: registers_top.rst

8. Channel Registers
====================

Channel register addresses are given as offsets in the channel's window
(``cr_addr``).

.. include:: registers_channel.rst

9. Requests That Meet
=====================

The outcome wherever two requests meet on one address or resource is given
below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write while an apply of the same level is in flight
     - The write is held (no ``reg_ack``) until the core side has taken the
       apply, then completes. Once rst_core_n has fallen it is held until
       the second clk_host edge at most, because the host side applies
       again when that reset ends.
   * - Two applies back to back
     - The second write to APPLY is held until the first is taken, so the
       core side sees each apply once.
   * - CLOCK.SELECT written while a switch is in progress
     - The write completes at once and the register reads the new value.
       The clock mux takes it only when the switch in progress has
       completed, so the final source is always the last value written.
   * - Status read while the status changes
     - The value read is one snapshot taken on the core side, never a mix
       of two.
   * - Frames ready in several channels
     - Forwarded in round-robin order, a whole frame at a time.
   * - ``frm_ready`` low
     - The frame on ``frm_`` waits. Channels keep writing into their free
       buffer.
   * - Frame starts while both buffers of a channel are held
     - The frame is dropped whole and counted in FRAMES_DROPPED.
   * - Read of a channel window while the channel is disabled
     - Answered normally, because every register is on clk_host.
