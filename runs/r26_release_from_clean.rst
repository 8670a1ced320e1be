===============================================================================
r26 Release Run from a Clean Checkout, and Antennas by Process Step
===============================================================================

1. Run
======

A fresh clone of commit 756a5dd, with an empty ``build/``, ran
``make signoff``: both levels from RTL to GDS with their views, ``signoff
run`` in full with ``--record`` on the channel and then on the top, and
the project's own scripts (clock switch test on RTL, netlist and with SDF,
four-state check on RTL and netlist, scan shift, layout targets and flat
timing). The run took 1 h 13 min, with 4 threads and 8 for routing. The
clone has no lock to compare, so its ``lock`` check reads N/A, where it
passed in run r25's checkout.

The antenna check by process step (``flow/antenna_strict.py``, commit
0b6a61e) then ran on the top's GDS of this run, channels included, with
6 threads.

2. Result
=========

Both levels are signed off from a clean checkout::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 27 passed     SIGNOFF PASS, 29 passed
    setup        +0.618 ns                   +0.263 ns
    hold         +0.026 ns                   +0.085 ns
    power        17.049 mW                   99.258 mW
    wire length  1,258,560 um                1,527,180 um

The channel came out as in run r25 in every figure that both runs give
(flow and sign-off). The top differs a little: r25's setup was +0.238 ns,
hold +0.094 ns and power 99.279 mW, with 336,491 um2 of cells against
336,716 here. r25's top was built from the floorplan on with the synthesis
checkpoint of run r24, in another folder.

Layout targets (``make layout-targets``)::

    target                                 figure     bound
    channel utilization                    52.83 %    50 to 54 %
    routing channel u_channel_0 | _1       39.84 um   at most 40 um
    routing channel u_channel_2 | _3       39.84 um   at most 40 um
    IR drop VDD, levels summed             0.157 %    at most 3 %
    IR drop VSS, levels summed             0.192 %    at most 3 %

Flat timing of both levels' final netlists and SPEF::

    mode        corner  sinks   min    mean   max    skew   west   setup  hold
    wideband    slow    11493  4.176  4.458  4.689  0.514  4.547  0.319  0.201
    wideband    fast    11493  1.838  1.989  2.111  0.273  2.042  1.504  0.006
    narrowband  slow    11493  4.159  4.442  4.673  0.514  4.531  3.011  0.201
    narrowband  fast    11493  1.832  1.983  2.105  0.273  2.036  3.363  0.006
    scan_shift  slow    14038  1.852  4.934  5.234  3.382  5.092 10.900  0.139
    scan_shift  fast    14038  0.799  2.204  2.346  1.547  2.277 15.524 -0.027

In scan_shift at fast, hold over the pins that shift loads is +0.006 ns;
the -0.027 ns lies on a functional D pin path as in run r25. The clock
switch test passed on the final top netlist (shortest phase 3.7035 ns,
longest switch 4.913 clk_nb cycles, no double enable, no host-reset error),
its SDF run passed 305 checks (shortest low phase 3.5125 ns, as in r25),
the four-state check passed 320 checks on RTL and netlist, and all ten
scan chains flushed.

3. Antennas by Process Step
===========================

The kit's antenna deck, which sign-off reads, counts any diffusion on a
net as protection for every layer of it. The check by process step counts
a layer only where no diffusion has joined the net by that layer. On this
run's top GDS it took 12 min and failed::

    Ant.b_Metal2     2 markers   cell tmrx_channel
    Ant.b_Metal3     6 markers   cell tmrx_channel
    (and the same 6 from Metal4 to TopMetal2, the ratio being cumulative)

All markers lie inside the channel, none at the top or across a channel's
edge, where the top's own diodes stand. They are the gates of one net
(``net6624``, ``B_ADDR[3]`` of SRAMs 2 and 3): the input of ``place4334``
(buf_2) beside SRAM 2's pin, on Metal2, and two input gates inside each
SRAM, which the pin joins on Metal3. The net's driver, a buf_8, stands 560
and 660 um from the pins and reaches them over the SRAM column on Metal5.
The router's check passed the net at a cumulative ratio of 33.8: it takes
the SRAMs' gate area as joined on every layer and leaves out the SRAM's own
input metal (13.1 um2 of Metal2 and 3.9 um2 of Metal3 a pin, by its LEF).

The check itself was seen to fail on a layout of its own
(``make antenna-strict-test``): a gate with 100 um2 of Metal2 whose driver
joins only on Metal3 fails from Metal2 up, where the kit's deck gives no
marker, and the same layout with an antennanp on the Metal2 passes.
