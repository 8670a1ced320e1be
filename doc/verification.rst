===============================================================================
Morioka-TMRX Verification
===============================================================================

1. Testbench
============

The block is verified by one self-checking testbench, ``tmrx_tb`` in
``tb/tmrx_tb.sv``, which instantiates ``tmrx`` once as ``dut`` and works only
at its ports. It was written from the Interface document, the register
tables and the Carrier Loop, Channel Datapath, Clocking and Channel Control
documents. Verilator builds it with ``--binary --timing``, and each run is
selected by its plusargs. A run prints ``BENCH PASS`` as its last line only
when every check has passed, and ``BENCH FAIL`` with the reason otherwise. A
watchdog ends a run that stops making progress.

The clocks run at the periods below, each with a random phase. clk_wb takes
``+period_ns``, and clk_scan runs throughout with ``scan_mode`` and
``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
   * - clk_wb
     - 7.407
   * - clk_nb
     - 23.364
   * - clk_host
     - 20.000
   * - clk_scan
     - 40.000

The expected values come from the two reference models. The case generator
``model/make_cases.py`` runs the top model in closed loop with the
down-converter and each channel model on the baseband that the top model
produces, and writes the samples, the frequency words, the frames and the
final status of each case to ``tests/cases/`` as hex text. It reads
``CIC_STAGES`` from the RTL, and it refuses a case in which too few frames
carry the payload that was sent. The cases are listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``workload``
     - Wideband PM, closed loop with a 4 kHz offset and 2 MHz/s Doppler
       rate, four channels at subcarriers of 1/32, 3/32, 5/32 and 7/32 of
       the sample rate, frames of 1, 2, 3 and 6 words, 64,000 samples.
       Channel 1's decimator output saturates. Channels 2 and 3 leave bit 16
       out of SYNC_MASK and receive sync words with four errors, which are
       rejected, and with three errors and one in bit 16, which are
       accepted.
   * - ``narrowband``
     - The same on clk_nb with the narrowband gains, 15% of the cycles
       without ``dc_valid``
   * - ``fm``
     - Wideband FM through the discriminator, channels 0 and 2
   * - ``narrowloop``
     - Loop of 100 Hz at 135 MHz, the narrowest specified, with lock
       windows of 8,192 samples and a carrier beyond full scale, so that
       samples are clipped to the corners of the port. Channel 2 is enabled
       at a subcarrier that carries nothing, so that its in-phase sums stay
       near zero and its final BITSYNC_FREQ depends on their low bits.
   * - ``rate``
     - One constant sample and the 8,000 words that it produces, with
       LOOP_KII at a shift of 9 and an odd phase error. Every rate term then
       ends in bit 7, which the other cases leave at 0 (shifts of 8 and 3)
       or reach only with terms near 0 (shift 31).
   * - ``low_gain``
     - The workload's closed loop for 16,000 samples, with channels 1 to 3
       at Costas shifts of 14 and frames of two words, so that the low
       bits of the Costas loop filters are used
   * - ``switch``
     - One constant sample and the 8,000 words that it produces
   * - ``longframe``
     - One frame of 16,384 bits on channel 0 with the loop open. The
       testbench computes the samples from integer tables in the same steps
       as the generator. A one-word frame is taken first, and the long frame
       is then sent twice, so that it is written into buffer 1 and buffer 0.

2. Checks
=========

