===============================================================================
r11 Top Clock Tree and Global Route
===============================================================================

1. Run
======

The top was floorplanned and placed again against the channel's views, its
tree was built with the settings of r10, and it was routed globally. The
top's floorplan and placement were run on the channel's placement-stage
views, because the routed channel came late. Their LEF is the same in
outline, pins and blocked layers (Metal1 to TopMetal1), and their Liberty
has no clock insertion. The global route read the routed channel's views.
``make top`` redoes the floorplan and placement on the routed views.

The top stopped at global route. Its detailed route, fill, GDS and sign-off
were not run.

2. Clock tree
=============

The tree gave these arrivals before repair, at the registers of the top
only (the channels' pins are not counted)::

    clock      corner   sinks    min_ns   mean_ns    max_ns   skew_ns
    clk_core   slow      1324     3.459     4.497     6.235     2.776
    clk_core   fast      1324     2.174     2.784     3.828     1.654
    clk_host   slow       422     2.349     3.600     4.267     1.918

The repair after the tree left setup at -2.148 ns (107 endpoints, in the
carrier loop and at the channels' baseband inputs) and hold at -0.620 ns.
Hold repair stopped after 92 buffers, since more would break setup::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

3. Global route
===============

The first global route ended with no overflow in the layer table, but
wrote 20 gcells of one track's horizontal overflow into its congestion
report, which the stage counts, so it stopped::

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 overflow:1
    Error: route.tcl, 31 global route: 20 congested gcells

The run was repeated with ``GRT_CONGESTION_LIMIT=20``. Its repair on the
global routes then ran for 8 minutes on one thread without finishing its
first pass (479 endpoints, -2.98 ns), and was stopped. The stage was run
once more without that repair (``GRT_REPAIR=0``). Antenna repair inserted
232 diodes and 42 jumpers and left no violation.

4. Figures
==========

The figures are listed below (wideband, slow and fast corners in one
session, estimated parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
   * - Worst setup slack, slow (ns)
     - -2.148
     - -3.066
   * - Total negative slack (ns)
     - -200.1
     - -295.5
   * - Worst hold slack, slow and fast (ns)
     - -0.620, -0.528
     - -1.073, -0.606
   * - clk_core insertion, slow, mean (min to max) (ns)
     - 4.50 (3.46 to 6.24)
     - 4.26 (3.40 to 5.98)
   * - clk_core skew, slow (ns)
     - 2.78
     - 2.58
   * - Cells, cell area (um2)
     - 23,625, 329,147
     - 23,857, 330,409
   * - Spine utilization
     - 0.901
     - 0.902
   * - Congested gcells
     -
     - 20

The mean clk_core arrival at the top's registers is 4.3 to 4.5 ns at the
slow corner, but the spread of 2.6 ns makes the west-port mean of no use
yet, and it was not measured.

5. Not checked
==============

Detailed routing, GDS and the top's sign-off were not run. The spine is
placed at 90% utilization, which leaves repair little room. The causes of
the tree's spread are those of r10.
