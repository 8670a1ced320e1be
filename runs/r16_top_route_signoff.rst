===============================================================================
r16 Top Routed to GDS and Signed Off
===============================================================================

1. Run
======

The top was built again from its floorplan on the routed channel of r13,
with the channel's LEF written from its own shapes and the top's routing
obstructions over the channels (``make top``, commit 6170b31), and taken
to GDS, streamed again at 42fb4a0. ``signoff run signoff/tmrx.toml -D channel=build/tmrx_channel`` then
ran in wideband, narrowband and scan_shift, and the project's own scripts
ran on both levels' final netlists and SPEF.

2. Layout
=========

Detailed routing ended with no marker and no net over the antenna rule.
The first GDS drew the two north (MX) channels one channel height too low,
which sign-off's LVS reported as four cells that differ::

    fail gds/cells: 4 cells differ between the GDS and the database:
      u_channel_2 (tmrx_channel) is not at (746.16, 1773.89) in the GDS, ...

KLayout takes relative LEF paths from the DEF's folder and skipped the
channel's LEF without an error, so it placed the MX channels from their
GDS alone. ``flow/stream.py`` now makes the paths absolute, and the
channel's LEF declares its origin and symmetry.

3. Timing
=========

Extracted timing in the flow, wideband::

    corner   setup_ns   hold_ns
    slow       -0.740    -0.233
    fast       +1.564    -0.171

Sign-off read setup -0.621 ns (45 endpoints, in the lock detector and the
CORDIC) and hold -0.166 ns in both functional modes, and in scan_shift
hold -1.346 ns (149 endpoints, crossings that become one clock) and output
hold -0.609 ns (68 ``reg_rdata`` outputs). The electrical check found 11
nets over capacitance (the repeater's ``bb_data_out`` flops, which synthesis
merged across the two banks, drive all four channels, 696 fF against
600), 2 pins over slew and 4 clock buffers driving 16 sinks against the
fanout limit of 8.

4. The project's own scripts
============================

Flat timing over both levels (``make flat-timing``), clk_core::

    mode        corner   sinks     min    mean     max    skew    west
    wideband    slow     11452   4.249   4.598   5.169   0.921   4.506
    narrowband  slow     11452   4.214   4.563   5.135   0.921   4.472

The west-port mean lies within 0.2 ns of the 4.5 ns target in both modes.
Insertion (5.169 ns) and skew (0.921 ns) miss the 5.1 ns and 0.7 ns bounds,
because of the channel's own spread of 0.83 ns (r13).

The scan shift simulation passed on both final netlists, 10 of 10
chains (1,320, 434, then 2,529 and 523 through each channel). The clock
switch test passed on the final top netlist with three seeds of 600
writes (shortest phase 3.7035 ns, longest switch 4.937 clk_nb cycles), and
the four-state check passed (280 checks). The SDF run at the slow corner,
recorded for information, read a shortest high phase of 3.8615 ns and low
phase of 3.5455 ns (18,254 phases under 3.7 ns, all lows of clk_wb
cycles, as DR-8 expects), a longest switch of 5.023 clk_nb cycles and
1.722 ns from the clk_wb pin to clk_core.

5. Static IR drop
=================

Sign-off read a VDD drop of 12.394% against the top's 1%, at
(2961.08, 1032.39). Binned along the spine, the drop grows steadily from
x = 1,600 um to the east end, and is worst in the rows next to the
channels (149 mV at the east end, 49 mV at x = 1,600 um). A first look at
the grid found that the top's VDD TopMetal1 straps west of x = 1,500 um run
from y = 37.5 to 2,262.5 um, across the two west channels, while those
east of it stop at the spine's edges (1,038.87 to 1,259.37 um), clear of
the TopMetal2 straps at y = 1,030 and 1,270 um. Why pdngen cut the straps
differently over the two pairs, and whether the west straps pass the
channels' own TopMetal1 straps cleanly, is not yet known; the block's DRC
and LVS had not finished.
