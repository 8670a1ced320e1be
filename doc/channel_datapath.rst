===============================================================================
Morioka-TMRX Channel Datapath
===============================================================================

1. Design
=========

``tmrx_channel_dsp`` turns the 16-bit baseband into frame bits. It mixes one
BPSK subcarrier down to zero frequency with its own NCO, filters and
decimates both arms with a CIC decimator, tracks the subcarrier with a Costas
loop, recovers one hard bit per symbol with a data transition tracking loop,
and finds the sync word. The bits of each frame that follows a sync word
leave with their polarity corrected, and the channel's frame writer packs
them into 32-bit words. Every register is on the channel's clk_core, and the
module holds no memory.

The datapath is one pipeline that advances only on valid samples. A sample
enters at the rising edge at which the input register holds ``bb_valid``
high, and every other register of the datapath loads at that edge only. Such
an edge is called a sample edge, and the samples after an apply or a reset
are numbered from 0. Each register therefore holds a function of the sample
sequence alone, whatever the gaps between valid samples, and the reference
model steps once per sample edge. The decimated units act on the sample edges
that carry a decimated token, and the frame synchronizer on those that carry
a bit token.

All values are two's complement and every addition wraps at the width given,
unless a saturation is stated. A right shift is arithmetic and rounds toward
minus infinity (floor).

The module's ports are listed below. The configuration inputs are held data
from the channel registers and change only at an apply.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Channel clk_core and its synchronized reset, active low
   * - ``bb_data``, ``bb_valid``
     - in
     - 16, 1
     - Baseband sample and its valid
   * - ``sc_freq``
     - in
     - 32
     - SC_FREQ
   * - ``cic_decimation_m1``, ``cic_shift``
     - in
     - 8, 6
     - CIC.DECIMATION_M1, CIC.OUTPUT_SHIFT
   * - ``costas_kp_shift``, ``costas_ki_shift``
     - in
     - 5, 5
     - COSTAS.KP_SHIFT, COSTAS.KI_SHIFT
   * - ``symbol_freq``
     - in
     - 32
     - SYMBOL_FREQ
   * - ``bitsync_kp_shift``, ``bitsync_ki_shift``
     - in
     - 5, 5
     - BITSYNC.KP_SHIFT, BITSYNC.KI_SHIFT
   * - ``sync_word``, ``sync_mask``
     - in
     - 32, 32
     - SYNC_WORD, SYNC_MASK
   * - ``sync_threshold``, ``frame_words``
     - in
     - 5, 10
     - FRAME.SYNC_THRESHOLD, FRAME.FRAME_WORDS
   * - ``apply_taken``
     - in
     - 1
     - One-cycle pulse in the cycle after the configuration changed
   * - ``frame_bit_valid``
     - out
     - 1
     - One cycle per frame bit
   * - ``frame_bit``, ``frame_first``, ``frame_last``
     - out
     - 1
     - The bit, polarity corrected, and the first and last bit of a frame
   * - ``frame_lock``, ``polarity``
     - out
     - 1
     - Frame lock, and 1 when the last sync word was inverted
   * - ``sync_count``
     - out
     - 32
     - Sync words found
   * - ``costas_freq``, ``bitsync_freq``
     - out
     - 32
     - Costas and bit synchronizer integrators in NCO word units

The parameter ``CIC_STAGES`` (default 3, accepted 3 to 5) sets the CIC order
N. It is not overridden where the module is instantiated. It is set to 3,
the order that brings the channel nearest its planned 16,000 cells, because
the first synthesis of the whole channel gave 21,873 cells with 4.

2. Reset and Apply
==================

``rst_n`` clears every register of the datapath. ``apply_taken`` is
registered beside the input register, and the registered pulse restarts the
datapath at the edge that ends the following cycle. The NCO phase, the
decimation count and tokens, both loops and the frame synchronizer then
return to their reset values, the Costas integrator and word load SC_FREQ,
and the bit synchronizer's integrator and word load SYMBOL_FREQ. The samples
held in the input register in the cycle of ``apply_taken`` and in the cycle
after it are discarded, and the next valid sample is sample 0. The first of
them is still taken at the edge that ends its cycle, and the restart at the
next edge clears what it changed, except that a sync word that it completes
is counted. The channel control issues an apply after either reset ends, so
normal operation always starts from an apply. ``sync_count`` keeps counting
across applies and is cleared by ``rst_n`` only.

