===============================================================================
r34 Core Reset Gates on the Snapshot and the Buffer Ownership
===============================================================================

1. Cause
========

Registers outside the core reset loaded at a clk_core edge from registers
that the core reset clears asynchronously. The clock gates let the last
pulse run to its end (Clocking, section 4.2), so that edge can reach the
registers after the reset has begun to clear some sources and not others.

a. ``tmrx_status_snapshot`` (top and every channel): the cleared toggles
   made ``capture`` 1, and ``held`` took a status that was part cleared
   while a host load of it was on its way. Since the host side sees the
   core reset two clk_host edges late, that load completed with it.
b. ``tmrx_buffer_ownership``: ``written`` and ``last_word`` loaded from
   the frame writer's complete flag and write address while they were
   cleared, and could hand over a frame with a length that is part
   cleared.

The reset-crossing check passed both: it exempted the reset of a clock's
own domain.

2. Changes
==========

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 7cbcabd
     - Clocking, section 5.2, and Interface, section 9: APPLY_PENDING and
       a held write in the first two clk_host edges of a core reset
   * - 9c1c508
     - ``capture`` is a register in the core handshake reset, and ``held``
       loads on ``capture && rst_core_n``; the ownership's load takes
       ``rst_writer_n`` (``channel_rst_n && core_rst_n``). The
       reset-crossing check compares registers of one clock whose resets
       differ and lists a load that the reset turns off as gated; new
       own cases, the reset race test and the ``reset-order`` report
   * - 09c85d6
     - ``flow/cts_top.tcl``: the clk_scan buffers to the west scan muxes
       are buf_16; ``flow/eco_setup.tcl``: a last wideband setup repair
       on the routed top, routed whole again

The reset-crossing check on the RTL of 4b6243d, with this commit's
script and waivers::

    tmrx          violations 6   (u_status_snapshot.held)
    tmrx_channel  violations 15  (u_snapshot.held 9, written 2, last_word 4)

and at 9c1c508: no violation; gated 6 at the top and 23 in the channel;
waived 6 at the top (``u_clock_switch.select_taken``) and 63 in the
channel (the 57 handover-reset loads and ``u_memory.read_select``). The
reset race test (``make -C tests/reset_race RTL_DIR=... OLD_PORTS=1`` on
the RTL of 4b6243d)::

    snapshot, 1960 cases (980 with a load on its way), 490 failed
      a (word not held whole) 112, b (load on its way) 490, c (held under a load) 490
    ownership, 750 cases, 85 failed
      written with a torn last_word 85, handed over with a torn last_word 85
    reset race test FAILED

and at 9c1c508 0 of 1,960 and 0 of 750 failed. On the old RTL, case 14
(the last edge 0.35 ns after the fall of ``rst_core_n``) read
``status_host took 00000000, expected 01153183 (capture at C0)``, and the
ownership, with the high five address bits cleared before the edge and
the rest after, took ``last_word`` 0x00f for a frame of 0x1ff. The bench
passed on both levels with the new RTL, and the mutant bars were met.

3. Run
======

The build was filled in steps at 9c1c508 and later commits: ``make
channel`` and then ``make top`` three times from the top's clock tree
on, each judged with ``signoff run --only slack`` before the full
sign-off. A second ``make`` started by mistake on the same build folder
while the first top ran; both were stopped, the top's folder was emptied
and the channel's views were built again before the top was rebuilt.

First top. Sign-off's slack check failed::

    fail setup/wideband/slow: -0.419 ns, dc_q[11] to u_demod.port_q[11]/D; 6 of 3857 endpoints miss
    fail output_hold/scan_shift/slow: -0.287 ns, frm_data[19]; 66 of 113 endpoints miss

In scan_shift clk_scan reached the scan muxes of clk_wb, clk_nb and
clk_core through ``place6838``, a buf_2 that placement had put on the
1 mm net (0.76 ns at slow). Every clk_core register was that much later
than in the functional modes, the mean arrival that the port budgets
refer to moved past the clk_host outputs, and the west port registers
took a third hold delay cell (three dlygate4sd3_1, 1.96 ns on
``dc_q[11]``). ``flow/cts_top.tcl`` now makes each buffer between the
clk_scan pin and those muxes a buf_16 (two in this run).

Second top. Output hold and the west ports passed; setup failed at
-0.166 ns on four carrier-filter endpoints, on paths whose gates of
drive 1 drove about 300 um (``_38050_`` xnor2_1, 0.94 ns into 88 fF;
``_32350_`` o21ai_1, 0.70 ns into 87 fF). The new stage
``flow/eco_setup.tcl`` repairs wideband setup once more on the last
route's wires. The resizer's own buffering stopped on these wires
(``RSZ-0074``), and sizing alone took the flow's figure only from
-0.356 to -0.330 ns, so the stage sizes gates and then gives each gate of
drive 1 on a net of over 150 um, on the 20 worst paths to each endpoint
within 0.10 ns, a buf_4 beside it. With the 200 um and one-path rule of
its first form it buffered three gates and sign-off read -0.087 ns; with
this rule it buffered six (``reports/eco_setup_weak.txt``) and resized
62 gates.

