===============================================================================
r32 Reset Crossings, Lock Detector and Top Views
===============================================================================

1. Cause
========

Four faults needed changes to the RTL and the flow after run r31.

a. ``tmrx_lock_detector`` loaded its results whenever ``window_done`` was
   set, also at the edge that sees ``apply_taken``. With WINDOW 0 a total
   waits at every sample, so an apply of WINDOW 15 published it shifted by
   15 (PHASE_ERROR 0, LOCK 1) instead of keeping the old results until the
   first new window (Carrier Loop, section 9).
b. The top's ``u_reset_core_seen`` was a ``tmrx_reset_sync`` of
   ``rst_core_n`` on clk_host, so it cleared the host halves of the apply
   and the snapshot at the raw reset edge. The load of ``status_host`` and
   ``apply_pending`` (the enable of the applied registers and of
   ``reg_ack``) could change between clk_host edges and tear a status read
   or an acknowledged write. ``u_reset_host_seen`` did the same to the
   apply's core half on clk_core (``config_core`` and ``apply_taken``).
c. ``make top`` stopped at the GDS: the top had no LEF or Liberty.
d. Flat timing judged clock bounds only, so a negative flat setup or hold
   passed it.

2. Changes
==========

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 55c97b1
     - Specification text only (the CORDIC bound, shared subcarriers,
       restart, arbiter choice, FRAME_COUNT)
   * - 1264ab2
     - Flat timing fails on negative setup or hold (``make
       flat-timing-test`` on constraints without slack)
   * - 32c7360
     - ``u_reset_core_seen`` and the new ``u_reset_host_apply`` are two
       plain flops on the receiving clock; ``make reset-crossings`` with
       its own cases
   * - 18d4fd1, d7a6421
     - The top's LEF and Liberty at three corners, its west ports timed
       from clk_wb
   * - b47e425
     - The lock detector discards a total waiting at the apply; bench run
       ``lock_apply``
   * - 68e4559
     - The top's last ECO leaves paths from the west inputs out of its
       hold repair in shift

The reset-crossing check on the top at commit 4829f50 (before 32c7360)::

    flops            1833 in 156 registers
    pairs examined   366
    violations       36
    VIOLATION u_status_snapshot.status_host <- u_status_snapshot.u_capture_sync.stage_2 (enable), reset rst_core_n
    VIOLATION u_register_block.freq_base <- u_config_apply.request_toggle (enable), reset rst_core_n
    VIOLATION u_config_apply.config_core <- u_config_apply.u_request_sync.stage_2 (enable), reset rst_host_n
    VIOLATION u_demod.u_lock_detector.level_total <- u_config_apply.apply_taken (enable), reset rst_host_n

and at 32c7360 and later: 1,835 flops in 158 registers, 370 pairs, no
violation. On the channel it finds 57 loads under the handover reset
(``u_apply.config_core``, ``u_dsp.restart`` and nine registers of
``u_writer``), which the Makefile waives by name (README, open items).
``lock_apply`` failed 41 checks on the lock detector of 4829f50 and passes
at b47e425. The demod unit bench, given its missing ``switch_guard``,
reads 3,095 mismatches against the old lock detector and none against the
new one in 130,001 cycles.

3. Run
======

The build folder was filled in steps. ``make channel`` ran on inputs
whose content equals those of 68e4559 except ``flow/abstract.tcl``, whose
later changes rebuilt the channel's views with the same content. ``make
top`` at 18d4fd1 built the top to its final checkpoint and stopped in its
view session (a port delay counted from a clock pin cannot be replaced),
which d7a6421 mends. Sign-off's slack check on that top then read::

    fail setup/wideband/slow_1p08V_125C: -0.43923 ns, dc_valid to u_demod.port_valid$_DFF_PN0_/D;
         1 of 3855 endpoints miss

The path held two delay cells, ``hold7827`` from the ECO's hold repair in
scan_shift and ``hold7986`` from the last ECO's (0.614 ns at slow), ahead
of the ``nor2b_1`` of the switch guard. Sign-off read this D pin's hold in
scan_shift at +0.48 ns (fast) and +1.22 ns (slow), and in wideband at
+0.56 ns (fast). Commit 68e4559 leaves paths from the west inputs out of
the last ECO's hold repair; ``make top`` from the last ECO on then gave 24
hold cells in that stage instead of 25, and ``make signoff`` at 68e4559
found every stage up to date and ran sign-off and the project's checks.

4. Result
=========

Sign-off::

    check        tmrx_channel                tmrx
    verdict      SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
    setup        +0.410 ns                   +0.033 ns
    hold         +0.040 ns                   +0.085 ns
    power        18.087 mW                   103.756 mW
    wire length  1,239,479 um                1,562,800 um

The channel's final checkpoint, routed picture and sign-off figures equal
run r31's. Flow, final checkpoints (slack on scaled wires)::

    level          setup     hold      cells    cell area (um2)
    tmrx_channel   +0.167    +0.049    21,885   387,603
    tmrx           -0.056    +0.098    25,556   336,889

Flat timing (``make flat-timing``, verdict on slack and clock bounds)::

    mode        corner  sinks   min    mean   max    skew   west   setup  hold
    wideband    slow    11495  4.403  4.551  4.686  0.283  4.622  0.053  0.199
    wideband    fast    11495  1.956  2.024  2.096  0.140  2.049  1.383  0.033
    narrowband  slow    11495  4.383  4.530  4.666  0.283  4.602  2.774  0.199
    narrowband  fast    11495  1.948  2.016  2.088  0.140  2.042  3.361  0.033
    scan_shift  slow    14040  1.843  4.992  5.216  3.373  5.152 13.924  0.187
    scan_shift  fast    14040  0.787  2.220  2.317  1.530  2.271 16.477  0.033

    for information: scan_shift fast: hold slack -0.007 ns over every pin,
    with the D pins that shift never loads

``make flat-timing-test`` failed as it must (setup -8.395 ns, hold
-4.917 ns on its constraints). Layout targets: channel utilization
52.73%, both routing channels 39.84 um, IR drop summed 0.168% (VDD) and
0.184% (VSS). The clock switch test passed on RTL and on the final
netlist (3.7035 ns, at most 4.942 clk_nb cycles), its SDF run passed 305
checks (shortest low phase 3.5085 ns, for information), the four-state
check passed 320 checks on RTL and netlist, and all ten chains flushed.
The reset-crossing check and its cases, and the antenna check's cases,
passed. The top's views carry 178 arcs from clk_host and 107 from clk_wb
at each corner. Under sign-off the bench's twelve simulations took 20.1 s
(top) and 22.6 s (channel) of RTL simulation, with no note.

5. Notes
========

The antenna check by process step (``make antenna-strict``) gave no
marker on this top's GDS, and its own cases passed. The ECO's antenna
rounds again wrote a congestion report of garbage name into the
checkout's root during the channel's ECO, although 7914adc names the
file, so the rounds now run in the reports folder. That change came after
this run; the channel's ECO run with it from this run's checkpoint gave a
byte-identical ``eco.odb``. The top's ECO ran no antenna round here.
