===============================================================================
Morioka-TMRX Channel Control
===============================================================================

1. Design
=========

The control logic of ``tmrx_channel`` surrounds the channel datapath. It
gates the channel's clk_core, synchronizes both raw resets, holds the channel
registers on clk_host, carries the configuration to clk_core and the status
back, packs frame bits into words of two ping-pong buffers, hands each full
buffer to the host side, and streams the frames on ``fo_``. Every register
of the channel is on clk_host, so a register access never waits on clk_core.

The units and their clocks are listed below. clk_channel is the channel's
gated clk_core.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Content
   * - ``tmrx_channel``
     - clk_core, clk_host
     - Reset synchronizers, enable synchronizer, clock gate, channel reset
   * - ``tmrx_channel_registers``
     - clk_host
     - Register block on the ``cr_`` bus
   * - ``tmrx_config_apply``
     - clk_host, clk_channel
     - Configuration crossing on an apply toggle
   * - ``tmrx_status_snapshot``
     - clk_channel, clk_host
     - Status crossing as snapshots
   * - ``tmrx_channel_dsp``
     - clk_channel
     - Demodulator, described in the Channel Datapath document
   * - ``tmrx_frame_writer``
     - clk_channel
     - Packs frame bits into words and writes them by port A
   * - ``tmrx_buffer_ownership``
     - clk_channel, clk_host
     - Full and busy handshake of one buffer (two instances)
   * - ``tmrx_frame_memory``
     - clk_channel, clk_host
     - Four two-port SRAMs, two buffers of 512 words
   * - ``tmrx_frame_reader``
     - clk_host
     - Reads port B and streams frames on ``fo_``

2. Clocks and Resets
====================

2.1 Clock gate
--------------

The channel's clk_core passes one ``tmrx_clock_gate`` at the channel's clock
root. Its enable is CONTROL.ENABLE synchronized by two flops on the ungated
clk_core, or the handover reset while it is asserted, and its test enable is
``scan_en``. The gate is thus open during a host reset and for two clk_core
edges after it, so that every register behind it sees clock edges while its
reset holds. The channel reset of a stopped channel is low from power-up,
and in simulation a register whose reset never falls is cleared only by a
clock edge. Without those edges a random start left the frame writer's
complete flags set, and the buffer ownership took them at the first open
edge and streamed a buffer that no frame had written. Only the enable synchronizer,
the reset synchronizers on clk_core and the channel reset flop stand before
the gate. Everything else on clk_core, including port A of the four SRAMs, is
on clk_channel.

2.2 Reset synchronizers
-----------------------

Both raw resets are synchronized on the ungated clocks. Each synchronizer
asserts asynchronously and releases two edges of its clock after the raw
reset rises, and ``scan_mode`` holds its output inactive. The resets inside
the channel are listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Released on
     - Clears
   * - core reset
     - ``rst_core_n``
     - clk_core
     - Enable synchronizer and channel reset flop
   * - channel reset
     - core reset, CONTROL.ENABLE
     - clk_core
     - Datapath, frame writer, held configuration, core side of the apply
       and snapshot handshakes
   * - host reset
     - ``rst_host_n``
     - clk_host
     - Registers, frame reader, host side of every handshake
   * - handover reset
     - ``rst_host_n``
     - clk_core
     - Core side of the buffer ownership

The channel reset is a flop on the ungated clk_core that follows the
synchronized enable one edge later. It falls at the first edge that the
closed gate holds back, and rises at the first edge that the open gate
passes, so its release is an ordinary recovery and removal path on one
clock. A stopped channel is thus also held in reset, and it always starts
from its reset state. ``scan_mode`` holds the channel reset inactive.

The host side sees the channel reset through a two-flop synchronizer of the
channel reset flop on clk_host, and the core side sees the host reset through
the handover reset. The buffer ownership on the core side takes the handover
reset alone, so that a core reset or a stop leaves every frame that was
already complete in its buffer.

2.3 Starting and stopping
-------------------------

A write of 1 to CONTROL.ENABLE opens the gate two or three clk_core edges
later, and the channel reset rises at the first edge that passes. The host
side sees the channel running about two clk_host cycles after that, and
issues an apply of its own so that the core side takes the registers. A
write of 0 closes the gate and asserts the channel reset. A following write
to CONTROL is held until the host side has seen the channel stopped, so
that every stop is seen on clk_host, however short, and the apply that
follows it is never lost. The hold needs only the ungated clk_core, which
runs whenever the block is out of scan shift.

3. Register Block
=================

The register block follows the request and acknowledge protocol of section
4.2 of the Interface document on the ``cr_`` bus. A request is accepted in a
cycle in which ``cr_req`` is high, ``cr_ack`` is low and no hold applies.
``cr_ack`` and ``cr_rdata`` are registered and rise one cycle later, so an
access takes two clk_host cycles when nothing holds it. A write updates the
register at the edge at which ``cr_ack`` rises. ``cr_rdata`` is 0 in every
cycle without ``cr_ack`` and for every write. Addresses without a register
are acknowledged, read as 0 and ignore writes.