4. Result
=========

Sign-off::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
    setup        +0.329 ns                   +0.134 ns
    hold         +0.036 ns                   +0.076 ns
    power        18.500 mW                   105.819 mW
    wire length  1,258,509 um                1,546,241 um

Flow, final checkpoints (slack on scaled wires)::

    level          setup     hold      cells    cell area (um2)
    tmrx_channel   +0.118    +0.017    22,011   389,724
    tmrx           -0.029    +0.091    25,766   340,650

Flat timing (``make flat-timing``)::

    mode        corner  sinks   min    mean   max    skew   west   setup  hold   verdict
    wideband    slow    11500  4.396  4.587  4.898  0.502  4.703  0.228  0.112  FAIL
    wideband    fast    11500  1.956  2.045  2.186  0.230  2.078  1.441  0.003  pass
    narrowband  slow    11500  4.376  4.567  4.878  0.502  4.682  1.972  0.112  pass
    narrowband  fast    11500  1.948  2.037  2.178  0.230  2.070  3.279  0.003  pass
    scan_shift  slow    14045  1.408  4.603  4.918  3.510  4.723 13.314  0.112  pass
    scan_shift  fast    14045  0.697  2.150  2.292  1.595  2.184 16.270  0.003  pass

    missed: wideband slow: west-port mean 4.703 ns outside 4.500 +- 0.200 ns

The top's clk_core registers are later than in r32 (mean 4.587 against
4.551 ns, maximum 4.898 against 4.686 ns): the channel's tree came out
with sinks up to 2.581 ns (flow, slow; 2.397 ns in r32), and the top's
tree is balanced against the channels.

Layout targets: channel utilization 52.87%, both routing channels
39.84 um, IR drop summed 0.149% (VDD) and 0.190% (VSS). The clock
switch test passed on RTL and on the final netlist (3.7035 ns, at most
4.942 clk_nb cycles), its SDF run passed 305 checks (shortest low phase
3.5205 ns, for information), the four-state check passed 320 checks on
RTL and netlist, all ten chains flushed, flat timing's own test failed
as it must, the reset-crossing check and its cases passed, the reset race
test passed, and the antenna check's cases passed. Under sign-off the
bench's simulations took 15.6 s (top) and 18.2 s (channel) of RTL
simulation.

The antenna check by process step (``make antenna-strict``) failed on the
top's GDS with 8 markers (Ant.b on Metal4, Metal5, TopMetal1 and
TopMetal2, two each), at one gate at (752.8, 1278) um, 10 um inside
``u_channel_2`` beside its ``rst_core_n`` pin, whose top-level wire
(``net7400``) climbs to the upper metals. The channel's LEF gives no gate
area for its inputs, so the top's router does not see the ratio;
sign-off's antenna check passed.

The reset orders (``make reset-order``), from the fall of ``rst_core_n``
at the port::

    corner  level          relation   first                                 second                               margin
    slow    tmrx_channel   snapshot   host side sees the reset 1.032 ns     first cleared status at held 3.015   1.983
    slow    tmrx_channel   ownership  gate latest 2.077 ns                  writer earliest 3.590                1.513
    slow    tmrx           snapshot   host side sees the reset 0.990 ns     first cleared status at held 2.738   1.748
    fast    tmrx_channel   snapshot   0.409                                 1.066                                0.657
    fast    tmrx_channel   ownership  0.722                                 1.197                                0.475
    fast    tmrx           snapshot   0.408                                 1.070                                0.662

The ownership's ``last_word`` takes its load through its own clock gate
two clock buffers above the registers, whose delay the report does not
add; its smallest margin there is 1.096 ns at fast.

5. Open
=======

- Flat timing fails on the west-port mean by 3 ps (4.703 ns against
  4.7 ns at wideband, slow). Sign-off passes on both levels.
- The channel's clk_core in the flow reads 2.077 to 2.581 ns with a skew
  of 0.505 ns at slow (r32: 2.100 to 2.397 ns, 0.297 ns), outside the
  plan's 2.0 to 2.4 ns and 0.3 ns. After its clock tree it read 2.133 to
  2.364 ns; the spread grew in the ECO and its route.
- Antennas by process step: 8 markers on the top's ``rst_core_n`` wire
  to ``u_channel_2``.
- The build was filled in steps; no run from an empty build has been
  made of this commit.
