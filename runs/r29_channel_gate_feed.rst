===============================================================================
r29 Channel Clock Tree: SRAM Mouth Fed from the Channel Gate (not adopted)
===============================================================================

1. Aim and Cause
================

The channel's clk_core spread at slow (0.481 ns in runs r27 and r28)
misses the plan's 0.3 ns, and its mean (2.462 ns) lies over the plan's
band of 2.0 to 2.4 ns (Architecture, section 9). The sinks of the channel
of run r28 were listed on its clock-tree checkpoint with their arrival at
slow and the cells above them (the report of ``flow/clock_sinks.tcl``).
The gated sinks were late against the ungated ones, and the clock path of
the latest showed why::

    cell                        load     slew    delay   (ns, pF, slow, estimates)
    u_clock_gate.u_gate/GCLK    0.084    0.533   0.527   sg13g2_slgcp_1
    clkbuf_0_clk_channel/X      0.113    0.114   0.330   sg13g2_buf_8

The channel gate, of which the kit has drive 1 only, drove the SRAM
clock mouth of SRAMs 0 and 1 (``sram_clock_mouth_0``) 388 um away:
``flow/cts.tcl`` feeds a mouth from the nearest net of its gated tree that
arrives 0.5 ns ahead of the target, and the gate's own output was the
nearest. Every gated sink paid for that wire.

2. Change Tried
===============

In a clone of commit 6447d0c, the mouth's feed in ``flow/cts.tcl`` was
limited to nets driven by clock buffers (one added condition), and the
channel ran from r28's placement checkpoint, whose content was that of
r28, with 4 threads and 8 for routing. The mouth was then fed from
``clknet_0_clk_channel``, 393 um away, and the gate drove 10 fF.

3. Result
=========

clk_core at slow, sinks 2,533::

    stage                       r28 (6447d0c)           r29
    gate output slew, delay     0.533, 0.527 ns         0.082, 0.198 ns
    after the tree, estimates   2.285 to 2.775 ns       2.285 to 2.627 ns
                                mean 2.526, skew 0.491  mean 2.458, skew 0.342
    global routes               2.362 to 3.071 ns       2.359 to 2.927 ns
    routed, ahead of the ECO    2.273 to 2.743 ns       2.213 to 2.582 ns
                                mean 2.533              mean 2.405
    final (scaled wires)        2.224 to 2.705 ns       2.275 to 2.766 ns
                                mean 2.462, skew 0.481  mean 2.411, skew 0.492

The mean came down by 0.05 ns, but the spread did not. On the final
wires the latest sinks are those of one gate's bank, the status snapshot
(``_28143_``, 163 registers from x = 23 to 898 um), at 2.515 to 2.766 ns:
its tree runs east to x = 756 um and back to a leaf buffer at x = 532 um
(``u_snapshot.held[67]``). The bit synchronizer's filter bank
(``_28167_``) follows at 2.509 to 2.657 ns. On estimates after the tree
the snapshot bank read 2.509 to 2.595 ns; its routed detours add the rest.
r28's final channel (``make clock-sinks``) has the same kind of tail in
another bank: gate ``_28178_``, 130 registers of the Costas loop filter
and the bit synchronizer from x = 334 to 1,108 um, at 2.446 to 2.705 ns.
A gate whose enable covers registers placed far apart gets a wide tree,
and the routed wires of such trees set the spread.

Channel sign-off on this layout, in all three modes, gave SIGNOFF FAIL
with 26 checks passed and one failed::

    antenna   eco_grt_weak_net_16 on Metal3 at _28181_/SCE, ratio 208.16, at most 200
    setup     +0.740 ns     hold  +0.044 ns     power  17.142 mW

In the scan_shift ECO the incremental global route reported overflow
(948 gcells of overflow 1, ``eco_congestion.rpt``), and ``flow/eco.tcl``
then skips its antenna rounds on the detailed routes, since the router
refuses congested guides. One net was left over the kit's ratio. The
same skip can happen in the adopted flow whenever that route congests;
in runs r26 to r28 it did not.

4. Decision
===========

Not adopted. The change removes a slow root edge (0.533 ns of slew on the
gated root at slow) but leaves the spread, which is set by the routed
trees of wide gated banks, and its layout failed sign-off on an antenna.
The top was not built on it: its run was stopped at detailed routing to
give the release run r28 its cores. The flow stays at commit 6447d0c.
What would close the spread is a repair on the extracted tree that feeds
a late leaf buffer from a nearer net of its gated tree, together with the
mouth's feed above; neither has been written.
