===============================================================================
Morioka-TMRX Carrier Loop
===============================================================================

1. Design
=========

``tmrx_demod`` is the top-level datapath on clk_core. It registers the
complex baseband from the down-converter, measures the phase of every sample
with a CORDIC in vectoring mode, and filters that phase error with a
third-order loop filter into a 32-bit frequency word that returns to the
down-converter's NCO. The same phase error feeds an FM discriminator and a
lock detector, and either the phase error (PM) or the discriminator output
(FM) leaves as the 16-bit baseband for the channels.

The pipeline advances on every clk_core edge and carries a valid flag beside
each sample, so its latency in cycles is fixed whatever the pattern of
``dc_valid``. Only the accumulators (the two integrators, the discriminator's
previous phase, the lock detector's sums and the baseband register) advance
on valid samples alone.

All values are two's complement unless stated unsigned, and every addition
wraps at the width given. A right shift (>>) is arithmetic and rounds toward
minus infinity. Phase is counted in cycles, so 2^16 phase LSB are one full
turn and 2^32 frequency-word LSB are one turn per sample.

The module's ports are listed below. The configuration inputs are held data
that change only at an apply, and ``apply_taken`` is high for one cycle in
the cycle after they changed.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk_core and its synchronized reset, active low
   * - ``dc_i``, ``dc_q``, ``dc_valid``
     - in
     - 14, 14, 1
     - Sample from the west pins
   * - ``dc_freq``, ``dc_freq_valid``
     - out
     - 32, 1
     - Frequency word to the west pins
   * - ``switch_guard``
     - in
     - 1
     - Switch guard of ``tmrx_source_guard`` (Clocking document, section 2.5)
   * - ``freq_base``
     - in
     - 32
     - FREQ_BASE
   * - ``loop_kp``, ``loop_ki``, ``loop_kii``
     - in
     - 16
     - LOOP_KP, LOOP_KI, LOOP_KII (section 5)
   * - ``loop_close``, ``bb_select``
     - in
     - 1
     - CONTROL.LOOP_CLOSE, CONTROL.BB_SELECT
   * - ``lock_window``, ``lock_threshold``
     - in
     - 4, 16
     - LOCK_CONFIG.WINDOW, LOCK_CONFIG.LOCK_THRESHOLD
   * - ``apply_taken``
     - in
     - 1
     - One-cycle pulse after the configuration changed
   * - ``bb_data``, ``bb_valid``
     - out
     - 16, 1
     - Selected baseband to the repeater banks
   * - ``lock``, ``level``, ``phase_error_mean``
     - out
     - 1, 16, 16
     - Lock detector results (section 9)
   * - ``freq_word_status``
     - out
     - 32
     - Copy of ``dc_freq`` for the status snapshot

2. Pipeline
===========

The register stages of the carrier loop are listed below. Stage n loads a
sample n - 1 edges after stage 1 captured it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Content
     - Registers
   * - 1
     - ``dc_i``, ``dc_q``, ``dc_valid`` beside the west pins
     - 14, 14, 1
   * - 2
     - Quadrant fold into the right half-plane and micro-rotation 0
     - x, y 22, z 20
   * - 3 to 9
     - Micro-rotations 1 to 14, two merged per stage. Stage 9 holds the
       phase error e and the magnitude
     - x, y 22, z 20 (stage 9: e 16, magnitude 16)
   * - 10
     - Partial products of the three gain mantissas with e, FM
       difference, absolute error
     - 3 x (22 + 21), 16, 16, 16
   * - 11
     - Products completed and shifted into the three loop terms.
       Baseband select and lock detector sums
     - 27, 35, 43; 16; 2 x 31
   * - 12
     - Frequency word and both integrators. Lock detector results
     - 32, 2 x 48; 1, 16, 16

A sample that is on ``dc_i`` and ``dc_q`` in the cycle before edge m is
captured at edge m. The outputs that it produces are launched at the edges
given below.

.. list-table::
   :header-rows: 1

   * - Output
     - Launch edge
   * - ``dc_freq``, ``dc_freq_valid``
     - m + 11
   * - ``bb_data``, ``bb_valid``
     - m + 10
   * - ``lock``, ``level``, ``phase_error_mean`` (last sample of a window)
     - m + 11
   * - ``freq_word_status``
     - m + 12

The word therefore reaches its pin 12 cycles after its sample reached the
sample pins, one cycle inside the limit of 13. The down-converter adds the
word on ``dc_freq`` to its NCO at the edge that ends the cycle in which the
word arrives, so a correction first acts on the sample driven 13 cycles after
the one that caused it.

3. Port Registers
=================

Stage 1 captures ``dc_i``, ``dc_q`` and ``dc_valid`` at every edge. While
``rst_n`` is low, stage 1 and every other register of the module hold 0, so
no sample is taken. ``dc_valid`` travels with its sample through stages 2 to
12.

4. CORDIC Phase Detector
========================

4.1 Quadrant fold and micro-rotation 0
--------------------------------------

Stage 2 folds the sample (I, Q) into the right half-plane and performs
micro-rotation 0 in the same cycle. With I < 0 the fold gives x = -I,
y = -Q and z = 2^19 (half a turn), otherwise x = I, y = Q and z = 0. z then
gains 8, which rounds the final phase to 16 bits (section 4.3). x and y are
extended by 6 guard bits (multiplied by 64) to 22 bits.

4.2 Micro-rotations
-------------------

Micro-rotation 0 in stage 2 drives y toward 0 exactly. With y >= 0 it gives
x + y, y - x and z + A(0), and otherwise x - y, y + x and z - A(0).

Stages 3 to 9 each merge two micro-rotations k and j = k + 1 (k = 1, 3, 5,
..., 13). The first direction d1 is +1 when y >= 0 and -1 otherwise. The
second direction d2 is +1 when y - d1·(x >> k) >= 0 and -1 otherwise, which
is the sign that the first micro-rotation would leave. The stage then
computes the following from its input x, y and z.

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
   * - x
     - x + d1·(y >> k) + d2·(y >> j) - d1·d2·(x >> (k + j))
   * - y
     - y - d1·(x >> k) - d2·(x >> j) - d1·d2·(y >> (k + j))
   * - z
     - z + d1·A(k) + d2·A(j)

This is the product of the two rotations with each shifted term truncated
on its own, so its gain and its steering equal those of two successive
micro-rotations. The merged form is chosen for timing. Both values of d2
are summed in carry-save form while d2 resolves, and d2 then selects one, so
a stage holds one carry-propagate add and one sign in parallel instead of
two adds in series. x and y are 22 bits and wrap, and no true value exceeds them.

The angle table A(k) = round(atan(2^-k) / 2π · 2^20) is given below. z is 20
bits and wraps.

.. list-table::
   :header-rows: 1

   * - k
     - A(k)
     - k
     - A(k)
     - k
     - A(k)
   * - 0
     - 131072
     - 5
     - 5213
     - 10
     - 163
   * - 1
     - 77376
     - 6
     - 2607
     - 11
     - 81
   * - 2
     - 40884
     - 7
     - 1304
     - 12
     - 41
   * - 3
     - 20753
     - 8
     - 652
     - 13
     - 20
   * - 4
     - 10417
     - 9
     - 326
     - 14
     - 10

The z path and the magnitude are off the critical path.

4.3 Phase error and magnitude
-----------------------------

The phase error is e = z[19:4], 16 bits, with 2^16 LSB per turn. Since z
started with 8, e is z rounded to the nearest 16-bit value. The magnitude is
x >> 6, unsigned 16 bits. x never exceeds 19,078 · 64, which fits 22 bits.

The CORDIC gain of 15 micro-rotations is 1.646760, so the magnitude is
1.646760 times the sample's magnitude (at most 19,078 for a corner sample of
14 bits). After micro-rotation 14 the residual angle is below
atan(2^-14), or 0.64 LSB of e. With the truncation in x and y and the table
rounding, e differs from atan2(Q, I) by at most 1.6 LSB for magnitudes of
1,000 LSB and above, and by at most 6 LSB for magnitudes of 100 LSB. The
sample (0, 0) gives e = 18,182 and magnitude 0.

