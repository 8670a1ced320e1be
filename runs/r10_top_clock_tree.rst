===============================================================================
r10 Top Clock Tree Trials
===============================================================================

1. Run
======

The top's clock tree was first built with the channel's settings (leaf
clusters of 8 within 60 um, a buffer every 100 um, levels balanced, and the
channels' clock pins balanced against the registers by their insertion from
the Liberty view). The trials below were run on the top placed against the
channel's placement-stage views, before the routed channel existed, and
looked at the tree alone, before any repair.

2. First result
===============

The first tree put clk_core at 13.5 ns on average at the slow corner, with
9.5 ns between the earliest and the latest register::

    clock      corner   sinks    min_ns   mean_ns    max_ns   skew_ns
    clk_core   slow      1324     4.600    13.473    14.148     9.548
    clk_host   slow       422     2.649     5.467     6.408     3.759

The latest path ran through 111 ``delaybuf_*_clk_core`` cells that the tree
builder strings in front of each register leaf to meet the delay of the
separate tree that it builds for the four channel pins::

    [INFO CTS-0098] Clock net "clk_core"
    [INFO CTS-0101]  Average sink wire length 4270.52 um
    [INFO CTS-0098] Clock net "clk_core_regs"
    [INFO CTS-0101]  Average sink wire length 5702.23 um

Two further causes lie in the placement. The clock switch was placed in the
middle of the spine, about 1.5 mm from the source pins, so every arrival
starts with about 1.3 ns of wire. The switch's scan mux then drives about
0.4 pF to the tree's root with a 1.2 ns slope.

3. Trials
=========

The trials and the arrivals at the slow corner are listed below. Each was
one tree build on the same placement.

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Channel pins (ns)
     - Latest register (ns)
   * - 100 um, levels and macros balanced (first)
     - 4.6 (earliest sink)
     - 14.1
   * - 100 um, levels balanced
     - 7.0
     - 18.4
   * - 200 um, no level balancing
     - 6.8
     - 18.2
   * - 100 um, no delay buffers (derate 0)
     - 6.4
     - 16.8
   * - 100 um, no delay buffers, macro insertion ignored
     - 5.4 (earliest sink)
     - 8.9

4. Decision
===========

The top is built with the last settings (``CTS_MACRO_BALANCE=0`` on the
top's tree stage), which gave the shortest tree, 5.4 to 8.9 ns at the slow
corner. This misses both the 5.1 ns insertion limit and the 0.7 ns skew
limit of the specification, and the channels are no longer balanced against
the top's registers by the tree. Hold repair takes up the skew.

The next attempt should place the clock switch and the source scan muxes at
the west end of the spine (a placement region), buffer the switch's output
with a strong cell, and build the spine trunk by hand as the plan intends
(1.2 ns from the switch to the channel pins), with the tree builder only
below the trunk's taps.
