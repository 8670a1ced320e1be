===============================================================================
Morioka-TMRX Design Review
===============================================================================

1. Findings
===========

The findings below were raised against the plan before design work, each
with the case that fails, and the plan was fixed as stated. The last column
names the test or run that covers the finding, and section 2 gives the state
of each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In scan_shift the clock-mux control, the select synchronizers and the
       clk_wb and clk_nb reset synchronizers have no clock, so chains 0 and
       1 cannot shift through them.
     - serious
     - Scan muxes on clk_wb and clk_nb at their pins, ahead of the mux
       control, and the mux after the glitch-free mux kept.
     - ``signoff`` in scan_shift at the top (constrained, slack), and the
       scan shift simulation of chains 0 and 1
   * - DR-2
     - Select written to clk_nb at 0 ns and back to clk_wb at 40 ns. Both
       gates overlap and clk_core carries a 0.46 ns low pulse.
     - serious
     - A select written during a switch is taken only once that switch has
       completed. CLOCK.SWITCHING reports the switch on clk_host.
     - Clock switch test (select writes 1 to 10 clk_host cycles apart), and
       the bench runs ``switch`` and ``meet``
   * - DR-3
     - A core reset during a back-pressured readout clears the writer's full
       flag, and the writer reuses the buffer being read, so ``frm_`` carries
       a spliced frame.
     - serious
     - Four-phase handshake of levels per buffer (writer's full, reader's
       busy), free to the writer only when both are low. Every frame is
       delivered whole or discarded whole.
     - Bench runs ``reset_core``, ``reset_host`` and ``reset_both``, with
       each reset at each phase of a back-pressured readout, and the reset
       race test for a core reset at the ownership's load and at the
       frame memory's last write
   * - DR-4
     - With an apply toggle reset to 0 on both sides, a host reset alone
       after one apply makes the core load defaults, and after two applies
       leaves it on old settings while the registers read defaults.
     - serious
     - The host side issues an apply of its own when either reset ends, so
       the core side's configuration equals the registers. A write that
       meets an apply in flight is held until it is taken.
     - Bench runs ``reset_core`` and ``reset_host``, each after an odd and
       an even number of applies, and the reset-crossing check for a reset
       that falls at the edge of an acknowledged write
   * - DR-5
     - The level steps from 0x0FFF to 0x1000 and per-bit synchronizers
       capture 0x1FFF, a value never produced.
     - serious
     - Every multi-bit status word crosses as held data on a synchronized
       toggle.
     - Bench run ``poll``, the reset-crossing check for a core reset that
       falls at the edge of a snapshot load, and the reset race test
   * - DR-6
     - Three micro-rotations per stage need 6.95 to 8.5 ns against 7.407 ns.
     - serious
     - Two micro-rotations per stage, fold merged with micro-rotation 0,
       twelve loop stages against the limit of 13.
     - Placed timing of the top at the slow corner (run r05), and the
       bench's ``loop_latency_cycles`` figure
   * - DR-7
     - With the block's registers at about 4.0 ns and the neighbour at
       5.1 ns, ``dc_freq`` changes 0.6 ns before the neighbour's edge.
     - serious
     - Insertion target of 4.5 ns at the slow corner in both modes, the
       west-port mean within 0.2 ns of it, published in the Integration
       document.
     - Flat timing script (mean west-port arrival in both modes)
   * - DR-8
     - Half of the clk_wb period is 3.704 ns, and rise and fall delays
       through the gate, OR and scan mux differ by 30 to 70 ps, so a timed
       run reads a 3.64 ns phase with no switch at all.
     - serious in a timed run
     - The switch test runs at zero delay and measures both phases at the
       mux output. Duty-cycle distortion is left to static timing's pulse
       width checks. A timed run is recorded for information.
     - Clock switch test, and ``signoff`` pulse-width slack
   * - DR-9
     - Twelve micro-rotations leave up to 4.9e-4 rad, about 5 LSB of a
       16-bit phase.
     - minor
     - Fifteen micro-rotations.
     - The bench's word-by-word comparison of ``dc_freq`` with the model in
       every run
   * - DR-10
     - The west budget after uncertainty and OCV is about 1.9 ns, not
       2.37 ns, and the source chain takes about 0.8 ns.
     - minor
     - Budgets restated in the Specification, section 10.
     - Placed timing of the west ports (run r05)
   * - DR-11
     - Without a last-word flag the arbiter can split a frame at a reader
       bubble or wait a whole frame for the next start of frame.
     - minor
     - ``fo_last`` added to the channel's frame port.
     - Bench run ``stalls``
   * - DR-12
     - 40-bit integrators leave too few fraction bits for a loop of about
       100 Hz.
     - minor
     - Bandwidth range stated and integrator widths derived in the Carrier
       Loop document.
     - Bench run ``narrowloop``