The mixer and CIC registers are not cleared at a restart, which saves a gate
on each of about 1,400 flip-flops. Their old contents add to the integrators
a polynomial in the sample index of degree below N, which the N combs remove,
and reach the comb outputs for no more than N + 1 decimated samples. The
first N + 2 decimated samples after a restart are therefore not passed on
(section 6.4), and every later one is exactly the value that cleared
registers would give. The first N + 2 decimated samples after ``rst_n`` are
not passed on either.

3. Input Register
=================

``bb_data`` and ``bb_valid`` are registered at every rising edge, beside the
pins. The registered valid is the sample enable of the whole datapath, and
the registered data is the sample x(n), 16 bits signed. In PM, x(n) is the
carrier phase error in units of 2^-16 of a full circle. In FM, it is the
discriminator output.

4. Subcarrier NCO
=================

4.1 Phase accumulator
---------------------

The NCO advances a 32-bit phase P by a 32-bit word W at every sample edge, a
full circle being 2^32. The word W is the Costas loop's output (section 7),
which starts at SC_FREQ. The accumulator is the only one-cycle loop at the
full rate besides the CIC integrators, so it is split into two 16-bit
halves. The low half PL and its carry C are updated at edge n from W's low
half WL, and the high half PH one edge later from W's high half WH and C.

.. list-table::
   :header-rows: 1

   * - Register
     - Update at sample edge n
   * - PL, C
     - {C, PL} = PL + WL, 17-bit result
   * - PH
     - PH = PH + WH + C, 16-bit wrap, with the C of the previous edge

Every register above starts at 0, except WL and WH, which start at the low
and high halves of SC_FREQ. The high half therefore always trails the low
half by one sample edge, and the Costas loop updates WH one edge after WL
for the same reason (section 7.3).

4.2 Sine table
--------------

The table covers a quarter of a circle in 256 entries of 13 bits, with a
half-step offset so that the other quadrants are exact mirrors of the first.

    T[k] = round(8191 · sin(2π · (k + 0.5) / 1024)),   k = 0 to 255

T[0] is 25 and T[254] and T[255] are 8191. Rounding is half away from zero.
At edge n the table is read with PH as it stood before that edge, the
quadrant q being PH[15:14] and the index k being PH[13:6]. The sine S and
cosine K are 14 bits signed.

.. list-table::
   :header-rows: 1

   * - q
     - S
     - K
   * - 0
     - +T[k]
     - +T[255 - k]
   * - 1
     - +T[255 - k]
     - -T[k]
   * - 2
     - -T[k]
     - -T[255 - k]
   * - 3
     - -T[255 - k]
     - +T[k]

The amplitude is 8191 and the phase resolution 1/1024 of a circle, so the
largest phase truncation spur is about 60 dB below the carrier. In the same
edge x(n) is copied into the mixer's input register X, so that X and S, K
form the pair that the mixer multiplies.

5. Mixer
========

The mixer forms the in-phase arm from the sine and the quadrature arm from
the cosine:

    I0 = floor(X · S / 2^11),   Q0 = floor(X · K / 2^11)

Both are 18 bits signed, and since |X · S| is at most 32768 · 8191 they never
overflow. Each multiply takes three sample edges, because a 16 x 7 multiply
alone takes about 6 ns at the slow corner. The first edge forms four partial
products of X, with S[3:0], S[6:4] and S[9:7] unsigned and with S[13:10]
signed. The second forms L = floor(X · S[6:0] / 2^7) and H = X · S[13:7] from
them, and the third gives floor((H + L) / 2^4), which is the same value as
above. The sine arm carries the data when the loop is locked, because a
subcarrier d · sin(φ + ψ) gives I0 a low-frequency part of d · cos(ψ) / 2 and
Q0 one of d · sin(ψ) / 2.

6. CIC Decimator
================

6.1 Integrators
---------------

Each arm has N = ``CIC_STAGES`` integrators of B = 18 + 8·N bits (42, 50 or
58), enough for a gain of R^N at R = 256. At every sample edge each
integrator adds the value of the one before it as it stood before the edge,
and the first adds the mixer output, sign-extended:

    V1 = V1 + I0,   Vj = Vj + V(j-1)   for j = 2 to N,   modulo 2^B