5. Gain Fields
==============

Each gain register holds a mantissa and a right shift, so that the three
gains span the bandwidth range of section 7 with 16-bit fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [10:0]
     - MANTISSA
     - Unsigned gain mantissa M, 0 to 2047
   * - [15:11]
     - SHIFT
     - Right shift S of the product, 0 to 31

Stage 10 forms two partial products of each mantissa with e, M[5:0]·e and
M[10:6]·e. Stage 11 adds them into the product P = M · e (27 bits) and
shifts it into the loop term. The mantissa is taken at edge m + 9 and the
shift at edge m + 10, so both come from the same apply except for a sample
that straddles an apply.

.. list-table::
   :header-rows: 1

   * - Term
     - Formula
     - Width
     - Unit of one LSB
   * - Proportional
     - P_p >> S_p
     - 27
     - 2^-32 turn per sample (frequency word)
   * - First integrator
     - (P_i · 2^8) >> S_i
     - 35
     - 2^-48 turn per sample
   * - Second integrator
     - (P_ii · 2^16) >> S_ii
     - 43
     - 2^-72 turn per sample per sample

6. Loop Filter and Frequency Word
=================================

Stage 12 holds two 48-bit integrators. The first, INT1, carries the
frequency with 16 bits below the word's LSB. The second, INT2, carries the
rate of change of frequency with 24 bits below INT1's LSB. At each edge at
which stage 11 holds a valid sample and ``loop_close`` is 1, the stage
computes the following, every term sign-extended to the width of the sum,
with INT1 and INT2 on the right-hand side taken before the edge.