The checks below are made in every run.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - ``dc_``
     - Every valid sample gives exactly one word, 12 clk_core cycles from
       the cycle in which the sample is on the pins to the cycle in which
       its word is on ``dc_freq``. Each word equals the model's.
       ``dc_freq`` holds while ``dc_freq_valid`` is 0 and both are 0 in
       core reset. A sample on the pins up to the fifth clk_wb edge after
       ``rst_core_n`` rises gives no word (Interface document, section 6).
       After both resets the sample at the sixth edge must give one.
   * - ``dc_source``
     - The testbench's down-converter follows ``dc_source`` and not the
       CLOCK register. At each change it stops, moves to the new source
       and resumes at a random edge of the guard, in half of the switches
       with ``dc_valid`` high and a distinctive sample before that edge.
       ``dc_source`` is 0 in core reset, changes only at a source edge and
       only to a source that a select asked for, changes once in each
       switch and equals CLOCK.ACTIVE once the mux has settled. No sample
       in the first 30 new-source edges after a change gives a word, no
       word leaves within 43 of them, and the words due in the guard are
       skipped, so the next word is the model's word for its sample.
   * - ``reg_``
     - The request is held until ``reg_ack``, and ``reg_req`` may stay high
       into the next request. ``reg_ack`` never rises without ``reg_req``,
       never stays high for two cycles and is 0 in host reset and while its
       release is pending. ``reg_rdata`` is 0 without ``reg_ack``.
   * - ``frm_``
     - A word does not change before it is transferred, and ``frm_valid`` is
       0 in host reset. Every frame starts with ``frm_sof``, keeps its
       channel and has the length that its channel was given. It is checked
       whole against the model's frames of that channel, in order.
   * - Registers
     - At the end of a case, LEVEL, PHASE_ERROR, STATUS, FREQ_WORD,
       COSTAS_FREQ, BITSYNC_FREQ, FRAME_LOCK and POLARITY equal the models'
       final values, and FRAME_COUNT, FRAMES_WRITTEN, FRAMES_READ,
       FRAMES_DROPPED and SYNC_COUNT equal the frames counted at ``frm_``.

3. Runs
=======