The integrators are one-cycle loops and the channel's critical paths. Each
is therefore split into three segments of at most 20 bits (bits 0 to 19, 20
to 39 and 40 and up), and the carry out of a segment is registered and added
into the next segment one sample edge later. Segment s of every integrator
thus trails segment 0 by s sample edges, and so does the sign extension of
I0 into it. Because the combs read segment s at the same delay, the skew
changes no value: the decimator gives exactly the results of unsplit
B-bit integrators, which is what the model computes.

6.2 Decimation
--------------

The decimation R is DECIMATION_M1 + 1, from 4 to 256. A value of
DECIMATION_M1 below 3 acts as 3. An 8-bit counter counts sample edges from
0 after an apply. At an edge at which it equals R - 1 it returns to 0 and a
decimated token starts, else it counts up. The first token therefore comes at
sample edge R - 1, and then one every R sample edges.

6.3 Combs
---------

At the token's edge m, the first comb reads the last integrator VN as it
stood before that edge, which holds the samples up to x(m - N - 4). The N
combs have a differential delay of one decimated sample:

    Uj = U(j-1) - Dj,   Dj = U(j-1),   modulo 2^B,   with U0 = VN

Comb j (from 1) updates segment s at edge m + j - 1 + s, carrying the borrow
of the segment below, so that all segments of UN are final at edge m + N + 1
and hold until the next token.

6.4 Output shift
----------------

UN, taken as B bits signed, is scaled by OUTPUT_SHIFT s (0 to 63) with
rounding half up and saturated to 16 bits:

    I = sat16(floor((UN + 2^(s-1)) / 2^s)) for s > 0,   I = sat16(UN) for s = 0

The first edge (m + N + 2) registers floor(2·UN / 2^s) in B + 1 bits, and the
second (m + N + 3) adds its last bit to the rest and saturates, so that only
a 16-bit increment remains in the last stage. The Q arm is treated the same
way. The pair (I, Q) goes on to the Costas loop and the bit synchronizer from
the (N + 3)th token after a restart on (section 2). The DC gain of the
decimator is R^N / 2^s. With the mixer's 1/2, a subcarrier of amplitude A
gives I = A · 8191 / 2^12 · R^N / 2^s when locked.

7. Costas Loop
==============

7.1 Phase detector
------------------

At edge m + N + 4 the error is formed from the decimated pair as the
17-bit value

    e = -Q when I < 0, else e = Q

7.2 Loop filter
---------------

The filter is proportional and integral with power-of-two gains. Its
integrator J and its sum have 48 bits with 16 fraction bits below the NCO
word's LSB, so a gain shift k gives 2^(k - 16) word LSB per error LSB:

    Ti = e · 2^KI_SHIFT,   Tp = e · 2^KP_SHIFT
    J = J + Ti   modulo 2^48
    W = floor((J + Tp) / 2^16)   modulo 2^32

The terms Ti and Tp are sign-extended to 48 bits and wrap there. J starts at
SC_FREQ · 2^16, so W starts at SC_FREQ and COSTAS_FREQ (J[47:16]) reads the
tracked subcarrier word. The proportional part applies only until the next
decimated sample, since W is formed again from each new error.

7.3 Order of updates
--------------------

J and the sum are split into three 16-bit segments, one edge apart, as listed
below for a token at edge m. The 48-bit adds at the decimated rate are
one-cycle paths, and the split keeps each of them to 16 bits.

.. list-table::
   :header-rows: 1

   * - Sample edge
     - Update
   * - m + N + 4
     - e
   * - m + N + 5
     - Ti and Tp
   * - m + N + 6
     - J[15:0] and its carry
   * - m + N + 7
     - J[31:16], carry of J[15:0] + Tp[15:0]
   * - m + N + 8
     - J[47:32], WL = sum bits [31:16]
   * - m + N + 9
     - WH = sum bits [47:32], COSTAS_FREQ = J[47:16]

The NCO low half first uses the new WL at edge m + N + 9 and the high half
the new WH at edge m + N + 10.

8. Bit Synchronizer
===================

8.1 Symbol NCO
--------------