.. list-table::
   :header-rows: 1

   * - Register
     - Next value
     - Width
   * - ``dc_freq``
     - FREQ_BASE + proportional term + INT1[47:16]
     - 32
   * - INT1
     - INT1 + first integrator term + (INT2 >> 24)
     - 48
   * - INT2
     - INT2 + second integrator term
     - 48

While ``loop_close`` is 0, INT1 and INT2 are held at 0 at every edge and
each valid sample gives ``dc_freq`` = FREQ_BASE. At every edge
``dc_freq_valid`` is the valid of stage 11 outside the switch guard, and
``dc_freq`` holds its value when ``dc_freq_valid`` is 0. The guard also clears
the valid of stage 1, so a sample on the pins while it is held is not taken.
Closing the loop therefore starts from FREQ_BASE with
empty integrators.

Each integrator is a one-cycle loop. Its three inputs (two for INT2) meet in
one row of carry-save adders ahead of a single 48-bit Kogge-Stone
carry-propagate adder, which closes within the cycle at the slow corner
where a ripple adder of that width does not. The word's three inputs are
added the same way. ``freq_word_status`` loads ``dc_freq`` at every edge, one
edge after the word, so that the status path does not load the port
register.

7. Loop Bandwidth and Doppler Range
===================================

7.1 Loop equations
------------------

With e in turns, the loop filter applies the per-sample gains below, where
M and S are the fields of each register.

.. list-table::
   :header-rows: 1

   * - Gain
     - Value
     - Range
   * - G1, proportional
     - M_p · 2^(-16 - S_p)
     - 7.1e-15 to 3.1e-2
   * - G2, first integrator
     - M_i · 2^(-24 - S_i)
     - 2.8e-17 to 1.2e-4
   * - G3, second integrator
     - M_ii · 2^(-40 - S_ii)
     - 4.2e-22 to 1.9e-9

The standard third-order design for a loop noise bandwidth BL and sample
period T takes w = BL / 0.7845, G1 = 2.4·wT, G2 = 1.1·(wT)^2 and
G3 = (wT)^3. The model's ``loop_gains`` function packs these values into the
fields with the largest mantissa that fits. The delay of 13 samples adds less
than 4 degrees of phase at the crossover of the widest loop.

7.2 Supported range
-------------------

The loop bandwidth runs from 100 Hz to 100 kHz at 135 MHz and from 100 Hz to
40 kHz at 42.8 MHz. At 42.8 MHz the largest G3 limits the widest loop. The
narrowest loop at 135 MHz (wT = 9.4e-7) needs G3 = 8.4e-19, which M_ii = 1988
at S_ii = 31 gives with 11 significant bits.

The frequency word covers the full ±fs/2. A Doppler ramp is tracked without
steady-state phase error. A step in Doppler rate of R Hz/s gives a transient
phase error of about 2πR/w² radians, so rates up to about 0.08·w² Hz/s keep
it below 30 degrees (1.3 kHz/s at 100 Hz, 130 kHz/s at 1 kHz and
13 MHz/s at 10 kHz).

7.3 Integrator widths
---------------------

INT1's fraction is sized by the narrowest loop. At 100 Hz and 135 MHz, G2 is
9.8e-13, so a phase error of one degree (182 LSB) changes the frequency by
2.7e-15 turn per sample per sample, which is 2^-48.4. With 16 bits below the
word (2^-48) such an error moves INT1 by about one LSB per sample, and noise
on e averages the truncation out. With 8 bits below the word (a 40-bit
integrator) the smallest step would need a phase error of 330 degrees, so the
narrow loops would not work. INT1's top 32 bits are the word itself, which
gives 48 bits.

INT2's fraction follows the same rule with G3 = 8.4e-19, giving
2^-68.6 for one degree, so its LSB is 2^-72 (24 bits below INT1). Its width
is set by the widest loop, whose second integrator term reaches 43 bits for a
phase error near half a turn during acquisition. 48 bits leave room for that
term and for any Doppler rate (one INT1 LSB per sample is 64.7 Hz/s at
135 MHz and 6.5 Hz/s at 42.8 MHz).

The truncation of the three terms and of INT2 >> 24 biases the loop only by
a constant, which INT2 absorbs. The remaining bias of the second integrator
term is below 0.1 degree of phase error for any mantissa of 1024 or more.

