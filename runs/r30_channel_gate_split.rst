===============================================================================
r30 Channel Clock Tree: Clock Gates Split by Place
===============================================================================

1. Aim and Cause
================

The channel's clk_core spread at slow (0.481 ns in run r28) missed the
plan's 0.3 ns, and its mean (2.462 ns) lay over the plan's band of 2.0 to
2.4 ns (Architecture, section 9). ``make clock-sinks`` on r28's final
channel put the late sinks in gated banks whose registers stand far
apart. Synthesis gives one clock gate to each enable, however far apart
its registers are placed: on r28's placement, gate ``_28141_`` drove 570
registers over 575 x 639 um, ``_28143_`` (status snapshot) 163 registers
from x = 24 to 898 um, and ``_28178_`` (Costas loop filter and bit
synchronizer) 130 registers from x = 334 to 1,108 um, the latest bank at
2.446 to 2.705 ns. The tree below such a gate runs out and back over
hundreds of micrometres, and its routed detours set the spread (run r29).

2. Changes
==========

All in the channel's clock-tree and ECO stages; the RTL, the placement
and the top's flow are unchanged.

a. ``flow/cts.tcl``, ahead of the tree: a gate whose registers span more
   than ``CTS_GATE_SPAN`` = 200 um in x or y is cloned. Its registers are
   bisected by place, along the longer side at the median, until each part
   fits, and each part gets a copy of the gate at its median register on
   the same clock, enable and test-enable nets. Gates that drive other
   gates or macro pins (the channel gate) stay whole. On r28's placement,
   32 of 48 gates were split and 133 copies added
   (``reports/cts_gate_split.txt``).
b. The SRAM clock mouths are fed only from nets driven by clock buffers
   (run r29's change).
c. The channel's clk_core target of the tree is 2.25 ns (was 2.40) and of
   the ECO's padding 2.20 ns (was 2.35), so that sinks within half the
   plan's 0.3 ns of the target stay inside its 2.0 to 2.4 ns.
d. ``flow/clock_balance.tcl``: a late branch moved one buffer up onto a
   net driven by ``buf_1`` or ``buf_2`` upsizes that driver to ``buf_8``;
   no move goes onto a delay cell's net. In trial A the ECO's round had
   moved the clock pins of three gates (``_28158_``, ``_28159_``,
   ``_28160_``) onto the net of a ``buf_1`` pad, whose branch then read
   2.49 ns, the channel's latest.
e. ``flow/eco.tcl``: the cells are recorded before the clock round, so
   that pads and resized cells of that round are legalized; and the
   antenna rounds run when the incremental global route overflows, each
   ending with ``global_route -end_incremental -allow_congestion``
   (before, they were skipped, which left one net at 208.16 against 200
   in run r29).
f. ``flow/cts.tcl``, after the tree: a clock net over 8 loads has its
   loads bisected by place into groups of at most 8, each behind a
   ``buf_8`` at its median. In trial A the builder's H-tree gave the root
   buffers of four nets below split gates 16 loads each, and sign-off's
   fanout check failed on them.

3. Runs
=======

Each trial started from r28's placement checkpoint, whose content was
that of r28, in a copy of the repository; the channel's stages ran with
8 threads for routing.

============  =======  ==========================================  ============
trial         changes  clk_core at slow, final (scaled wires)      setup / hold
============  =======  ==========================================  ============
r28           none     2.224 to 2.705, mean 2.462, skew 0.481      (sign-off)
A             a b c e  2.082 to 2.499, mean 2.254, skew 0.418      +0.555 / +0.054
B             A + d    2.077 to 2.388, mean 2.245, skew 0.311      +0.460 / +0.050
C             B + f    2.100 to 2.397, mean 2.246, skew 0.297      +0.167 / +0.049
============  =======  ==========================================  ============

Setup and hold are those of the flow's final report in wideband at slow
and fast. Trial C ran the tree with 4 threads, as the flow's default.

Trial C, clk_core at slow through the stages::

    after the tree, estimates     2.131 to 2.398 ns, mean 2.300, skew 0.267
    global routes                 2.187 to 2.472 ns, mean 2.370, skew 0.285
    routed, ahead of the ECO      2.043 to 2.493 ns, mean 2.287
    final (scaled wires)          2.100 to 2.397 ns, mean 2.246, skew 0.297

Latest and earliest banks of trial C (``make clock-sinks``)::

    latest   earliest  sinks  gate
     2.397    2.386     16    _28168__part4
     2.394    2.390     13    _28181__part4
     ...
     2.342    2.104     57    u_clock_gate.u_gate (registers on the channel gate)
     ...
     2.109    2.100      9    _28141__part15

Sign-off of trial A's channel, in all three modes, failed on fanout (four
clock buffers at 16 against 8, change f) and on the record (power
17.99 mW against the recorded 17.057 mW, within 0.341); its other 26
checks passed, the antenna check among them after a congested ECO route.
The channel's power rose by about 0.9 mW with the copies of the gates and
the buffers below them.

Sign-off of trial C's channel, in all three modes, passed 27 checks and
failed only the record, whose figures it moved (a run without
``--record``)::

    setup +0.410 ns (wideband, slow)     hold +0.040 ns (scan_shift, fast)
    power 18.087 mW (recorded 17.057)    utilization 52.73%
    clock arrival clk_core, wideband slow: 2.246 ns

4. Decision
===========

Adopted at commit f308af7 (changes a to f). The channel's clk_core
meets the plan's band and its skew target on the flow's final report of
trial C. Sign-off and the top are judged on the release run from an
empty build at that commit (run r31).
