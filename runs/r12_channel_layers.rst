===============================================================================
r12 Channel Routing Layers and Pin Channels
===============================================================================

1. Run
======

The channel was floorplanned again on its fixed outline (1,452.00 x
1,009.26 um), with signals on Metal2 to Metal5 only and Metal4 closed over
each SRAM but for a 4 um strip along its pin edge, and taken through
placement, the clock tree and global routing (``make channel``, commit
559eade with the pin channels still at 60 um).

2. Cause
========

The routed channel of r09 had 431 router markers over SRAM 3. Two causes
were read from the marker report. On TopMetal1 the kit's track pitch is
2.28 um against a width of 1.64 um and a spacing of 1.64 um, so wires on
neighbouring tracks break the spacing rule and touch the supply straps.
On Metal4 the router took the gaps between the SRAM's obstructions and its
VDD! and VSS! pins for tracks::

    violation type: Short
        srcs: net:VSS net:net6012
        bbox = (68.0600, 573.1550) - (68.2600, 616.7050) on Layer Metal4

3. Result
=========

Placement met setup (+0.301 ns). Global routing then overflowed, with 1,521
congested gcells, all over the SRAM column around the upper pin channel.
With Metal4 and TopMetal1 gone over the SRAMs, the only way out of a pin
channel is its east mouth, whose 60 um carry about 180 SRAM nets::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           92611         40084           43.28%             0 /  2 / 375
    Metal3          167121         69506           41.59%             4 /  0 / 182
    Metal4          226247         25690           11.35%             0 /  2 / 762
    Metal5          288326         34805           12.07%             4 /  0 / 348

4. Fix
======

The pin channels were widened to 100 um (the SRAM column is then 748 um of
the 1,009 um core). The next global route had no overflow::

    Metal2           92603         41580           44.90%             0 /  0 /  0
    Metal3          167180         70710           42.30%             0 /  0 /  0
    Metal4          225999         22770           10.08%             0 /  0 /  0
    Metal5          288261         42461           14.73%             0 /  0 /  0

That route was stopped by the stage's own check, which read the congestion
report left by the route before. The stage now deletes it first.
