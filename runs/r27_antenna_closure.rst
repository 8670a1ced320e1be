===============================================================================
r27 Antennas by Process Step Closed at Both Levels
===============================================================================

1. Run
======

Both levels were taken on from run r26's checkpoints (``make channel top``
with r26's content stamps, 4 threads and 8 for routing): the channel from
its ECO on, and the top from its floorplan on, on the channel's new views.
The flow is that of commit bf8e464. ``signoff run`` then ran in full with
``--record`` on both levels, followed by the project's own scripts and the
antenna check by process step on the top's GDS.

2. Cause
========

Run r26's top GDS failed the antenna check by process step on one net of
the channel, ``B_ADDR[3]`` of SRAMs 2 and 3 (section 3 of run r26's record).
Its driver reaches the SRAMs over the column on Metal5, and the router's
check leaves the SRAM's own input metal out.

3. Changes and Intermediate Results
===================================

The channel's ECO puts an sg13g2_antennanp beside each SRAM input whose
driver lies over 300 um from the pin (96 diodes, one for each net and
SRAM). The new route left two nets to the antenna rounds, whose three
iterations on the detailed routes hung 20 diodes on one net of 8 gates
(fanout 28 against the kit's limit of 8). The rounds now take one
iteration, as the router warns (GRT-0121), and the fanout guard splits a
net that needs more than one buffer (five buffers on the two nets). The
channel's GDS then passed the check by process step with no marker, where
r26's gave the same 32 markers as on the top, and its sign-off passed.

The top rebuilt on that channel passed the check by process step with no
marker, but failed sign-off's electrical check on one pin::

    capacitance/*/slow_1p08V_125C: scan_lockup_23200/Q 313.2 fF (at most 300)

The lockup latch (sg13g2_dllrq_1, which has no stronger drive) drove a
wire buffer 1,099 um away. The top's last repair now gives each lockup
latch whose net spans over 650 um a buf_4 beside it (two latches). That
top signed off (setup +0.296 ns, hold +0.082 ns) but failed the check by
process step on one gate, the input of ``place6528`` (buf_1, net
``cr_wdata[11]``) in the routing channel between columns, from Metal4 up.
The router's check read that pin at a cumulative ratio of 199.51 against
200 on Metal4. repair_antennas takes no margin on detailed routes, so the
top's last repair now lowers the layers' ratios to 90% for its antenna
rounds and sets them back before the database is written. On that top, 90%
took this one net and no other.

4. Result
=========

Flow figures, wideband, extracted after fill (scaled wires)::

    figure                      channel r26  channel r27   top r26   top r27
    setup, slow (ns)                 +0.382       +0.443    +0.136    +0.116
    hold, fast (ns)                  +0.010       +0.011    +0.108    +0.095
    cells                            21,965       22,079    25,462    25,390
    cell area (um2)                 389,153      389,809   336,716   335,923
    clk_core, slow (ns)         2.216-2.714  2.224-2.705
    slew, capacitance, fanout          none         none      none      none

Sign-off::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 27 passed     SIGNOFF PASS, 29 passed
    setup        +0.680 ns                   +0.296 ns
    hold         +0.027 ns                   +0.082 ns
    power        17.057 mW                   99.151 mW
    wire length  1,257,500 um                1,529,100 um

Every group passed at both levels in all three modes, the level check
included; ``lock`` reads N/A since the build clone has no lock to compare.

Antennas by process step on the top's GDS, channels included: PASS, no
marker. The kit's extra DRC rules, which sign-off leaves out above 10,000
cells, were run on this channel for information
(``signoff run --only drc`` with ``decks.extra_rules`` set in a run-time copy
of the configuration): no error, in 5,888 s. They also gave no error on the
channel of run r26, which is r25's, in 4,484 s.

Layout targets::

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

Insertion, skew and the west-port mean pass in both functional modes. Flat
hold at fast is +0.003 ns, and +0.003 ns in shift over the pins that shift
loads; the -0.133 ns lies on functional D pins that shift never loads, as
in runs r25 and r26.

The clock switch test on the final top netlist passed with three seeds
(shortest phase 3.7035 ns, longest switch 4.942 clk_nb cycles, no double
enable, no host-reset error); its SDF run at slow passed 305 checks, with
a shortest low phase of 3.5115 ns at clk_core (information only, as in
r25). The four-state check passed 320 checks on the final netlist, and all
ten scan chains flushed.

The channel's own clk_core spread, 0.481 ns at slow, still misses the
plan's 0.3 ns, and its mean, 2.462 ns, lies over the plan's band of 2.0 to
2.4 ns; the row stays in ``signoff/pending``.
