===============================================================================
r28 Release Run of Commit 6447d0c from an Empty Build
===============================================================================

1. Run
======

In the project's checkout at commit 6447d0c, with an empty ``build/``,
``make signoff`` built both levels from RTL to GDS with their views, ran
``signoff run`` in full with ``--record`` on the channel and then on the
top, and then the project's own scripts: the clock switch test on RTL,
netlist and with SDF, the four-state check on RTL and netlist, scan shift,
the layout targets, flat timing, the antenna check's own cases and the
antenna check by process step on the top's GDS. The flow is that of
commit bf8e464, the layouts' commit in run r27; the commits since changed
records only. The run took 3 h 44 min, with 4 threads and 8 for routing,
while CI ran in a fresh clone of the same commit for its first 37 min
and run r29's channel, its sign-off and a part of its top for about
85 min. The lock check ran here, against
the locked limits, and passed at both levels.

CI (``.ci/run``) passed at commit 6447d0c in a fresh clone with an empty
HOME, in 2,231 s, beside this run.

2. Result
=========

Both levels are signed off, and every figure below equals run r27's::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
    setup        +0.680 ns                   +0.296 ns
    hold         +0.027 ns                   +0.082 ns
    power        17.057 mW                   99.151 mW
    wire length  1,257,500 um                1,529,100 um

Flow, final checkpoints::

    level          setup     hold      cells    cell area (um2)
    tmrx_channel   +0.443    +0.011    22,079   389,809
    tmrx           +0.116    +0.095    25,390   335,923

The channel's clk_core at slow on scaled wires read 2.224 to 2.705 ns,
mean 2.462 ns, as in r27.

Layout targets (``make layout-targets``)::

    target                                 figure     bound
    channel utilization                    52.88 %    50 to 54 %
    routing channel u_channel_0 | _1       39.84 um   at most 40 um
    routing channel u_channel_2 | _3       39.84 um   at most 40 um
    IR drop VDD, levels summed             0.157 %    at most 3 %
    IR drop VSS, levels summed             0.189 %    at most 3 %

Flat timing of both levels' final netlists and SPEF::

    mode        corner  sinks   min    mean   max    skew   west   setup  hold
    wideband    slow    11493  4.181  4.468  4.694  0.514  4.610  0.335  0.194
    wideband    fast    11493  1.826  1.986  2.110  0.284  2.060  1.521  0.003
    narrowband  slow    11493  4.157  4.444  4.671  0.514  4.586  3.014  0.194
    narrowband  fast    11493  1.817  1.977  2.101  0.284  2.051  3.365  0.003
    scan_shift  slow    14038  1.904  4.994  5.284  3.381  5.200 10.918  0.082
    scan_shift  fast    14038  0.824  2.232  2.365  1.541  2.316 15.550 -0.133

The clock switch test passed on RTL and on the final top netlist with
three seeds each (shortest phase 3.7035 ns, longest switch 4.942 clk_nb
cycles, no double enable, no host-reset error); its SDF run at slow passed
305 checks, with a shortest low phase of 3.5115 ns at clk_core (information
only). The four-state check passed 320 checks on RTL and on the netlist,
and all ten scan chains flushed (4,065 clk_scan cycles, 1,280 bits a
chain). The antenna check's own cases passed (its bad layout failed on
Metal2, its good one passed), and on the top's GDS the check by process
step gave no marker, in 24 min.

3. Reading
==========

The flow repeats exactly at a fixed thread count: this run, from an empty
build, gave r27's layouts figure for figure, and r27 had been continued
from checkpoints. The layout pictures committed with r27 were not drawn
again.
