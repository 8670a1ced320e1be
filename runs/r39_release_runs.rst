===============================================================================
r35 to r39 Frame Memory Gate, Clock and Antenna Repairs, Release Runs
===============================================================================

1. Causes
=========

a. ``tmrx_frame_memory``: port A of each SRAM was enabled by
   ``write_enable && write_address[9:8] == index`` from the frame
   writer's registers, which the channel reset clears between two edges.
   The SRAMs are in no reset, so the last clk_core edge of a core reset
   could find the buffer bit cleared and the enable still set, and write
   a word of buffer 1 into buffer 0 while the reader held it.
b. Run r34's channel clk_core read 2.077 to 2.581 ns (skew 0.505 ns). The
   ECO's clock round on extracted wires had moved six late branches onto
   one net, whose new wires the extraction did not hold, so that net's
   other branch became the latest (2.527 ns before, 2.581 ns after).
c. Run r34's west-port mean was 4.703 ns. The top's last balancing round
   had taken its mean from 4.283 to 4.511 ns against a target of 4.35 ns,
   and routing added about 0.12 ns.
d. Antennas by process step, 8 markers on the top's ``rst_core_n`` wire
   into ``u_channel_2``: the channel's abstract carries no antenna areas,
   so the top's router sees no gate behind a channel input.

2. Changes
==========

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 918d08a
     - Port A's enable also takes ``rst_writer_n``; the reset race test
       gains the frame memory (962 cases with the kit's SRAM model);
       ``make reset-order`` reports the gate against the writer at the
       SRAMs' A_MEN and A_WEN
   * - d0bf053
     - Channel ECO: no branch is moved up on extracted wires; a buf_4 or
       buf_8 of a late branch on a net over 0.10 pF becomes a buf_16; an
       sg13g2_antennanp just inside each input port. Top CTS: the pads
       above the root are taken off while the mean lies over the target
       by more than 0.05 ns. ``make signoff`` runs its scripts with -k
   * - 23be9da
     - Balancing moves no branch onto a clock gate's output
   * - 3b5a3ea
     - Channel ECO: the latest sink's path is sped up one buffer size at
       a time, and a change that leaves it no earlier is taken back
   * - f6e23c6
     - Channel ECO: the tree's dummy loads count as sinks of a leaf net,
       whose far sinks get a buf_8 of their own
   * - 42b8a71
     - Channel ECO: the driver of a clock pin over 0.20 ns of slew at
       slow becomes a buf_16

The reset race test's memory bench on the RTL of adc206c (``make -C
tests/reset_race memory RTL_DIR=... OLD_PORTS=1``)::

    summary: memory, 962 cases (2 without a reset), 133 failed
    failures by kind: a (buffer 0 word changed) 33, b (buffer 0 enable near C1) 133
    e.g. word 0x151 read 12345678, expected a0000151

and at 918d08a none failed.

3. Trials
=========

