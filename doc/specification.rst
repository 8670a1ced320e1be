===============================================================================
Morioka-TMRX Specification
===============================================================================

1. Design
=========

Morioka-TMRX is the PM/FM demodulator of an S-band telemetry receiver, built
in IHP SG13G2 as a block of two levels. The top level, ``tmrx``, registers
complex baseband from the down-converter, closes the residual-carrier loop,
discriminates FM, estimates signal level and broadcasts a selected 16-bit
baseband to four copies of one hardened channel partition,
``tmrx_channel``. Each channel demodulates one PSK subcarrier to framed bits
and buffers the frames in four two-port SRAMs for the host. The block takes
one sample per clk_core cycle, with no stall, in both bandwidth modes.

The planned sizes are given below. The CIC stage count per arm
(``CIC_STAGES``, accepted 3 to 5) is the sizing parameter.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Planned cells
     - Macros
   * - ``tmrx``
     - 1
     - 14,000
     - 4 channels
   * - ``tmrx_channel``
     - 4
     - 16,000 each
     - 4 SRAMs each
   * - Block
     -
     - about 78,000 placed
     - 16 SRAMs

2. Units
========

2.1 Top level
-------------

The top-level units are listed below in data-flow order. The carrier loop,
discriminator and lock detector are specified bit by bit in the Carrier Loop
document, and the clock mux, resets and crossings in the Clocking document.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Content
   * - West port registers
     - clk_core
     - ``dc_i``, ``dc_q``, ``dc_valid`` beside the west pins
   * - CORDIC phase detector
     - clk_core
     - Quadrant fold and 15 vectoring micro-rotations, two per stage
   * - Loop filter
     - clk_core
     - Gain multiplies and a third-order filter with two integrators
   * - FM discriminator
     - clk_core
     - Difference of successive phase errors, wrapped to 16 bits
   * - Lock detector
     - clk_core
     - Mean magnitude and mean absolute phase error over 2^k samples
   * - Baseband select and repeaters
     - clk_core
     - PM or FM, registered at the front end and in two spine banks
   * - Clock mux
     - clk_wb, clk_nb
     - Glitch-free mux of the two sources, with scan muxes
   * - Register block
     - clk_host
     - Top registers and one 256-word window per channel
   * - Frame arbiter
     - clk_host
     - Whole frames from the four channels in round-robin order

2.2 Channel
-----------

The channel units are listed below. They are specified bit by bit in the
Channel Datapath document and the Channel Control document.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock and rate
     - Content
   * - Input register
     - clk_core, every cycle
     - ``bb_data``, ``bb_valid`` beside the pins
   * - Subcarrier NCO
     - clk_core, every cycle
     - 32-bit phase accumulator, quarter-wave sine table
   * - Mixer
     - clk_core, every cycle
     - Two 16 x 14 multiplies, I and Q arms
   * - CIC decimator
     - clk_core in, decimated out
     - ``CIC_STAGES`` integrators and combs per arm, decimation 4 to 256
   * - Costas loop
     - decimated
     - Error sign(I)·Q, second-order filter, correction to the NCO
   * - Bit synchronizer
     - decimated
     - Transition tracking loop, symbol NCO, one hard bit per symbol
   * - Frame synchronizer
     - per bit
     - 32-bit sync word with mask, true and inverted, error threshold
   * - Frame writer
     - clk_core
     - Packs 32-bit words into the active buffer through port A
   * - Frame reader
     - clk_host
     - Reads port B and streams ``fo_`` with valid and ready
   * - Registers
     - clk_host
     - Configuration, status and counters

3. Clocks and Modes
===================

The clocks are listed below. clk_wb, clk_nb and clk_host are asynchronous to
each other. Hold uncertainty is 50 ps on every clock, and setup uncertainty
is 3% of the period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Modes
   * - clk_wb
     - port
     - 7.407
     - 0.222
     - wideband, narrowband
   * - clk_nb
     - port
     - 23.364
     - 0.701
     - wideband, narrowband
   * - clk_core
     - glitch-free mux output
     - as the selected source
     - as the source
     - wideband, narrowband
   * - clk_host
     - port
     - 20.000
     - 0.600
     - wideband, narrowband
   * - clk_scan
     - port
     - 40.000
     - 1.200
     - scan_shift

The three modes are timed on one layout. In ``wideband`` the mux selects
clk_wb, in ``narrowband`` it selects clk_nb, and in ``scan_shift`` every
register is clocked by clk_scan. Operators change bandwidth live, so the mux
switches under traffic. A switch completes within six clk_nb cycles of the
select change, and no clk_core pulse is shorter than 3.7 ns.

