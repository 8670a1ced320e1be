===============================================================================
r25 Both Levels Signed Off
===============================================================================

1. Run
======

The channel of run r24 was taken from its routed database through the ECO
again at commit 7b60dab, then filled, streamed and given its views, and the
top was rebuilt on them from the floorplan, with 4 threads and 8 for
routing (``make BUILD=build/s6b channel top``, with r24's checkpoints and
content stamps). ``signoff run`` then ran in full with ``--record`` on the
channel and on the top, and the project's own scripts ran on the final
netlists and SPEF of both levels.

2. Cause
========

Sign-off of r24's channel failed the clock-pin slew at one register::

    slew/wideband/typ_1p20V_25C: 195.95 ps (at most 150),
    u_memory.write_data[16]$_DFF_PN0_/CLK; 1 of 3052 pins over

The tree builder had hung that register on ``clkbuf_3_6_0__13717_``, 655 um
away, beside three registers of its own bank.

3. Changes
==========

The channel's ECO gives each register whose clock pin lies over 250 um
from its leaf buffer a buf_8 of its own, placed at the register. Twelve
sinks on eleven leaf nets qualified. The channel's DRC now runs the kit's
main rules, as a release does over 10,000 cells. The extra rules passed on
the channel of run r22 and took most of its sign-off run, and the top's
run already left them out.

4. Result
=========

Flow figures, wideband, extracted after fill (scaled wires)::

    figure                      channel r24  channel r25   top r25
    setup, slow (ns)                 +0.711       +0.382    +0.139
    hold, fast (ns)                  +0.051       +0.010    +0.110
    cells                            21,941       21,965    25,444
    cell area (um2)                 388,646      389,153   336,491
    clk_core, slow (ns)         2.291-2.749  2.216-2.714
    clk_core mean, slow (ns)          2.587        2.463     4.407

Sign-off::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
    setup        +0.618 ns                   +0.238 ns
    hold         +0.026 ns                   +0.094 ns
    power        17.049 mW                   99.279 mW
    wire length  1,258,560 um                1,527,450 um
    run time     about 50 min (-j 5)         about 30 min (-j 10)

Every group passed at both levels in wideband, narrowband and scan_shift:
timing at every corner, electrical, clocks (clock-pin slew and port skew),
DRC (the kit's main rules), LVS (at the top with the channel inside, on
the channel's signed-off GDS), antennas, routing, IR drop, power, bench,
coverage, gatesim and mutants, and at the top the level check. The
channel's DRC took 1,434 s.

The layout targets, from both routed databases and both sign-off
reports (``make layout-targets``)::

    target                                 figure     bound
    channel utilization                    52.83 %    50 to 54 %
    routing channel u_channel_0 | _1       39.84 um   at most 40 um
    routing channel u_channel_2 | _3       39.84 um   at most 40 um
    IR drop VDD, levels summed             0.157 %    at most 3 %
    IR drop VSS, levels summed             0.189 %    at most 3 %

The channel's own clk_core spread, 0.498 ns at slow, misses the plan's
0.3 ns, and its mean, 2.463 ns, lies over the plan's band of 2.0 to
2.4 ns. Both are flow figures on scaled wires, and stay listed.

5. The Project's Own Scripts
============================

All ten scan chains flush on the final netlists (lengths 1,361 and 434 at
the top, 2,529 and 523 in each channel). The four-state check passed 320
checks. The clock switch test on the final top netlist passed with three
seeds, 600 select writes each, shortest phase 3.7035 ns and longest switch
4.942 clk_nb cycles, with no double enable and no host-reset error.

The clock switch test's SDF run at slow, kept for information, passed
305 checks (longest switch 4.997 clk_nb cycles, clk_wb pin to clk_core
1.600 ns). It counts 20,537 clk_core low phases of 3.5125 ns. The clk_wb
path from the gate to clk_core falls 0.19 ns slower than it rises, mostly
in the OR gate and the two scan muxes, so every clk_wb low phase is that
much shorter than the source's 3.7035 ns. The zero-delay bound does not
apply to that run, and the pulse width at the registers is judged by
sign-off.

Flat timing of both levels' final netlists and SPEF (``make flat-timing``)::

    mode        corner  sinks   min    mean   max    skew   west   setup  hold
    wideband    slow    11493  4.112  4.414  4.657  0.545  4.522  0.324  0.201
    wideband    fast    11493  1.791  1.957  2.092  0.301  2.009  1.495  0.006
    narrowband  slow    11493  4.095  4.398  4.641  0.545  4.505  3.040  0.201
    narrowband  fast    11493  1.785  1.951  2.086  0.301  2.003  3.363  0.006
    scan_shift  slow    14038  1.867  4.927  5.223  3.356  5.087 10.997  0.062
    scan_shift  fast    14038  0.805  2.193  2.333  1.528  2.250 15.581 -0.144

Insertion, skew and the west-port mean pass in both functional modes. In
scan_shift at fast the hold miss lies on functional D pins of scan flops
(``u_channel_0/u_dsp.u_bitsync.symbol_word[24]`` to ``phase[22]`` first),
which shift never loads. Over the pins that shift loads, with the D pins
of the 14,003 flops whose SCE is held at 1 left out, hold is +0.006 ns at
fast and +0.201 ns at slow.
