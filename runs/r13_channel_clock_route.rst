===============================================================================
r13 Channel Clock Balancing and Routing
===============================================================================

1. Run
======

The channel was taken from placement to GDS and its views on the fixed
outline with 100 um pin channels (``make channel``, commit 7fc0636). The
tree builder's tree was then padded and rearranged toward 2.40 ns at the
slow corner by ``flow/clock_balance.tcl``, and its cells standing over the
SRAM column were moved to the column's east side.

2. Clock tree
=============

The tree builder left clk_core from 2.11 to 3.09 ns on placement estimates.
The latest sinks were the seven ungated registers, behind a chain of 26
delay buffers that the builder strung to match the gated branches. Three
fixes were tried in turn on the placed database, each read from the tree's
arrivals::

    attempt                                      min_ns   max_ns
    as built                                     2.110    2.991
    padding only                                 2.319    2.818
    chain buffers removed, branches moved up     2.239    2.699
    cells off the SRAM column, moves repeated    2.241    2.767

An earlier routed channel of this outline read 2.19 to 3.50 ns once
extracted. Its root and four gated branches stood in the upper pin
channel and fed the logic north of the column round the SRAMs, since
Metal2 and Metal4 are closed over them, which cost 1 ns. Moving the clock
cells off the column took that detour away.

3. Result
=========

Global routing had no overflow. Detailed routing left one marker (a
Metal2 spacing of 0.055 um at SRAM 1's pins), and no net broke the
antenna rule. The extracted timing of the routed channel, wideband::

    corner   setup_ns   hold_ns
    slow       +0.822    +0.024
    fast       +2.897    -0.009

    clock      corner   sinks    min_ns   mean_ns    max_ns   skew_ns
    clk_core   slow      2533     2.132     2.393     2.963     0.831
    clk_core   fast      2533     0.905     1.009     1.271     0.366
    clk_host   slow       527     1.293     1.367     1.932     0.639

The spread after routing is again wider than on estimates. The latest
sinks are one gated branch north of the column, whose delay chain was
placed back and forth across 400 um. It misses the plan's 0.3 ns inside
the channel and is listed as pending.

4. Figures
==========

21,165 cells (377,201 um2 without fill) and four SRAMs over a core of
1,452.00 x 1,009.26 um, a utilization of 52.0%.