The bit synchronizer works on the decimated I arm, one sample y(k) per
decimated token. A 32-bit symbol phase p advances by the word w at every
token, a full circle being one symbol. A carry out of the add ends a symbol,
and the sample y(k) is the first of the new symbol. A rise of p[31] from 0 to
1 without a carry is the middle of a symbol, and y(k) is the first sample of
its second half. SYMBOL_FREQ must lie from 2^24 to 2^31 - 1 (2 to 256
decimated samples per symbol), so that every symbol has exactly one middle.

8.2 Integrators and decision
----------------------------

The in-phase sum A and the mid-phase sum M have 24 bits:

    A = y(k) at the start of a symbol, else A = A + y(k)
    M = y(k) at the middle of a symbol, else M = M + y(k)

At the middle of a symbol, the value of M before the update is also kept as
H, the sum over the window from the previous middle to this one, which is
centred on the boundary between two symbols. At the start of a symbol the
bit of the symbol that has just ended is decided from A before the update:
the bit is 1 when A is 0 or more. This is the one hard bit per symbol that
goes to the frame synchronizer.

8.3 Error and loop filter
-------------------------

At the start of a symbol, with b the bit just decided and b' the bit before
it (0 after an apply), the 25-bit timing error is

    u = H when b' = 0 and b = 1,   u = -H when b' = 1 and b = 0,   else u = 0

A positive u means that the symbol NCO is late. The loop filter is the
Costas filter of section 7.2 with u in place of e, BITSYNC.KP_SHIFT and
BITSYNC.KI_SHIFT as gains, an integrator that starts at SYMBOL_FREQ · 2^16,
and the result going to a pending word G. It runs at every start of a
symbol, with u = 0 when there is no transition, so that the proportional
part of the previous symbol is removed.

8.4 Order of updates
--------------------

The word w loads G at the token two tokens after the start of a symbol,
after that token's own phase update, so a correction decided at token k
advances the phase from token k + 3 on. Because a symbol lasts at least two
tokens, no later correction can overwrite G before it is loaded. For a token
at decimated edge d = m + N + 3 the updates are as listed below.

.. list-table::
   :header-rows: 1

   * - Sample edge
     - Update
   * - d + 1
     - p[15:0] and its carry, w[15:0] loads G[15:0] when due
   * - d + 2
     - p[31:16], start and middle flags, w[31:16] loads G[31:16] when due
   * - d + 3
     - A, M, H, the bit and its bit token, u
   * - d + 4 to d + 8
     - Loop filter as in section 7.3, G[15:0] at d + 7, G[31:16] and
       BITSYNC_FREQ at d + 8

The next token comes at d + R or later, and the load at d + 2R + 1 or later,
so every step is done before the value it feeds is read. Should the loop
drive w to 2^31 or more, two symbol starts can fall on consecutive tokens.
The load at token j then takes the pending word of the latest start k whose
result was written in time, which is the latest k with (j - k) · R of at
least 7.

9. Frame Synchronizer
=====================

9.1 Search
----------

Every bit is shifted into a 32-bit register F from bit 0, so that the first
bit received of the last 32 stands in bit 31. In the search state, the
number of bits received since the search started is counted up to 32. Once
32 have been received, every bit is checked:

    t = popcount((F xor SYNC_WORD) and SYNC_MASK)
    i = popcount((F xnor SYNC_WORD) and SYNC_MASK)

The bit is a true match when t is at most SYNC_THRESHOLD, else an inverted
match when i is at most SYNC_THRESHOLD. A match of either kind increments
SYNC_COUNT (32 bits, wrapping), sets POLARITY to 0 for a true match and to 1
for an inverted one, sets FRAME_LOCK and enters the frame state. A checked
bit that matches neither clears FRAME_LOCK, so the lock falls when the sync
word is not found right after a frame.

9.2 Frame
---------

The frame holds L = 32 · FRAME_WORDS bits after the last bit of the sync
word, with FRAME_WORDS taken modulo 512 and 0 meaning 512, so L is 32 to
16,384. In the frame state every bit leaves on ``frame_bit``, exclusive-ored
with POLARITY, with ``frame_bit_valid`` high for one clock cycle,
``frame_first`` on bit 0 and ``frame_last`` on bit L - 1. After bit L - 1
the search starts again with an empty count, so the next sync word is found
at the earliest when its 32 bits have all arrived after the frame. While
``frame_bit_valid`` is low, ``frame_bit``, ``frame_first`` and
``frame_last`` are 0.

9.3 Order of updates
--------------------

For a bit token at edge d + 3 the updates are as listed below.