The holds on writes are listed below. A read is never held.

.. list-table::
   :header-rows: 1

   * - Write to
     - Held while
   * - APPLY and the applied registers (0x02 to 0x0A)
     - APPLY_PENDING is 1
   * - CONTROL
     - ENABLE is 0 and the host side still sees the channel running

APPLY_PENDING is 0 while the channel is stopped or in reset, because the
host side of the apply handshake is held in reset by the channel reset as
seen on clk_host. Neither hold can wait on a stopped clock or on a side in
reset. The register fields are listed in section 8 of the Interface
document.

4. Apply and Snapshots
======================

The configuration crosses to clk_channel as held data on an apply toggle in
``tmrx_config_apply``. The host side toggles a request level, the core side
loads every applied field two or three clk_channel edges after it sees the
change, pulses ``apply_taken`` and returns the toggle, and APPLY_PENDING
falls when the returned toggle reaches clk_host. Both toggles restart from 0
after either reset or a stop, and the host side issues an apply of its own as
soon as its handshake leaves reset. The core side's configuration therefore
equals the registers after every apply, after either reset ends and after
every start, whatever the apply count was. The held fields reset to the
registers' reset values.

The status crosses to clk_host as snapshots in ``tmrx_status_snapshot``. The
core side captures every status word at once into a held register, and the
host side loads its copy when the capture toggle changes, then returns the
toggle before the next capture. Each status read therefore returns one
snapshot, never a mix of two. A snapshot is renewed about every three
cycles of each clock, and the host copy keeps the last snapshot while the
channel is stopped. The status words are listed below.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Source
   * - FRAME_LOCK, POLARITY
     - 1, 1
     - Datapath
   * - SYNC_COUNT, COSTAS_FREQ, BITSYNC_FREQ
     - 32 each
     - Datapath
   * - FRAMES_WRITTEN, FRAMES_DROPPED
     - 32 each
     - Frame writer

STATUS.FULL, STATUS.BUSY and FRAMES_READ are on clk_host already and are
read directly.

5. Frame Writer
===============

The frame writer runs on clk_channel. It takes the datapath's frame bits at
edges with ``frame_bit_valid`` high and shifts each into bit 0 of a 32-bit
shift register, so the first bit of a word ends in bit 31. At the 32nd bit,
or at ``frame_last``, it registers the write enable and the address for
port A, and the SRAM takes the word from the shift register at the next
edge, before the following bit can move it. A frame is always a whole number
of words, so ``frame_last`` falls on the last bit of a word.

A frame starts at the bit with ``frame_first``. The writer chooses the free
buffer that it did not use last, else the other free buffer. A buffer is
free when the writer has not written a frame into it that is waiting for
handover, its full level is low, and the reader's busy level as seen on
clk_channel is low. When neither buffer is free, the frame is dropped whole,
every bit up to the next ``frame_first`` is ignored, and FRAMES_DROPPED
counts it. At ``frame_last`` the writer counts the frame in FRAMES_WRITTEN,
and it marks the frame complete, with the address of its last word, at the
edge at which the SRAM writes that word. A stop or a reset can therefore not
leave a complete frame without its last word. The word addresses are listed
below.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - [9]
     - Buffer (0: SRAM 0 and 1, 1: SRAM 2 and 3)
   * - [8]
     - SRAM of the buffer
   * - [7:0]
     - Word in the SRAM

A ``frame_first`` that arrives within a frame starts a new frame, and the
partial frame is discarded. The datapath does not produce this case.

6. Buffer Ownership
===================

6.1 Handshake
-------------

Each buffer has a four-phase handshake of two levels. The writer's full
level rises when a frame is complete in the buffer, and the reader's busy
level rises when the reader takes the buffer. The writer lowers full when it
sees busy, and the reader lowers busy when it has read the frame out and sees
full low. Each level crosses through a two-flop synchronizer, and a buffer is
free to the writer only when full and the synchronized busy are both low. The
length of the frame (the address of its last word) crosses as held data. The
writer sets it before raising full and keeps it until the buffer is free
again.

The writer raises full for a complete frame only while the other buffer's
full level is not waiting for the reader, so the reader sees the frames in
the order in which they were completed. At the specified clocks a frame
takes far longer than a round trip of the handshake, and the rule does not
delay a frame. It is kept so that the order does not rest on the ratio of
the clocks.

6.2 Write side states
---------------------

The states of one buffer as the write side sees them are listed below.

.. list-table::
   :header-rows: 1

   * - State
     - Written
     - Full
     - Busy seen
     - Next
   * - Free
     - 0
     - 0
     - 0
     - Writing, when the writer chooses the buffer
   * - Writing
     - 0
     - 0
     - 0
     - Complete at ``frame_last``. Free when the frame is discarded
   * - Complete
     - 1
     - 0
     - 0
     - Offered, once the other buffer is not offered
   * - Offered
     - 0
     - 1
     - 0
     - Taken, when busy is seen
   * - Taken
     - 0
     - 1
     - 1
     - Reader's, at the next edge (full falls)
   * - Reader's
     - 0
     - 0
     - 1
     - Free, when busy is seen low

