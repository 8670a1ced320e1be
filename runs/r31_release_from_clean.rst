===============================================================================
r31 Release Run of Commit f308af7 from an Empty Build
===============================================================================

1. Run
======

In the project's checkout at commit f308af7, with an empty ``build/``,
``make signoff`` built both levels from RTL to GDS with their views and
ran ``signoff run`` in full with ``--record`` on the channel and then on
the top. The flow is that of run r30's trial C (clock gates split by
place, clock nets kept to fanout 8, channel target 2.25 ns, ECO antenna
rounds on congested routes), with 4 threads and 8 for routing. The RTL is
that of commit 129f50c. The channel's stages ran beside the end of trial
C's ECO check and the top's sign-off of trial A.

The project's own scripts (clock switch test on RTL, netlist and with
SDF, four-state check on RTL and netlist, scan shift, flat timing, the
antenna check's own cases and the antenna check by process step on the
top's GDS) were run on a copy of this run's build, taken once the top's
GDS was written, beside the run's sign-off. ``make signoff`` then ran
them again on its own build and gave the same figures and verdicts
(flat timing, layout targets, clock switch, four-state, scan shift, no
antenna marker by process step). The whole run took 3 h 16 min, of
which its build and sign-off took 2 h 43 min.

During the channel's ECO, an antenna round's incremental global route,
which now allows congestion, wrote its congestion report to a file of
garbage name in the checkout's root (the same 154,158 bytes as the
stage's own congestion report). Commit 7914adc names that report; the
channel's ECO run again with it, from the same routed checkpoint and at
the same thread counts, gave a checkpoint byte-identical to this run's.

2. Result
=========

The channel's clk_core at slow on scaled wires (flow, final)::

    2.100 to 2.397 ns, mean 2.246 ns, skew 0.297 ns    (r28: 2.224 to 2.705, 0.481)

equal to trial C of run r30, as are its final checkpoint's figures
(setup +0.167 ns, hold +0.049 ns, 21,885 cells, 387,603 um2 of cells).

Sign-off::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
    setup        +0.410 ns                   +0.285 ns
    hold         +0.040 ns                   +0.083 ns
    power        18.087 mW                   103.507 mW
    wire length  1,239,479 um                1,522,568 um

Flow, final checkpoints::

    level          setup     hold      cells    cell area (um2)
    tmrx_channel   +0.167    +0.049    21,885   387,603
    tmrx           +0.060    +0.059    25,339   335,662

Flat timing of both levels' final netlists and SPEF (``make
flat-timing``, on the copy)::

    mode        corner  sinks   min    mean   max    skew   west   setup  hold
    wideband    slow    11493  4.280  4.457  4.805  0.525  4.579  0.312  0.199
    wideband    fast    11493  1.901  1.988  2.139  0.238  2.037  1.575  0.033
    narrowband  slow    11493  4.258  4.435  4.783  0.525  4.557  3.208  0.199
    narrowband  fast    11493  1.892  1.980  2.131  0.238  2.029  3.364  0.033
    scan_shift  slow    14038  1.864  4.926  5.352  3.488  5.126 11.541  0.112
    scan_shift  fast    14038  0.803  2.206  2.376  1.573  2.274 15.807 -0.071

On the copy, the clock switch test passed on RTL and on the final top
netlist with three seeds each (shortest phase 3.7035 ns, longest switch
4.942 clk_nb cycles); its SDF run at slow passed 305 checks, with a
shortest low phase of 3.4925 ns at clk_core (information only). The
four-state check passed 320 checks on RTL and on the netlist, all ten
scan chains flushed, and the antenna check's own cases passed.
On the top's GDS, the antenna check by process step (``make
antenna-strict``, on the copy) gave no marker.

The lock check ran at both levels and passed. Layout targets (``make
layout-targets``, on the copy, with this run's sign-off folders)::

    target                                 figure     bound
    channel utilization                    52.73 %    50 to 54 %
    routing channel u_channel_0 | _1       39.84 um   at most 40 um
    routing channel u_channel_2 | _3       39.84 um   at most 40 um
    IR drop VDD, levels summed             0.152 %    at most 3 %
    IR drop VSS, levels summed             0.182 %    at most 3 %

The routed pictures of both levels (``runs/tmrx_channel_routed.png``,
``runs/tmrx_routed.png``) were drawn from this run's final checkpoints
(``flow/image.tcl``); the placed pictures are those of run r27. The
channel's placement is that of r27; the top's was placed again on the new
channel views and was not drawn again.

3. Reading
==========

Both levels are signed off on the new channel, and the split clock gates
close the channel's own clock targets: its spread fell from 0.481 to
0.297 ns and its mean from 2.462 to 2.246 ns, inside the plan's band. The
channel's power rose from 17.057 to 18.087 mW with the gates' copies and
the buffers below them (the top with four channels from 99.151 to
103.507 mW), and the channel's setup slack at sign-off fell from +0.680
to +0.410 ns. The block's insertion rose from 4.694 to 4.805 ns and its
skew from 0.514 to 0.525 ns, within 5.1 and 0.7 ns; the west-port mean
came nearer the target (4.579 ns against 4.610). Flat hold at fast rose from
+0.003 to +0.033 ns in both functional modes, and the scan_shift figure
on functional D pins of scan flops from -0.133 to -0.071 ns.