4. Clock Trees
==============

clk_core insertion delay is at most 5.1 ns from either source pin, and skew
is at most 0.7 ns across every clk_core sink of the block (top registers,
channel registers and the 16 SRAM ``A_CLK`` pins) in both modes. The west
neighbour's flops are clocked at this block's insertion target, 4.5 ns at the
slow corner in both modes, and the mean arrival at the west-port registers
must lie within 0.2 ns of it.

The insertion budget is shared as below. The channel's own skew target is
0.3 ns, and the channel's insertion from its Liberty view is the top tree's
target at the channel clock pin.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ns)
   * - Source buffers, clock gates, OR and scan mux
     - 0.8
   * - Spine trunk to the channel pins
     - 1.2
   * - Inside the channel
     - 2.0 to 2.4
   * - Total at the channel leaves
     - 4.0 to 4.4, against the target of 4.5 and the limit of 5.1

The top's front-end registers are delayed to the channel leaves' arrival.
clk_host follows the same structure from the east.

The top's trees are built in this order (``flow/cts_top.tcl``). A trunk of
evenly spaced ``sg13g2_buf_16``, at most 450 um apart, runs along the
spine's centre row from the clock switch at the west end (from clk_host's
scan mux at the east end) to the spine's middle. There one ``buf_16``
feeds one ``buf_16`` above each pair of channels, which drives the pair's
two clock pins. The tree builder then builds the spine's register trees on
the sink nets alone. Inside the channel the tree builder's tree is used
with its cells kept off the SRAM column, because Metal2 and Metal4 are
closed over the SRAMs and a clock net across the column detours round it.

Ahead of the channel's tree, each clock gate of synthesis whose registers
span more than 200 um in x or y is cloned (``flow/cts.tcl``): its
registers are bisected by place until each part fits, and each part gets a
copy of the gate beside it on the same clock, enable and test-enable nets.
Synthesis gives one gate to each enable, however far apart its registers
are placed, and the trees of such wide banks set the channel's spread.

Both levels' trees are then padded toward the insertion target at the
slow corner (``flow/clock_balance.tcl``): 2.25 ns inside the channel, so that
sinks within half the skew target of it stay inside the budget of 2.0 to
2.4 ns, and 4.5 ns at the top with each channel pin counted at the channel's routed
mean insertion. Early branches get a delay cell or buffer as high in the
tree as their latest sink allows, and late branches lose single-fanout
delay buffers or are moved one buffer up. clk_host at the top is padded to
its latest sink, for hold between the top and the channels.

The top's register trees carry no clock gates of synthesis, so that every
top register hangs on one padded tree. Gated branches in the first routed
top reached their registers 0.75 ns before the padded tree's and broke
setup in the lock detector. The channel keeps its gates, whose branches the
padding balances inside the partition.

5. Resets
=========

The reset ports, their minimum lengths and the outcome of each reset alone
are given in section 6 of the Interface document. Each domain has its own
reset synchronizer with asynchronous assertion and two-stage synchronous
release, and every channel synchronizes both raw resets on its ungated
clocks. In scan_mode the synchronized resets are held inactive.

6. Memories
===========

Each channel holds four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros
(702.83 x 136.97 um, 96,267 um2 each) behind one wrapper. Buffer 0 is SRAM 0
and 1 (words 0 to 511) and buffer 1 is SRAM 2 and 3, so that one buffer of
512 words of 32 bits holds the longest frame of 16,384 bits. Port A writes on
the channel's gated clk_core, and port B reads on clk_host. ``A_DLY`` and
``B_DLY`` are tied to 1, and the BIST inputs are tied inactive.

7. Floorplan
============

The die is a rectangle of about 1.3:1 with the four channels in two rows and
a horizontal spine of top-level logic between them. South-row channels are
placed R0 and north-row channels MX, so every channel's interface edge faces
the spine.