The runs are listed below with the review findings that they cover. The
run times are the processor seconds of the RTL runs under ``signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Finding
     - Time (s)
   * - ``workload``
     - Sustained wideband PM workload of four channels with random
       ``frm_ready`` stalls. Prints the figures of section 4.
     - DR-6, DR-9
     - 1.7
   * - ``narrowband``
     - Switch to clk_nb, then the narrowband case with gaps in ``dc_valid``
     -
     - 1.2
   * - ``fm``
     - FM case through the discriminator to two channels
     -
     - 0.6
   * - ``longframe``
     - A frame of 16,384 bits, with every word at FREQ_BASE
     -
     - 3.6
   * - ``switch``
     - 26 bursts of CLOCK.SELECT writes, a third of them two or three
       writes 0 to 3 clk_host cycles apart, under a constant sample. Every
       change of ``dc_freq`` and of ``dc_source`` must fall on a source
       edge, at least 7.4 ns after the one before, from the source that
       ``dc_source`` shows and from the selected source once it has
       settled. Each switch must end within six clk_nb cycles (see below).
       The words continue the model's sequence throughout.
     - DR-2
     - 0.1
   * - ``west_follow``
     - 30 bursts as in ``switch``, with 20% of the cycles without
       ``dc_valid``, run after ``switch`` in the same simulation. The
       down-converter resumes at edges 1 to 31 of each guard.
     -
     -
   * - ``reset_core``
     - Core reset alone in mid-traffic after an odd and an even number of
       applies, with register reads after it. Core reset at each phase of a
       back-pressured readout (first word, middle word, last word, both
       buffers held, 0 to 3 cycles after the last word, and the second word
       of a six-word frame, which fills the channel's own output registers),
       and at seven points of a buffer handover. A core reset in narrowband
       must bring clk_nb back. Frames waiting before the reset must
       still arrive whole, and each replay after it must match the model.
     - DR-3, DR-4
     - 4.8
   * - ``reset_host``
     - Host reset alone in mid-traffic after an odd and an even number of
       applies: ``dc_freq`` must fall to the reset configuration's
       FREQ_BASE and every register must read its reset value. Host reset
       at each readout phase, in narrowband (clk_wb must return) and at
       five points of a handover. No frame may arrive between a host reset
       and the next programming.
     - DR-3, DR-4
     - 5.3
   * - ``reset_both``
     - From a random start state (random configuration of the top and all
       channels, random samples and stalls), both resets together for
       400 ns, then at each clk_host cycle of an apply crossing, each cycle
       of a clock switch, around a buffer handover and after the last word
       of a readout. A read waits on ``reg_`` and samples wait on ``dc_`` in
       the first cycle after each release.
     - DR-3, DR-4
     - 2.8
   * - ``poll``
     - Back-to-back status reads during the workload. Each LEVEL,
       PHASE_ERROR, COSTAS_FREQ and BITSYNC_FREQ read must be a value that
       the models held, each FREQ_WORD read a word seen on ``dc_freq``, and
       the counters must never go back.
     - DR-5
     - 1.6
   * - ``stalls``
     - ``frm_ready`` low half the time, then held low until every channel
       holds both buffers, so that frames are dropped. Dropped frames must
       equal FRAMES_DROPPED, and the frames after the stall must follow
       round-robin order.
     - DR-11
     - 1.8
   * - ``narrowloop``
     - Word-by-word comparison with the model at the narrowest loop
     - DR-12
     - 0.5
   * - ``rate``
     - The ``rate`` case word by word, run after ``narrowloop``
     -
     -
   * - ``scan_clock``
     - ``scan_mode`` at 1 and ``scan_en`` at 0 for 200 clk_scan cycles with
       random ``dc_valid``. Every change of ``dc_freq`` and
       ``dc_freq_valid`` must fall on a rising clk_scan edge, and at least
       100 must be seen. Run after ``rate``.
     -
     -
   * - ``low_gain``
     - Words, frames and final registers against the model, run after
       ``scan_clock``
     -
     -
   * - ``lockstep``
     - The four channels programmed alike and restarted together, then 40
       core resets in mid-traffic, every second one in the last 3 ns of a
       clk_host cycle. While each is held, COSTAS_FREQ and BITSYNC_FREQ
       must read the same in every channel, and at every eighth reset
       STATUS and the frame and sync counters too. Run after
       ``west_follow`` (section 7).
     -
     -
   * - ``meet``
     - Reset values, writable bits and unmapped addresses. A write that
       meets an apply is held until the apply is taken, two applies back to
       back, writes during a core reset, a disabled channel's window, and
       CLOCK.SELECT writes during a switch.
     -
     - 0.1
   * - ``apply_after_reset``
     - Core reset in narrowband and in wideband, with each apply toggle
       at 0 and at 1 and the release 1 ps after a source edge or 1 ps
       before a clk_host edge. Registers written before the reset
       without an apply must reach the core side after it (FREQ_BASE on
       ``dc_freq``, COSTAS_FREQ and BITSYNC_FREQ), every write from the
       first clk_host cycle after the release must complete within 50
       cycles, and a later apply of each level must be taken.
     -
     -
   * - ``disable_midframe``
     - A channel stopped in mid-frame while a complete frame waits under
       back-pressure, once enabled again at once and once after the
       stream has ended. Only the waiting frame and the next whole frame
       may arrive, equal to the model's, with FRAMES_WRITTEN and
       FRAMES_READ to match.
     -
     -
   * - ``length_change``
     - Two frames wait in both buffers while FRAME_WORDS changes from 16
       to 512 and from 32 to 2. The waiting frames must leave at the
       length they were written with, and the next frame at the new one.
     -
     -
   * - ``lock_apply``
     - Loop open and the sample (0, 6000) at every clk_wb edge, so that
       every phase error is 16,384. A one-sample window is applied, then
       the longest (WINDOW 15) under the same samples. Twenty reads after
       the second apply, well within its first window, must give
       PHASE_ERROR 16,384, LEVEL 9,880 and LOCK 0, the results of the
       one-sample window (Carrier Loop document, section 9).
     -
     -

Within a guard no edge of clk_core reaches the ports, so the end of a
switch is found from the first sample taken after it. That sample is at
the 33rd clk_core edge from the change of ``dc_source``. At most one old
pulse follows the change (Clocking document, section 2.5), so the first
pulse of the new source is at most 30 of its cycles before that sample,
and this time is checked against the switch limit. The bound is one new
cycle later than the switch when no old pulse follows the change, which
is the case at zero delay. A change of ``dc_source`` on an edge of the new
source is itself the first pulse. The width of the pulses within a guard is
left to the clock switch test.

Sign-off takes twelve runs at most, so ``west_follow`` and ``lockstep`` run
in one simulation after ``switch``, ``rate``, ``scan_clock`` and
``low_gain`` after ``narrowloop``, and ``apply_after_reset``,
``disable_midframe``, ``length_change`` and ``lock_apply`` after ``meet``,
each from both resets and with its own seed. Under sign-off in run r39 the
twelve simulations took 16.5 s of RTL simulation at the top and 14.5 s in
the channel's sign-off, under the 40 s above which sign-off notes that
gatesim and mutants slow down.

Before these runs were added, the twelve runs took about 25 s together and
reached 100% of the RTL's lines and 99.8% of its branches at both levels.
Every check was seen to fail on a bad
input: one frequency word or one frame word changed in a copy of the
``workload`` case made that run fail at the word that was changed.

4. Figures
==========

The ``workload`` run prints the figures below. ``samples_per_cycle`` counts
the samples whose words matched the model over the clk_core cycles from the
first sample to the last, and ``loop_latency_cycles`` is measured from the
cycle in which a sample is on the pins to the cycle in which its word is on
``dc_freq``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Specified
   * - ``samples_per_cycle``
     - 1.0000
     - 1 (one sample per cycle)
   * - ``loop_latency_cycles``
     - 12
     - 12, limit 13
   * - ``cycles``
     - 63,952
     -

5. Channel Level
================

``tmrx_channel`` has no testbench of its own. It is tested where it stands,
by the runs above, as ``dut.u_channel_0`` to ``dut.u_channel_3``, and
``designs/tmrx_channel.json`` names ``tmrx_tb`` with the rest of the RTL.
Channel 0's activity in the ``workload`` run gives the channel's power.

6. Not Checked
==============

The items below are not checked by the testbench.

- Scan shift. ``scan_en`` stays at 0 and ``scan_mode`` rises only in
  ``scan_clock``, and the chains are flushed by the scan shift simulation
  instead.
- The width of each clk_core pulse. The testbench sees clk_core only
  through the times at which ``dc_freq`` changes, so it checks rising edges
  and not low phases. The clock switch test measures both phases.
- Glitches on clk_core while no word is in flight.
- The round-robin order of the first four frames after a long stall, since
  the arbiter may have granted them before every channel had a frame.
- The outcome of a host reset that meets an apply in flight, which the
  Clocking document allows to leave a mixed configuration until the apply
  that follows the reset.
- A reset that falls near a clock edge, since the RTL runs have no delays.
  Three other checks stand in. The reset-crossing check
  (``make reset-crossings``, ``flow/reset_crossings.py``) reads the RTL of
  both levels. It fails on any register whose data or enable a register on
  the same clock decides that a reset clears asynchronously while it leaves
  the loaded register alone, whether or not that reset is the one of the
  clock's own domain. A load passes as gated when the nets that clear its
  sources, held at 0, leave its next state independent of every such
  source, so that the reset can only turn it off. Registers that the
  Makefile waives by name carry their reason there. Its own cases
  (``make reset-crossings-test``) hold one such load across two clocks and
  one on a single clock, which it must fail, and the same loads behind a
  two-flop synchronizer and behind the reset's gate, which it must pass.
  The reset race test (``make reset-race``, ``tests/reset_race``) runs
  ``tmrx_status_snapshot``, ``tmrx_buffer_ownership`` and
  ``tmrx_frame_memory`` (with the kit's SRAM model) alone in Icarus with
  delays. The last clk_core edge before clk_core stops is placed around
  the fall of the reset (-0.95 to +1.45 ns for the snapshot and the
  ownership, -0.95 to +2.95 ns for the memory), with the status sources'
  and the frame writer's registers cleared at their own times, with and
  without a host load on its way: 1,960 snapshot cases, 750 ownership
  cases and 962 memory cases. Each status word loaded must be one that the
  sources held whole, a load on its way must complete with its capture, a
  frame must be handed over with its whole length or not at all, and no
  word of the buffer that the reader holds may change, nor may its port A
  be enabled within 1 ns of the last edge. The cases clear the writer's
  registers no earlier than the gate of the ownership and of port A, and
  the status sources no earlier than 0.4 ns after the raw reset, the
  orders on which the design relies. ``make reset-order``
  (``flow/reset_order.tcl``) reports those orders on the routed layouts,
  from the fall of ``rst_core_n``: the arrival at the flop through which
  the host side sees the core reset against the first cleared status at
  the held register, and the gate against the first cleared writer
  register at the ownership's D pins and at the SRAMs' port A enables. It
  is a report, not a check.
- The counters across a reset of one side alone, which the final checks of
  ``reset_core`` and ``reset_host`` leave out.
- Random register values at power-up in RTL simulation. A channel's
  registers on its gated clock take their reset only from an edge of the
  channel reset, and with random start values that reset can be low from
  the first instant, so that no edge comes and a stale frame can be
  offered once the channel starts. The RTL runs therefore start from zeros
  and reach a random state by operation (``reset_both``). The gate-level
  runs of sign-off start from random values with the cells' own power-on
  behaviour.

7. Surviving Mutants
====================

The channel's mutant run leaves three mutants that change no port under
any legal stimulus. The prover gives up on them because each difference lasts
longer than its search depth. They are listed below with the reason.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - ``tmrx_cic_comb.sv`` line 45, bit 1 of the top segment's difference
       inverted in the second comb of the Q arm
     - The change adds 2 to the top segment, which is a constant
       2\ :sup:`41` on every output of that comb. The third comb subtracts
       consecutive outputs, so the constant cancels except in the first
       output after a reset, when its delay register still holds 0. The
       decimator drops its first ``CIC_STAGES`` + 2 outputs after every
       reset and restart.
   * - ``tmrx_mixer.sv`` line 37, ``part_3_q`` without reset
     - The mixer is enabled by the registered ``bb_valid``, which is 0 in
       reset, so the stale product enters the integrators once, at the
       first sample after the reset. An impulse leaves a CIC decimator of N
       stages within N outputs, and the decimator drops the first N + 2
       after the reset.
   * - ``tmrx_frame_reader.sv`` line 160, ``skid_valid`` without reset
     - In reset ``fo_valid`` is 0, so the first clk_host edge loads
       ``skid_valid`` from ``in_flight``, which is 0. The host reset
       synchronizer holds the reader in reset over at least one clk_host
       edge, and no output reads ``skid_valid`` before that edge.

The first two were also run in a scratch comparison of
``tmrx_channel_dsp`` against a mutated copy, 3,000,000 cycles with random
samples, gaps, configurations, applies and 290 resets. The mutated
registers differed in 2,994,973 and 1,517 cycles, and no output or
decimator output differed. The same comparison with the third comb's
difference mutated instead failed within 146 cycles.

The top's mutant run left four survivors in its control draw. Three of them
now fail the ``low_gain`` or the ``lockstep`` run, and the fourth changes no
port under legal stimulus. With these runs the top's mutant run caught 30 of
30 mutants of the full draw and 19 of 20 of the control draw, 104 being the
survivor. The four are listed below by their numbers in the present draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
   * - 91, ``tmrx_loop_filter.sv`` line 83, ``step[2]`` stuck at 0 for
       ``sum_carry_low`` in channel 1's Costas filter
     - ``low_gain`` fails on channel 1's final COSTAS_FREQ and
       BITSYNC_FREQ, and ``lockstep`` on the same registers once its
       samples have stopped
   * - 99, ``tmrx_status_snapshot.sv`` line 100, ``load`` stuck at 1 in
       channel 3
     - ``lockstep`` fails on channel 3's COSTAS_FREQ and BITSYNC_FREQ in a
       core reset
   * - 108, ``tmrx_status_snapshot.sv`` line 68, ``capture && rst_core_n``
       inverted for ``held`` in channel 1
     - ``lockstep`` fails on channel 1's COSTAS_FREQ and BITSYNC_FREQ in a
       core reset
   * - 104, ``tmrx_clock_switch.sv`` line 104, ``state_wb`` without reset
     - No port sees it (see below)

Every other case sets both Costas shifts to 16 or more. The low 16 bits of
the loop filter's integral and proportional terms are then 0, and the carry
that mutant 91 drops is always 0. The ``low_gain`` case is the workload's
closed loop for 16,000 samples, with channels 1 to 3 at a KP_SHIFT and
KI_SHIFT of 14 and frames of two words. Channel 0 is left off because its
loop does not pull in within the case at these gains. The run checks the
words, frames and final registers against the models as in section 2, and
follows ``scan_clock`` in one simulation.

The two snapshot mutants change only which capture the host copy holds and
when. Mutant 99 loads the held register at every clk_host edge, and mutant
108 loads it at every clk_core edge but the capture's. Every value read is still one
that the models hold, which is why the other runs pass on both. The
``lockstep`` run, after ``west_follow``, programs the four channels alike
(SC_FREQ at 3/64 of the sample rate, R of 4, Costas shifts of 14 and a sync
word that random bits do not match) and restarts them together with a core
reset. From then on the four channels hold the same status at every clk_core
edge. Random samples run for 200 to 800 cycles before each of 40 further
core resets, asserted in mid-traffic. A core reset stops the four snapshots
at one clk_host edge, and while it is held COSTAS_FREQ and BITSYNC_FREQ must
read the same in every channel, and at every eighth reset STATUS,
FRAMES_WRITTEN, FRAMES_DROPPED and SYNC_COUNT as well. A capture made in the
clk_host cycle in which the reset is asserted is never loaded by the design,
while mutant 99 shows it. Every second reset is therefore asserted in the
last 3 ns of a clk_host cycle, which leaves most of that cycle for such a
capture. All six registers are compared once more after the samples have
stopped. The run sees a fault in one copy of the channel, and a snapshot
fault common to all four copies would pass it.

Mutant 104 changes no port under legal stimulus. ``state_wb`` is read only
by its synchronizer to clk_host, and a select is taken only when the host
copy of ``state_nb`` has reached the taken value as well. After a core reset
both designs load ``state_wb`` with 0 at the clk_wb edge after the one at
which ``enable_wb`` rises, 7.4 ns after it. From that edge on they agree,
since the flop then holds the same value and sees the same inputs.
``state_nb`` is reset to 1 and falls at the third clk_nb edge after
``enable_wb`` rises at the earliest, at least 46.7 ns after it. Its host
copy is reset to 1 with ``rst_core_seen_n`` and samples at the same clk_host
edges as that of ``state_wb``. While ``state_wb`` can differ, the host side
therefore sees ``state_nb`` at 1, ``settled`` is 0 in both designs and no
select is taken. In scan_mode all three clocks are clk_scan, and the order
still holds. The prover takes the clocks as free inputs, and a clk_wb that
stops for a few clk_nb cycles after ``enable_wb`` rises does show the
difference, which the clocks of the Interface document never do.

This was also run in a scratch comparison of ``tmrx_clock_switch``, with its
reset synchronizers, against a copy without the reset, in Icarus. Each of
six seeds ran 200,000 clk_host cycles with the clocks at their periods and
random phases, about 6,000 select changes and 160 core resets of 400 ns to
1.4 us at random times, with ``state_wb`` starting at 0. ``state_wb``
differed at 497 of 964 releases, and no output differed. With clk_wb stopped
for 400 ns after the edge at which ``enable_wb`` rises, the outputs differed
from the first release on.