.. list-table::
   :header-rows: 1

   * - Sample edge
     - Update
   * - d + 4
     - F, the search count, the frame bit count and state at the end of a
       frame, and the output registers; ``frame_bit_valid`` is high in the
       following clock cycle only
   * - d + 5
     - t and i
   * - d + 6
     - Match, POLARITY, FRAME_LOCK, frame state

SYNC_COUNT is incremented in the clock cycle after edge d + 6, so it stands
after sample edge d + 7. The one-cycle delay keeps the sample enable out of
its carry chain. The next bit comes at d + 2R + 3 or later.

10. Latency
===========

A token at sample edge m comes from the samples up to x(m - N - 4). Its
frame bit, if any, is visible in the clock cycle after sample edge m + N + 7.
Its Costas correction first advances the NCO at sample edge m + N + 9. In
clock cycles these figures are reached only while ``bb_valid`` stays high,
since nothing moves without a valid sample.

11. Recommended Configuration
=============================

The configuration below is the one that the bench uses. The core clock is
135 MHz, R is 4, a symbol lasts 4 decimated samples (16 core cycles, 8.4375
Mbit/s), and the subcarrier is at a quarter of the sample rate, 33.75 MHz, so
that its image at twice the frequency falls on a zero of the decimator. The
signal is a BPSK subcarrier phase-modulated onto the carrier with an index of
1 rad, which the top delivers in PM as a phase of about 10,430 units.

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Meaning
   * - SC_FREQ
     - 0x40000000
     - 33.75 MHz at 135 MHz
   * - CIC
     - 0x0703
     - R = 4, OUTPUT_SHIFT = 7
   * - COSTAS
     - 0x1218
     - KP_SHIFT = 24, KI_SHIFT = 18
   * - SYMBOL_FREQ
     - 0x40000000
     - 4 decimated samples per symbol
   * - BITSYNC
     - 0x0E16
     - KP_SHIFT = 22, KI_SHIFT = 14
   * - SYNC_WORD
     - 0x1ACFFC1D
     - 32-bit attached sync marker
   * - SYNC_MASK
     - 0xFFFFFFFF
     - All bits compared
   * - FRAME
     - 0x00030008
     - 8 words per frame, up to 3 mismatched bits

For other rates, OUTPUT_SHIFT is about N · log2(R) + 1 for an index of 1
rad. The loop gains per decimated sample grow with R and with the signal
amplitude at I, so each gain shift moves down by about log2(R/4) and up by
one for each halving of the amplitude.

Four channels can share one baseband when their subcarriers are odd
multiples of 8.4375 MHz (SC_FREQ = (2k + 1) · 2^28). At R = 8 every sum and
difference of two subcarriers then falls on a zero of the decimator. The
model runs such a case with four BPSK subcarriers of 0.5 rad each at 4.22
Mbit/s (32 core cycles per bit), CIC = 0x0A07, COSTAS = 0x1218 and BITSYNC =
0x0F17, and frames of 4 to 7 words.

The results of both cases over 300,000 samples are listed below. The
subcarriers are 40 ppm (single) and up to 45 ppm (four channels) away from
SC_FREQ, the bit rates up to 30 ppm away from SYMBOL_FREQ, and white phase
noise of 0.05 rad is added. Every frame after the first sync word was
received whole, and the Costas integrator, averaged over the second half of
each run, was within 0.005% of the true subcarrier word.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames received
     - Frames correct
     - Sync words
     - Polarity
   * - Single, 33.75 MHz
     - 65
     - 65
     - 65
     - 0
   * - Channel 0, 8.44 MHz
     - 57
     - 57
     - 58
     - 0
   * - Channel 1, 25.31 MHz
     - 47
     - 47
     - 48
     - 0
   * - Channel 2, 42.19 MHz
     - 40
     - 40
     - 41
     - 1
   * - Channel 3, 59.06 MHz
     - 35
     - 35
     - 36
     - 0

The last sync word of each four-channel run starts a frame that the run
ends before its last bit. With the subcarrier 10% away from SC_FREQ, or the
bit rate 2% away from SYMBOL_FREQ, the same check fails.

12. Reference Model
===================