On r34's routed channel, the ECO of d0bf053 (run outside the build)::

    clk_core before: 2534 sinks, 2.126 to 2.527 ns, mean 2.310 ns
    strengthened: 8 buffers to buf_16; 2.133 to 2.392 ns, mean 2.265 ns
    final (after the ECO's route): 2.088 to 2.341 ns, mean 2.211, skew 0.252
    final setup +0.213 ns, hold +0.035 ns (r34: +0.118, +0.017)

On r34's placed top, the clock tree of d0bf053: the balancing ended at a
mean of 4.511 ns, two pads came off and the mean read 4.323 ns (target
4.35), with the same setup slack after the tree (-0.172 ns).

4. Runs
=======

Each run is ``make signoff`` in a fresh clone of its commit with an empty
``build/``, at 4 threads and 8 for routing.

============  =======  ===================================================
run           commit   outcome
============  =======  ===================================================
r35           dcb8516  channel clk_core 2.062 to 2.448 ns (skew 0.385);
                       channel sign-off failed clock slew at typical,
                       182.85 ps at ``u_memory.read_select[1]``, so make
                       stopped before the top's sign-off
r36           23be9da  stopped in the channel's ECO: the latest bank read
                       2.452 ns ahead of it
r37           3b5a3ea  stopped before its channel's ECO, once r35's slew
                       miss was found
r38           f6e23c6  channel clk_core 2.116 to 2.419 ns (skew 0.304);
                       channel sign-off failed clock slew at typical,
                       153.07 ps at ``u_reader.queued[0]``
r39           42b8a71  SIGNOFF PASS on both levels and every project
                       script passed, in 1 h 39 min
============  =======  ===================================================

r35's own run stopped at its channel's sign-off. Its top was judged
apart, without ``--record``: ``signoff run`` passed 30 checks and failed
only ``levels``, which needs the channel's pass. Its flat timing passed,
with a west-port mean of 4.562 ns in wideband and 4.549 ns in narrowband,
setup +0.251 ns and hold +0.063 ns, and antennas by process step gave no
marker on its GDS.

In r35 the channel's latest bank (gate ``_28046__part5``, 22 registers,
2.475 ns) had three leaf buffers of its own moved onto the gate's output
by the balancing after the tree, so the gate (drive 1) read 0.333 ns of
slew; 23be9da stops such moves. In r36 the same bank hung behind a buf_1
pad that drove three loads (2.452 ns); 3b5a3ea sizes the latest path up
(on r36's routed channel, 2.452 to 2.368 ns). In r35 the leaf pad of
``u_memory.read_select`` stood 400 um east of its loads, beside the SRAM
column, and the tree's dummy inverter on that net kept it from the
far-sink repair; f6e23c6 counts dummy loads as sinks. In r38 a buf_8
leaf pad of the host tree drove seven clock pins over 0.35 pF (0.266 ns
at slow); 42b8a71 upsizes such drivers.

5. Result of r39
================

Sign-off::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
    setup        +0.486 ns                   +0.146 ns
    hold         +0.039 ns                   +0.100 ns
    power        18.507 mW                   105.379 mW
    wire length  1,260,480 um                1,547,528 um

Flow, final checkpoints (slack on scaled wires)::

    level          setup     hold      cells    cell area (um2)
    tmrx_channel   +0.274    +0.048    22,115   390,762
    tmrx           -0.062    +0.085    25,717   339,358

The channel's clk_core at slow on scaled wires::

    after the tree, estimates     2.132 to 2.408 ns
    routed, ahead of the ECO      2.028 to 2.452 ns, mean 2.203
    after the ECO's clock steps   2.082 to 2.368 ns, mean 2.226
    final                         2.118 to 2.430 ns, mean 2.257, skew 0.312

The ECO made four trunk buffers buf_16 on heavy nets, two buf_1 pads
buf_4 on the latest path (a third change was taken back), and one host
leaf pad buf_16 for slew; the latest bank in the final channel
(``_28087__part4``, 2.409 to 2.419 ns) was not over the band ahead of the
ECO's route. The top's tree ended its balancing at a mean of 4.362 ns, so
no pad came off.

Flat timing (``make flat-timing``)::

    mode        corner  sinks   min    mean   max    skew   west   setup  hold   verdict
    wideband    slow    11500  4.294  4.455  4.801  0.507  4.631  0.151  0.199  pass
    wideband    fast    11500  1.923  1.993  2.121  0.199  2.057  1.503  0.046  pass
    narrowband  slow    11500  4.265  4.425  4.771  0.507  4.601  1.535  0.199  pass
    narrowband  fast    11500  1.911  1.981  2.110  0.199  2.046  3.270  0.046  pass
    scan_shift  slow    14045  1.347  4.475  4.960  3.614  4.609 12.971  0.179  pass
    scan_shift  fast    14045  0.653  2.088  2.297  1.643  2.130 16.088  0.046  pass

Layout targets: channel utilization 52.94%, both routing channels
39.84 um, IR drop summed 0.163% (VDD) and 0.164% (VSS). Antennas by
process step gave no marker on the top's GDS. The clock switch test
passed on RTL and on the final netlist (3.7035 ns, at most 4.942 clk_nb
cycles), its SDF run passed 305 checks (shortest low phase 3.4985 ns,
for information), the four-state check passed 320 checks on RTL and
netlist, all ten chains flushed, flat timing's own test failed as it
must, the reset-crossing check and its cases passed, the reset race test
passed (0 of 1,960, 750 and 962 cases failed), and the antenna check's
cases passed.

The reset orders (``make reset-order``), from the fall of ``rst_core_n``
at the port::

    corner  level          relation   first (gate)   second (writer or status)   margin
    slow    tmrx_channel   snapshot   1.138          3.389                       2.251
    slow    tmrx_channel   ownership  1.646          3.665                       2.018
    slow    tmrx_channel   memory     2.786          4.143                       1.357
    slow    tmrx           snapshot   1.085          3.345                       2.261
    fast    tmrx_channel   snapshot   0.434          1.177                       0.743
    fast    tmrx_channel   ownership  0.599          1.250                       0.651
    fast    tmrx_channel   memory     0.952          1.430                       0.478
    fast    tmrx           snapshot   0.460          1.327                       0.867


6. Open
=======

- The channel's clk_core misses the plan's band in the flow: 2.118 to
  2.430 ns, skew 0.312 ns, against 2.0 to 2.4 ns and 0.3 ns. The ECO's
  own route moved the final latest bank about 0.05 ns later than the ECO
  measured it.
- Flat hold in scan_shift over every pin, for information, reads
  -0.316 ns at slow and -0.253 ns at fast (r34: -0.090 and -0.110 ns),
  on D pins that shift never loads.
- CI (``.ci/run``) ran at dcb8516 and at fd27338 (after this record),
  not at 42b8a71 itself.