7.4 Default gains
-----------------

The gains that the testbench uses are listed below (loop bandwidth 20 kHz).

.. list-table::
   :header-rows: 1

   * - Clock
     - LOOP_KP
     - LOOP_KI
     - LOOP_KII
   * - clk_wb, 135 MHz
     - 0x376D
     - 0x5D44
     - 0x4768
   * - clk_nb, 42.8 MHz
     - 0x25DB
     - 0x468C
     - 0x1F43

The remaining defaults of the testbench are LOCK_CONFIG.WINDOW = 14 and
LOCK_THRESHOLD = 0x3000 (67.5 degrees). The threshold lies below the mean
absolute error of an unlocked loop (90 degrees) and above that of a locked
loop carrying PM of up to 1.1 rad. A window of 2^14 samples (121 us at
135 MHz) is longer than the beat of a carrier offset of 10 kHz, so a loop
that is not yet locked does not pass for locked within one window.

8. FM Discriminator and Baseband Select
=======================================

Stage 10 forms the FM sample as the difference between e of stage 9 and the
phase of the previous valid sample, wrapped to 16 bits. One LSB is
fs / 2^16 Hz (2,060 Hz at 135 MHz). The previous phase loads e at each valid
sample and is 0 after reset.

Stage 11 loads ``bb_data`` with the FM sample when ``bb_select`` is 1 and with
e when it is 0, at each edge at which stage 10 holds a valid sample, and holds
it otherwise. ``bb_valid`` is the valid of stage 10 at every edge.

9. Lock Detector
================

The lock detector averages the magnitude and the absolute phase error ``|e|``
(unsigned 16 bits, 0 to 32,768) over windows of N = 2^WINDOW valid samples,
WINDOW being 0 to 15. Stage 11 holds two 31-bit sums and a 15-bit count of
the samples in the current window. At the valid sample that completes the
window (count = N - 1), stage 11 stores both totals and clears the sums and
the count. At the next edge stage 12 sets the results below, which hold
until the next window completes.

.. list-table::
   :header-rows: 1

   * - Output
     - Value
   * - ``level``
     - magnitude total >> WINDOW
   * - ``phase_error_mean``
     - absolute error total >> WINDOW
   * - ``lock``
     - 1 when the new ``phase_error_mean`` < LOCK_THRESHOLD

``apply_taken`` clears the sums and the count and discards a total that is
still waiting, so the first window after an apply holds only samples taken
under the new configuration. The results keep their values until that
window completes. The valid sample in stage 11 at the edge that sees
``apply_taken`` is left out. All three are 0 after reset.

10. Verification
================

``model/tmrx_top_model.py`` is the bit-exact reference model. Its class
``TmrxDemod`` steps one clk_core edge at a time, and its function
``closed_loop`` runs the block against a down-converter whose NCO adds
``dc_freq`` as stated in section 2. The testbench's case generator calls
``closed_loop`` for the sample vectors and the expected outputs.

The closed-loop figures below were produced by the model at 135 MHz with the
default gains and defaults of section 7.4, amplitude 4,000 LSB and 300,000
samples each. The lock column gives the sample from which ``lock`` stayed
high, and the phase error figures are taken over the second half of each run.

.. list-table::
   :header-rows: 1

   * - Case
     - Lock from sample
     - Phase error mean
     - Phase error rms
   * - 30 kHz offset, 2 MHz/s, noise 400 LSB rms
     - 49,162
     - 0.02 degree
     - 5.8 degrees
   * - -60 kHz offset, -500 kHz/s, no noise
     - 65,546
     - 0.28 degree
     - 1.3 degrees
   * - 10 kHz offset, 100 kHz/s, PM 1 rad square wave at 1.024 MHz,
       noise 200 LSB rms
     - 16,394
     - 0.01 degree
     - 57.6 degrees (the modulation)

At 100 Hz the model and a floating-point loop with the same source and delay
were run over 4,000,000 samples with noise of 3,000 LSB rms per component on
a carrier of 3,000 LSB, 40 Hz off and ramping at 2 kHz/s. Their mean phase errors agreed within 0.8 degree and
their words within 0.3 Hz in every tenth of the run.

The unit bench ``tb/unit/tmrx_demod_unit_tb.sv`` compares every output of
``tmrx_demod`` at every edge with vectors from
``tb/unit/tmrx_demod_vectors.py``. These hold 30,000 cycles of the closed loop
at the default gains, then 100,000 cycles of random samples (full scale,
corners and small values) with gaps in ``dc_valid``, random configurations
with their ``apply_taken`` pulses, and resets. ``tb/unit/run_demod.sh`` builds
and runs it.