2. State of Each Finding
========================

The state of each finding's covering tests is given below, from the
testbench and the project's own tests on RTL and on the final netlists of
both levels, and from the sign-off of both levels in run r39.

.. list-table::
   :header-rows: 1

   * - ID
     - State
   * - DR-1
     - Covered by the scan shift simulation, which flushes all ten chains
       on the final netlists and fails with the clk_wb scan mux held on
       clk_wb, and by the scan_shift sign-off of both levels, which passes
       setup, hold and port skew at every corner.
   * - DR-2
     - Covered on RTL and on the final top netlist (shortest phase
       3.7035 ns, longest switch 4.942 clk_nb cycles, 600 writes and 3
       seeds, with random host resets).
   * - DR-3, DR-4, DR-5
     - Covered. The bench runs pass on RTL, and on both levels' netlists
       in their sign-off (gatesim). The reset-crossing check passes on the
       RTL of both levels, with the channel's loads under its handover
       reset, ``select_taken`` and ``read_select`` waived by name, and the
       reset race test passes on the snapshot, the ownership and the frame
       memory.
   * - DR-6, DR-10
     - Covered. The top meets setup in sign-off at every corner
       (+0.146 ns), with the lock detector's prefix adders mapped on their
       own and its window length decoded a cycle ahead.
   * - DR-7
     - Covered by flat timing of both levels' final netlists. At slow,
       clk_core insertion reaches 4.801 ns (wideband) and 4.771 ns
       (narrowband), skew is 0.507 ns and the west-port mean 4.631 ns and
       4.601 ns, inside 5.1 ns, 0.7 ns and 4.5 ns within 0.2 ns.
   * - DR-8
     - Covered at zero delay by the clock switch test. The SDF run at the
       slow corner reads clk_wb low phases of 3.4985 ns at clk_core, as
       the finding expects, since the path from the gate falls about
       0.2 ns slower than it rises. Pulse widths at the registers pass sign-off.
   * - DR-9, DR-11, DR-12
     - Covered. The bench runs pass on RTL.

3. Second Review of the Plan
============================

A second reading of the plan raised five cases. Each is listed below with
its state on the design as it stands.

.. list-table::
   :header-rows: 1

   * - ID
     - Case
     - State
   * - SR-1
     - A host reset during a switch clears CLOCK.SELECT at once and could
       open both gates.
     - The double enable was already handled: the accepted select is
       cleared by the core reset alone and changes only once settled
       (Clocking document, section 4.1). The clock switch test with random
       host resets, and an assertion that the two enables are never high
       together, found a related fault: a CLOCK write held during the host
       reset reached the accepted select and moved clk_core to clk_nb.
       Fixed at 8d67383 (no request is taken in the host reset). The test
       passes on RTL with 0 of 329 items failed and no double enable.
   * - SR-2
     - The apply after a core reset can be lost when the toggle was 1.
     - Already handled: both toggles restart from 0 after either reset and
       the host side issues an apply of its own. The bench run
       ``apply_after_reset`` pulses the core reset in both bandwidths with
       either toggle value, the release beside a source or clk_host edge,
       and passes.
   * - SR-3
     - A channel disabled in mid-frame could resume the frame and deliver it
       spliced.
     - Already handled: a stopped channel is held in reset and its open
       frame is discarded (Channel Control document, section 2.2). The
       bench run ``disable_midframe`` stops a channel in mid-frame and
       passes: only the waiting frame and then whole frames leave.
   * - SR-4
     - A frame waiting in a buffer could be read at a newly written length.
     - Already handled: the writer's last word is held per buffer with its
       full flag, and the reader counts from it. The bench run
       ``length_change`` changes the length with frames waiting and
       passes: they leave at the length they were written with.
   * - SR-5
     - During a live switch the down-converter cannot tell which source
       the west port uses, so torn samples and words cross.
     - Fixed at ec8975b: ``dc_source`` and a 32-edge switch guard
       (Interface document, section 4.1; Clocking document, section 2.5).
       The bench's down-converter follows ``dc_source``, resuming at a
       random edge of the guard, and checks that no word leaves in the
       guard and the next word is the model's. The runs ``switch`` and
       ``west_follow`` pass, with the longest switch 138.1 ns against
       140.2 ns.
