===============================================================================
r15 Top Clock Trunk, Balancing and Global Route
===============================================================================

1. Run
======

The top was floorplanned, placed and routed globally on the routed
channel's views of r13 (``make top``, commits 7fc0636 to 9eb3836). Its
clock switch now stands at the spine's west end (FIRM), and its clock
trees are built by ``flow/cts_top.tcl``. Detailed routing stopped, so the
top has no GDS and no sign-off run.

2. Clock trees
==============

Left to the tree builder, with the channels' pins among its sinks, the
trees read as below at the slow corner (channel pins counted at the
channel's mean insertion of 2.39 ns)::

    tree                                        clk_core ns     clk_host ns
    builder's tree from the switch              3.67 to 6.64    1.22 to 3.63
    buf_16 trunk to the spine's middle          3.24 to 6.19
    channel pins fed by three placed buf_16     3.15 to 6.09    1.63 to 4.09
    then padded, ten rounds                     4.38 to 4.70    3.14 to 3.33

With the switch at the west end the builder put its root at the sinks'
centre, 1.4 mm away, behind one repair buffer on the scan mux's output.
Given the four channel pins, it rooted their tree at the spine's east end.
The trunk and the three feed buffers took both out of its hands. The
trunk reaches the spine's middle at 1.85 ns and the channel pins at
2.24 ns, against the plan's 2.0 ns (0.8 ns for the switch, 1.2 ns for the
trunk). The switch's four cells alone take 1.05 ns.

Padding was first estimated with the platform's clock wire (2.5 ohm/um).
The global routes then read the tree 0.4 ns earlier on average and up to
1 ns off per branch, so the top now estimates clock wires on Metal4.

3. Timing
=========

Placement met setup within 0.041 ns. After the tree and its repair,
setup stood at -0.90 ns and, on the global routes, at -1.32 ns with hold
at -0.43 ns. The worst paths are in the CORDIC and the lock detector,
and their clocks differ by up to 1.3 ns once the 5% derates act on a
4.5 ns tree, because the padding sits below the tree's first branches
and earns little reconvergence credit::

    Startpoint: u_demod.u_lock_detector.abs_error_10[0]$_DFF_PN0_
    Endpoint:   u_demod.u_lock_detector.error_total[12]$_DFF_PN0_
        5.226   clock network delay (propagated)   launch
        3.871   clock network delay (propagated)   capture
       -0.917   slack (VIOLATED)

A repair on the global routes left the spine's incremental route
congested (GRT-0116), so the top skips it (``GRT_REPAIR_TOP=0``).

4. Detailed route
================

The router first stopped before its first pass::

    [ERROR DRT-0073] No access point for u_channel_0/bb_data[0] (tmrx_channel).
    [ERROR DRT-0073] No access point for u_channel_2/bb_data[0] (tmrx_channel).

With the channels' west edges at x = 20 um, off the 0.48 um track grid,
the error named u_channel_2 alone; the floorplan now puts every channel
edge on the grid. The error then stayed when u_channel_0 was moved one
track, when the diodes beside the channels' inputs were removed, when the
far pair's baseband nets were buffered, when the TopMetal1 and TopMetal2
track grids were dropped, when vias were allowed in pins, and when every
standard cell and supply wire was deleted. Swapping u_channel_0 and
u_channel_1 moved the error with the instance, so a test design of two
channels and three nets was built from the channel's LEF alone. It failed
on the first connected pin in the LEF's order, whichever that was, and
passed once the LEF's obstruction, which covered the whole channel on
Metal1 to TopMetal1 up to 0.63 um beyond its pin edge, was removed or
stopped 2 um short of the pin edge.

The channel's LEF is now written with its own shapes bloated by one
spacing (``write_abstract_lef -bloat_factor 1``), and the top's floorplan
obstructs Metal2 to Metal5 over each channel but for a 2 um strip along
its pin edge, so that the top's signals still run only in the spine, the
gap and the margins. The router then started normally.

5. Figures
==========

    stage          wns_ns     tns_ns   hold_ns   cells   area_um2
    placement      -0.041     -0.058    +0.200   21683    289023
    clock tree     -0.901     -9.635    +0.050   23219    316346
    global route   -1.324    -78.099    -0.431   23318    315194

Global routing left no overflow (Metal2 42.4%, Metal3 46.8%, Metal5 42.6%).