``model/tmrx_channel_model.py`` is the bit-exact model of this datapath. It
steps once per sample edge and reports each frame bit with the sample edge
after which it is visible, and the status outputs as they stand after each
edge. Run as a script, it generates the signals of section 11 and checks the
frames, which takes about 5 s for the five channels. With
``--sine-table`` it writes ``rtl/tmrx_sine_table.sv``.

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``ChannelModel(cic_stages=3, **config)``
     - The datapath right after an apply, configured by port name
   * - ``apply(**config)``
     - Restart with a new configuration, keeping ``sync_count``
   * - ``run(samples)``, ``step(x)``
     - Frame bits as tuples (edge, bit, first, last)
   * - ``collect_frames(events)``
     - Whole frames as lists of 32-bit words, first bit in bit 31
   * - ``sync_count``, ``polarity``, ``frame_lock``, ``costas_freq``,
       ``bitsync_freq``
     - Status after the last edge

13. Implementation
==================

The RTL is ``rtl/tmrx_channel_dsp.sv`` with one module per unit, listed
below with its size at N = 4. The figures come from Yosys (``read_slang``,
``synth -flatten``, ``dfflibmap`` and ``abc`` on the slow-corner Liberty,
1.08 V and 125 C), before scan.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
     - Cells
     - Flip-flops
   * - ``tmrx_subcarrier_nco``
     - Phase accumulator, two ``tmrx_sine_table`` lookups
     - 1,214
     - 61
   * - ``tmrx_mixer``
     - Partial products, pair sums, final sum
     - 3,469
     - 274
   * - ``tmrx_cic_decimator``
     - ``tmrx_cic_integrator``, ``tmrx_cic_comb``, ``tmrx_cic_output``
     - 8,925
     - 1,389
   * - ``tmrx_costas_loop``
     - Phase detector, ``tmrx_loop_filter``
     - 1,613
     - 233
   * - ``tmrx_bit_synchronizer``
     - Symbol NCO, sums, decision, ``tmrx_loop_filter``
     - 2,737
     - 418
   * - ``tmrx_frame_synchronizer``
     - Sync word search, frame count, outputs
     - 805
     - 106

The whole module was also placed alone in OpenROAD (global placement at 55%
utilization, ``repair_design`` and ``repair_timing``, wires estimated on
Metal3) and timed with an ideal clock of 7.407 ns, 0.222 ns of uncertainty
and derates of 5%. The held configuration inputs arrive 0.5 ns after the
clock and the other inputs at 40% of the period. The results for each CIC
order are listed below.

.. list-table::
   :header-rows: 1

   * - CIC_STAGES
     - Integrator width
     - Cells after synthesis
     - Flip-flops
     - Instances after placement
     - Worst setup slack
   * - 3
     - 42
     - 15,748
     - 2,026
     - 17,360
     - met
   * - 4
     - 50
     - 18,795
     - 2,495
     - 20,689
     - -0.04 ns
   * - 5
     - 58
     - 22,411
     - 3,060
     - 24,626
     - met

The worst path at N = 4 runs from the mixer's input register through its
fan-out buffers and a 16 x 4 partial product. The next ones carry the
sample enable through its buffer tree (about 2 ns) into the comb segment
enables. Each integrator, phase accumulator and loop-filter segment adds at
most 20 bits. The datapath is larger than the plan's share of a channel,
because the CIC alone holds 1,389 flip-flops at N = 4, each with its enable
multiplexer.

14. Verification
================

The RTL was compared with the model in Verilator for N = 3, 4 and 5, over
seven runs of 23,000 samples each. Every run first applies one
configuration, sends 3,000 random samples, and applies the configuration
under test, so that the mixer and CIC hold old data at the restart. The
frame bits (value, first, last and the sample edge) and the status outputs
every 101 sample edges were identical in all 21 runs. The runs cover
continuous and gapped ``bb_valid`` (70% and 80% valid), a masked sync word
with FRAME_WORDS = 0x201, random samples at the largest loop gains
(including symbol words of 2^31 and more), R = 9, R = 38 with a symbol NCO
of 256 samples per symbol and R = 256 with OUTPUT_SHIFT = 0. The comparison
failed, as it should, with the Costas word delayed by one edge in the model,
and with the restart's flush shortened to N - 3 decimated samples in both.

Not checked: the status outputs between the sampled edges, the case of two
symbol starts on consecutive tokens with R of 7 or more, scan insertion,
clock tree and routing, and the hold and fast-corner timing.