6.3 Read side states
--------------------

The states of one buffer as the read side sees them are listed below.

.. list-table::
   :header-rows: 1

   * - State
     - Busy
     - Next
   * - Idle
     - 0
     - Queued, when full is seen high
   * - Queued
     - 1
     - Reading, when no other frame is being read and no older frame is
       queued
   * - Reading
     - 1
     - Done, when the read of the last word is issued
   * - Done
     - 1
     - Idle, when full is seen low

6.4 Outcome of each reset
-------------------------

The outcome of each reset and of a stop for each state of a buffer is listed
below. A host reset also clears CONTROL.ENABLE, so the channel stops within
three clk_core cycles and stays stopped until the host writes ENABLE again.

.. list-table::
   :header-rows: 1

   * - State
     - Core reset alone, or stop
     - Host reset alone
   * - Free
     - Free
     - Free
   * - Writing
     - The frame is discarded, and the buffer is free
     - The frame is discarded, and the buffer is free
   * - Complete
     - Kept, and offered once the channel runs
     - The frame is discarded, and the buffer is free
   * - Offered
     - Kept. The reader takes it and reads it out
     - The frame is discarded, and the buffer is free
   * - Taken or Reader's, frame queued
     - Kept. The frame is read out whole
     - The frame is discarded, and the buffer is free
   * - Reader's, frame being read
     - Kept. The frame on ``fo_`` continues
     - The frame on ``fo_`` ends, since ``fo_valid`` is 0 in reset. The rest
       is never sent
   * - Reader's, readout done
     - Kept. Free once busy falls
     - Free

While the channel is stopped, full cannot fall, so a buffer that the reader
took is read out but is returned only when the channel runs again. A core
reset stops the clock as well, because the enable synchronizer is in reset.
The write side takes a complete frame and its length at the edge after the
writer marks it, and only while the channel reset and the core reset are
high. Port A of the SRAMs is enabled under the same condition. A core reset
clears the writer's complete flags, write enable and write address between
two edges, and the last clk_core edge can reach the buffer ownership and
the SRAMs after some of them are cleared (section 4.2 of the Clocking
document). The core reset clears the writer only through the channel reset
flop, so it turns the load and the write off before the writer's registers
change. Such a frame is discarded as in the Writing state, and no word is
written at a part-cleared address.
Every frame is therefore delivered whole or discarded whole, and the writer
never writes a buffer that the reader holds. Each reset must be held for at
least 400 ns (section 6 of the Interface document), which covers both
synchronizers of each handshake on either clock.

7. Frame Reader
===============

The frame reader runs on clk_host. A buffer that it takes is queued, and
when no frame is being read it starts the oldest queued buffer, loads the
frame's last word address and issues one read per cycle by port B from word
0. The SRAM read data is valid in the cycle after the read, and the word
then enters the ``fo_`` output register, or the skid register while the
output register holds a word that has not been transferred. A read is issued
only when the output and skid registers will have room for it, so at most
two words are held and no word is lost under back-pressure. The read of the
last word ends the readout, and the next queued buffer can start in the
following cycle.

``fo_data``, ``fo_sof``, ``fo_last`` and ``fo_valid`` are registered.
``fo_sof`` marks word 0 and ``fo_last`` the last word of a frame. With
``fo_ready`` high the reader sends one word per clk_host cycle, and there are
bubbles at the start of each frame. The first word of a frame leaves about
seven clk_host cycles after the writer raises full. FRAMES_READ counts the
frames whose last word has been transferred. While the host reset is active
or its release is pending, ``fo_valid`` is 0.

8. Crossings
============

The crossings of the channel are listed below. None relies on a relation
between the clocks. Each is bounded in the constraints by
``set_max_delay -ignore_clock_latency`` of one period of the destination
clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - CONTROL.ENABLE
     - clk_host
     - clk_core
     - Two-flop synchronizer
   * - Channel reset flop
     - clk_core
     - clk_host
     - Two-flop synchronizer
   * - ``rst_host_n``
     - async
     - clk_core
     - Reset synchronizer
   * - Full level, per buffer
     - clk_channel
     - clk_host
     - Two-flop synchronizer
   * - Busy level, per buffer
     - clk_host
     - clk_channel
     - Two-flop synchronizer
   * - Last word address, per buffer
     - clk_channel
     - clk_host
     - Held data under the full level
   * - Applied fields, 177 bits
     - clk_host
     - clk_channel
     - Held data under the apply toggle
   * - Status, 162 bits
     - clk_channel
     - clk_host
     - Held data under the snapshot toggle
   * - SRAM contents
     - port A
     - port B
     - Separated in time by the ownership handshake

9. Scan
=======

The channel's chains are stitched in the flow, so ``scan_out`` is tied low
in the RTL. In scan_mode the synchronized resets, the channel reset and the
channel reset as seen on clk_host are held inactive, and the clock gate
passes the clock while ``scan_en`` is high.
