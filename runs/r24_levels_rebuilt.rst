===============================================================================
r24 Both Levels Rebuilt with Buffered SRAM Pins
===============================================================================

1. Run
======

The channel was rebuilt from placement at commit fcb8bb3 (``make channel``),
and the top on its views (``make top``), with 4 threads and 8 for routing.
The channel's stages up to its first route came out as in run r22. Its
``signoff run`` was stopped in its DRC once the clocks check had failed, so
that run r25 could follow. The top ran a partial sign-off without bench,
coverage, mutants, LVS and the level check.

2. Cause
========

Run r22 left one miss in the channel and twelve at the top::

    tmrx_channel  electrical  u_memory.g_sram[3].u_sram/B_DOUT[21]
                              68.05 fF (at most 64), 400 um to one load
    tmrx          electrical  9 pins 2.659 ns of slew (at most 2.507),
                              loads of the inv_1 on the inverted scan_mode;
                              place6433/X 314.8 fF (at most 300)

Two trial rebuilds of the channel on the scaled wires of commit 29ef97f
also showed what the ECO left on other nets. Two of its buf_8 drivers
reached fanouts of 10 and 9, since sign-off counts the antenna diodes of a
net as loads. A hold cell (dlygate4sd3_1) that took over its driver's
478 um net read 331.4 fF against 300. SRAM 2 and 3's ``A_ADDR[3]`` passed
the repair on global routes and read 0.63 ns of slew against 0.5952 once
routed.

The top's repair on extracted wires sizes its buffers on estimates
(EST-0027) and leaves nets held constant by case analysis alone, so weak
drivers of long nets stayed.

3. Changes
==========

The channel's ECO now buffers each SRAM output whose net spans over
150 um at the pin (37 nets), treats SRAM inputs over 0.45 ns of slew as
violators, gives each drive-1 cell of a net over 350 um a buf_4 beside it
on the new global routes (42 nets) and repairs the hold cells' nets after
hold repair. Once the diodes are placed, a net over fanout 8 hands its
tightest group of loads to a buf_4. The top's last repair upsizes drive-1
buffers and inverters of nets over 650 um to drive 4 (94 cells).

4. Result
=========

Flow figures of the channel, wideband, extracted after fill (scaled
wires)::

    figure                          r22       r24
    setup, slow (ns)             +0.731    +0.711
    hold, fast (ns)              +0.056    +0.051
    clk_core, slow (ns)     2.171-2.743  2.291-2.749
    clk_core mean, slow (ns)      2.341     2.587
    cells                        21,875    21,941
    cell area (um2)             387,795   388,646
    slew, capacitance, fanout   1 fanout  none

The channel's sign-off passed every check that it reached, electrical,
slack in all three modes, LVS, antennas, routing, IR drop, power, bench,
coverage, gatesim and mutants among them, but failed clocks on one pin::

    slew/wideband/typ_1p20V_25C: 195.95 ps (at most 150),
    u_memory.write_data[16]$_DFF_PN0_/CLK; 1 of 3052 pins over

The tree builder had hung that register on a leaf buffer 655 um away
(``clkbuf_3_6_0__13717_``), beside three registers of its own bank. Its
DRC had not ended when the run was stopped.

The top's partial sign-off passed electrical (every slew, capacitance and
fanout limit), slack in all modes and corners, clocks, structure, grid,
placement, antennas, equivalence, crossings and parasitics. Its DRC decks
for the front and back end ended with no marker after about an hour, and
the run was stopped in the well deck once the top of run r25 was ready.

The clk_core mean inside the channel, 2.587 ns, is outside the plan's
band of 2.0 to 2.4 ns, where r22's was inside.