The channel outline is derived from the utilization target of 52%, counted as
standard-cell area (no fill or decap) plus SRAM area over the channel's core
area. It was fixed at RTL freeze from the routed channel of run r09, whose
cells without fill cover 374,285 um2. The width and height keep the planned
aspect of 1,400 to 970 and are rounded up to whole sites (0.48 um) and rows
(3.78 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Channel cell area
     - routed, run r09
     - 374,285 um2
   * - SRAM area
     - 4 x 96,267 um2
     - 385,067 um2
   * - Channel core area
     - (374,285 + 385,067) / 0.52
     - 1,460,292 um2
   * - Channel outline
     - 1,452.00 x 1,009.26 um
     - 1,465,446 um2
   * - Die width
     - 20.16 + 1,452 + 39.84 + 1,452 + 20.16
     - 2,984.16 um
   * - Die height
     - 20 + 1,009.26 + 240 + 1,009.26 + 20
     - 2,298.52 um
   * - Die area
     - 2,984.16 x 2,298.52 um
     - 6,859,152 um2
   * - Aspect ratio
     - 2,984 / 2,299
     - 1.30

The plain routing channels between partitions are at most 40 um wide. The
column gap is 39.84 um and the west and east margins 20.16 um, so that the
channels' edges, and with them their Metal4 pins, lie on the 0.48 um
track grid. The two SRAM pairs stand 7.56 um apart, because abutted SRAMs
put Metal2 shapes 0.06 um apart.

Inside the channel the four SRAMs form one column along the outer edge as
two facing pairs (R0 above MX), each pair sharing a pin channel that opens
toward the logic, because every SRAM pin lies on the macro's lower edge. The
pin channel is 100 um high rather than the 60 um first planned, because the
global route of run r12 overflowed at the mouth of a 60 um channel, which
carries about 180 SRAM nets. Metal4 is closed over the SRAMs but for a 4 um
strip along the pin edge, so signals cross them on Metal5 only. The logic fills the rest, with the input register and
datapath near the pins and the frame writer and reader beside the SRAM pin
channels. The channel's pins sit on the spine-facing edge, with the clock pins
at its middle. Channels use Metal1 to Metal5 and TopMetal1. Signals route on
Metal2 to Metal5, and TopMetal1 carries the supply straps and pins, because
its track pitch (2.28 um) is below its width plus spacing (3.28 um).

The spine runs west to east in data-flow order. The west end holds the west
ports, the carrier loop, discriminator, lock detector, clock mux and baseband
source. The middle holds the baseband repeater banks and the clock roots. The
east end holds the register block, frame arbiter and east ports. West pins are
on Metal3 and Metal5 within the spine's west end, east pins likewise at its
east end, and the scan pins and clk_scan are on Metal2 and Metal4 at the south
end of the column gap. Top signals run only in the spine, the gap and the
margins.

8. Power Grid
=============

The channel grid has Metal1 rails, Metal5 horizontal straps over the SRAMs'
Metal4 supply pins and TopMetal1 vertical straps, and the channel's supply
pins are on TopMetal1. The top adds TopMetal2 horizontal straps across the
die, joined to the channels' TopMetal1 pins and to the spine's grid.

Static IR drop is at most 3% of the supply per rail over the block. Because
the drops of the two levels add, the limit is shared as 2.0% inside the
channel and 1.0% in the top.

9. Scan
=======

There are ten chains. Chains 0 and 1 are in the top, and chains 2k+2 and
2k+3 pass through channel k. A clock-mux control register or a synchronizer
first stage is never the last element of a chain. Lockup latches are placed
where a chain crosses from one clock tree to another, and clock gates take
their test enable from ``scan_en``. Both ends of chain 1 are clk_host
registers, whose tree arrives near the mean of all registers in
scan_shift, with the clk_wb and clk_nb registers of the mux control between
them. A scan shift simulation flushes every chain.

10. Timing Budgets
==================

Setup is met at the slow corner (1.08 V, 125 C) with 5% on-chip variation
and hold at the slow and fast corners.

At 135 MHz the west ports leave 35% of the 7.407 ns cycle, 2.59 ns, inside
the block. After 0.222 ns of uncertainty and 5% of a 4.5 ns tree on each side
of the path, about 1.9 ns remain for the register's clock-to-output or setup
and the wire to the pin, so the west-port registers stand within about
100 um of the pins. Each baseband hop (front end to repeater bank, repeater
bank to channel pin) has a full cycle. The channel's own port budgets give
clk_core inputs 40% of the period outside the channel and clk_host ports
50%.

At placement, with scan flops, clock gates, OCV and uncertainty in, the worst
setup slack must be within 5% of the period (-0.37 ns at 135 MHz) before
routing starts.

11. Related Documents
=====================

The following documents complete this specification.

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - Interface
     - Ports, transfers, resets, registers, requests that meet
   * - Carrier Loop
     - Top datapath, bit by bit
   * - Clocking
     - Clock mux, resets and crossings
   * - Channel Datapath
     - Channel signal processing, bit by bit
   * - Channel Control
     - Frame buffers, ownership, reader and channel registers
   * - Integration
     - Notes for chip integration
   * - Verification
     - Testbench runs and figures
   * - Design Review
     - Review findings and the tests that cover them
