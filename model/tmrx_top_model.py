# ============================================================================
# tmrx_top_model.py : bit-exact model of the top datapath
# ============================================================================
#
# TmrxDemod.step(i, q, valid, apply_taken) is one rising clk_core edge of
# tmrx_demod. The configuration is held in the attributes named after the
# module's ports (freq_base, loop_kp, ...), and the outputs are read from the
# attributes of the same names after the step. closed_loop() runs the block
# against a down-converter whose NCO integrates dc_freq.

import math
from collections import deque

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

MICRO_ROTATIONS = 15
CORDIC_STAGES = 8
Z_BITS = 20
XY_GUARD_BITS = 6
ATAN_TABLE = [round(math.atan(2.0 ** -k) / (2.0 * math.pi) * (1 << Z_BITS))
              for k in range(MICRO_ROTATIONS)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -k) for k in range(MICRO_ROTATIONS))

KP_ALIGN = 0
KI_ALIGN = 8
KII_ALIGN = 16
INTEGRATOR_BITS = 48
WORD_FRACTION_BITS = 16
RATE_FRACTION_BITS = 24

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << INTEGRATOR_BITS) - 1

LATENCY = 12


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# CORDIC phase detector
# ----------------------------------------------------------------------------

# (phase error, magnitude) of one sample, as stages 2 to 9 compute them
def cordic(i, q):
    if i < 0:
        x, y, z = -i, -q, 1 << (Z_BITS - 1)
    else:
        x, y, z = i, q, 0
    z += 1 << (Z_BITS - 17)
    x <<= XY_GUARD_BITS
    y <<= XY_GUARD_BITS
    if y >= 0:
        x, y, z = x + y, y - x, z + ATAN_TABLE[0]
    else:
        x, y, z = x - y, y + x, z - ATAN_TABLE[0]
    for k in range(1, MICRO_ROTATIONS, 2):
        j = k + 1
        first = 1 if y >= 0 else -1
        second = 1 if y - first * (x >> k) >= 0 else -1
        x, y = (x + first * (y >> k) + second * (y >> j) - first * second * (x >> (k + j)),
                y - first * (x >> k) - second * (x >> j) - first * second * (y >> (k + j)))
        z += first * ATAN_TABLE[k] + second * ATAN_TABLE[j]
    phase = signed(z >> (Z_BITS - 16), 16)
    magnitude = x >> XY_GUARD_BITS
    return phase, magnitude


# ----------------------------------------------------------------------------
# Gain fields
# ----------------------------------------------------------------------------

def gain_field(mantissa, shift):
    return ((shift & 31) << 11) | (mantissa & 0x7FF)


def gain_value(field, align):
    return (field & 0x7FF) * 2.0 ** (align - (field >> 11))


def _pack(value):
    shift = 0
    while shift < 31 and value * 2.0 ** (shift + 1) < 2047.5:
        shift += 1
    mantissa = min(2047, max(1, round(value * 2.0 ** shift)))
    return gain_field(mantissa, shift)


# register values (loop_kp, loop_ki, loop_kii) for a loop noise bandwidth
def loop_gains(bandwidth_hz, sample_rate_hz):
    omega_t = bandwidth_hz / 0.7845 / sample_rate_hz
    g1 = 2.4 * omega_t
    g2 = 1.1 * omega_t ** 2
    g3 = omega_t ** 3
    return (_pack(g1 * 2.0 ** (16 - KP_ALIGN)),
            _pack(g2 * 2.0 ** (32 - KI_ALIGN)),
            _pack(g3 * 2.0 ** (56 - KII_ALIGN)))


# per-sample gains G1, G2, G3 with phase in turns
def loop_coefficients(loop_kp, loop_ki, loop_kii):
    return (gain_value(loop_kp, KP_ALIGN) * 2.0 ** -16,
            gain_value(loop_ki, KI_ALIGN) * 2.0 ** -32,
            gain_value(loop_kii, KII_ALIGN) * 2.0 ** -56)


# ----------------------------------------------------------------------------
# Datapath, one clk_core edge per step
# ----------------------------------------------------------------------------

class TmrxDemod:

    def __init__(self):
        self.freq_base = 0
        self.loop_kp = 0
        self.loop_ki = 0
        self.loop_kii = 0
        self.loop_close = 0
        self.bb_select = 0
        self.lock_window = 0
        self.lock_threshold = 0
        self.reset()

    def reset(self):
        # stage 1
        self.port_i = 0
        self.port_q = 0
        self.port_valid = 0

        # stages 2 to 9 as (valid, phase, magnitude)
        self.cordic_pipe = deque([(0, 0, 0)] * CORDIC_STAGES, maxlen=CORDIC_STAGES)

        # stage 10
        self.product_p = 0
        self.product_i = 0
        self.product_ii = 0
        self.phase_10 = 0
        self.fm_10 = 0
        self.magnitude_10 = 0
        self.abs_error_10 = 0
        self.valid_10 = 0
        self.previous_phase = 0

        # stage 11
        self.term_p = 0
        self.term_i = 0
        self.term_ii = 0
        self.valid_11 = 0
        self.bb_data = 0
        self.bb_valid = 0
        self.level_accumulator = 0
        self.error_accumulator = 0
        self.window_count = 0
        self.level_total = 0
        self.error_total = 0
        self.window_done = 0

        # stage 12
        self.integrator_1 = 0
        self.integrator_2 = 0
        self.dc_freq = 0
        self.dc_freq_valid = 0
        self.level = 0
        self.phase_error_mean = 0
        self.lock = 0
        self.freq_word_status = 0

    def step(self, i, q, valid, apply_taken=0):
        # stage 12 and status, from stage 11
        freq_word_status = self.dc_freq
        dc_freq = self.dc_freq
        integrator_1 = self.integrator_1
        integrator_2 = self.integrator_2
        if not self.loop_close:
            integrator_1 = 0
            integrator_2 = 0
            if self.valid_11:
                dc_freq = self.freq_base & MASK32
        elif self.valid_11:
            dc_freq = (self.freq_base + self.term_p
                       + (self.integrator_1 >> WORD_FRACTION_BITS)) & MASK32
            rate = signed(self.integrator_2, INTEGRATOR_BITS) >> RATE_FRACTION_BITS
            integrator_1 = (self.integrator_1 + self.term_i + rate) & MASK48
            integrator_2 = (self.integrator_2 + self.term_ii) & MASK48
        dc_freq_valid = self.valid_11

        level = self.level
        phase_error_mean = self.phase_error_mean
        lock = self.lock
        if self.window_done and not apply_taken:
            level = (self.level_total >> self.lock_window) & MASK16
            phase_error_mean = (self.error_total >> self.lock_window) & MASK16
            lock = int(phase_error_mean < self.lock_threshold)

        # stage 11, from stage 10
        term_p = self.product_p >> (self.loop_kp >> 11)
        term_i = (self.product_i << KI_ALIGN) >> (self.loop_ki >> 11)
        term_ii = (self.product_ii << KII_ALIGN) >> (self.loop_kii >> 11)
        valid_11 = self.valid_10
        bb_data = self.bb_data
        if self.valid_10:
            bb_data = self.fm_10 if self.bb_select else self.phase_10
        bb_valid = self.valid_10

        level_accumulator = self.level_accumulator
        error_accumulator = self.error_accumulator
        window_count = self.window_count
        level_total = self.level_total
        error_total = self.error_total
        window_done = 0
        if apply_taken:
            level_accumulator = 0
            error_accumulator = 0
            window_count = 0
        elif self.valid_10:
            level_sum = self.level_accumulator + self.magnitude_10
            error_sum = self.error_accumulator + self.abs_error_10
            if self.window_count == (1 << self.lock_window) - 1:
                level_total = level_sum
                error_total = error_sum
                window_done = 1
                level_accumulator = 0
                error_accumulator = 0
                window_count = 0
            else:
                level_accumulator = level_sum
                error_accumulator = error_sum
                window_count = self.window_count + 1

        # stage 10, from stage 9
        valid_9, phase_9, magnitude_9 = self.cordic_pipe[0]
        product_p = (self.loop_kp & 0x7FF) * phase_9
        product_i = (self.loop_ki & 0x7FF) * phase_9
        product_ii = (self.loop_kii & 0x7FF) * phase_9
        phase_10 = phase_9 & MASK16
        fm_10 = (phase_9 - self.previous_phase) & MASK16
        previous_phase = phase_9 if valid_9 else self.previous_phase
        magnitude_10 = magnitude_9
        abs_error_10 = abs(phase_9)
        valid_10 = valid_9

        # stages 2 to 9, from stage 1
        phase, magnitude = cordic(self.port_i, self.port_q)
        self.cordic_pipe.append((self.port_valid, phase, magnitude))

        # stage 1
        self.port_i = signed(i, 14)
        self.port_q = signed(q, 14)
        self.port_valid = 1 if valid else 0

        self.product_p = product_p
        self.product_i = product_i
        self.product_ii = product_ii
        self.phase_10 = phase_10
        self.fm_10 = fm_10
        self.previous_phase = previous_phase
        self.magnitude_10 = magnitude_10
        self.abs_error_10 = abs_error_10
        self.valid_10 = valid_10

        self.term_p = term_p
        self.term_i = term_i
        self.term_ii = term_ii
        self.valid_11 = valid_11
        self.bb_data = bb_data
        self.bb_valid = bb_valid
        self.level_accumulator = level_accumulator
        self.error_accumulator = error_accumulator
        self.window_count = window_count
        self.level_total = level_total
        self.error_total = error_total
        self.window_done = window_done

        self.integrator_1 = integrator_1
        self.integrator_2 = integrator_2
        self.dc_freq = dc_freq
        self.dc_freq_valid = dc_freq_valid
        self.level = level
        self.phase_error_mean = phase_error_mean
        self.lock = lock
        self.freq_word_status = freq_word_status

    def outputs(self):
        return (self.dc_freq, self.dc_freq_valid, self.bb_data, self.bb_valid,
                self.lock, self.level, self.phase_error_mean, self.freq_word_status)


OUTPUT_NAMES = ("dc_freq", "dc_freq_valid", "bb_data", "bb_valid",
                "lock", "level", "phase_error_mean", "freq_word_status")


# ----------------------------------------------------------------------------
# Closed loop with the down-converter
# ----------------------------------------------------------------------------

# The source is amplitude * exp(j*2*pi*phase + j*modulation) plus complex
# Gaussian noise of noise_rms per component, in LSB of the 14-bit port, with
# phase = carrier_phase + offset * t + rate * t^2 / 2 in turns. The
# down-converter multiplies it by exp(-j*2*pi*nco/2^32), rounds and clips to
# 14 bits. Its NCO adds the word on dc_freq at the edge that ends each cycle,
# neighbour_delay cycles later when that is nonzero. Every returned list has
# one entry per cycle m: inputs driven before edge m, outputs after edge m.
def closed_loop(samples, sample_rate_hz, loop_kp, loop_ki, loop_kii,
                freq_base=0, loop_close=1, bb_select=0, lock_window=14,
                lock_threshold=0x3000, amplitude=4000.0, carrier_offset_hz=0.0,
                doppler_rate_hz_per_s=0.0, carrier_phase=0.0, modulation=None,
                noise_rms=0.0, seed=1, valid=None, neighbour_delay=0):
    time = np.arange(samples) / sample_rate_hz
    phase = carrier_phase + carrier_offset_hz * time + 0.5 * doppler_rate_hz_per_s * time ** 2
    angle = 2.0 * np.pi * phase
    if modulation is not None:
        angle = angle + np.asarray(modulation, dtype=float)[:samples]
    source = amplitude * np.exp(1j * angle)
    if noise_rms > 0.0:
        generator = np.random.default_rng(seed)
        source = source + noise_rms * (generator.standard_normal(samples)
                                       + 1j * generator.standard_normal(samples))
    source_re = source.real.tolist()
    source_im = source.imag.tolist()
    valid_list = [1] * samples if valid is None else [int(v) for v in valid]

    demod = TmrxDemod()
    demod.freq_base = freq_base & MASK32
    demod.loop_kp = loop_kp
    demod.loop_ki = loop_ki
    demod.loop_kii = loop_kii
    demod.loop_close = loop_close
    demod.bb_select = bb_select
    demod.lock_window = lock_window
    demod.lock_threshold = lock_threshold

    dc_i = [0] * samples
    dc_q = [0] * samples
    results = {name: [0] * samples for name in OUTPUT_NAMES}
    columns = [results[name] for name in OUTPUT_NAMES]
    nco = 0
    words = deque([0] * (neighbour_delay + 1))
    scale = 2.0 * math.pi / 2.0 ** 32
    cos = math.cos
    sin = math.sin
    for m in range(samples):
        c = cos(nco * scale)
        s = sin(nco * scale)
        re = source_re[m]
        im = source_im[m]
        sample_i = math.floor(re * c + im * s + 0.5)
        sample_q = math.floor(im * c - re * s + 0.5)
        sample_i = -8192 if sample_i < -8192 else 8191 if sample_i > 8191 else sample_i
        sample_q = -8192 if sample_q < -8192 else 8191 if sample_q > 8191 else sample_q
        dc_i[m] = sample_i
        dc_q[m] = sample_q

        words.append(demod.dc_freq)
        nco = (nco + words.popleft()) & MASK32

        demod.step(sample_i, sample_q, valid_list[m])
        for column, value in zip(columns, demod.outputs()):
            column[m] = value

    results["dc_i"] = dc_i
    results["dc_q"] = dc_q
    results["dc_valid"] = valid_list
    return results


# ----------------------------------------------------------------------------
# Closed-loop figures
# ----------------------------------------------------------------------------

def _phase_statistics(run, first):
    errors = [signed(value, 16) for value in run["bb_data"][first:]]
    mean = sum(errors) / len(errors)
    rms = math.sqrt(sum((value - mean) ** 2 for value in errors) / len(errors))
    return mean * 360.0 / 65536.0, rms * 360.0 / 65536.0


def _report():
    import time as clock

    sample_rate = 135.0e6
    hz_per_lsb = sample_rate / 2.0 ** 32
    kp, ki, kii = loop_gains(20.0e3, sample_rate)
    print(f"gains for 20 kHz at 135 MHz: loop_kp 0x{kp:04X}  "
          f"loop_ki 0x{ki:04X}  loop_kii 0x{kii:04X}")

    cases = (
        ("offset 30 kHz, ramp 2 MHz/s, noise 400", 30.0e3, 2.0e6, 400.0, None),
        ("offset -60 kHz, ramp -500 kHz/s, clean", -60.0e3, -0.5e6, 0.0, None),
        ("offset 10 kHz, PM 1.0 rad at 1.024 MHz", 10.0e3, 1.0e5, 200.0, 1.0),
    )
    samples = 300000
    for title, offset, rate, noise, index in cases:
        modulation = None
        if index is not None:
            time = np.arange(samples) / sample_rate
            modulation = index * np.sign(np.sin(2.0 * np.pi * 1.024e6 * time))
        start = clock.time()
        run = closed_loop(samples, sample_rate, kp, ki, kii, carrier_offset_hz=offset,
                          doppler_rate_hz_per_s=rate, noise_rms=noise,
                          modulation=modulation)
        seconds = clock.time() - start
        print(f"{title}: {samples} cycles in {seconds:.1f} s")
        for m in (2000, 10000, 50000, 100000, 299999):
            truth = offset + rate * m / sample_rate
            word = signed(run["dc_freq"][m], 32) * hz_per_lsb
            print(f"  cycle {m:6d}  carrier {truth:10.1f} Hz  word {word:10.1f} Hz  "
                  f"lock {run['lock'][m]}  level {run['level'][m]:5d}  "
                  f"mean |error| {run['phase_error_mean'][m]:5d}")
        locked_from = samples
        while locked_from > 0 and run["lock"][locked_from - 1]:
            locked_from -= 1
        print(f"  lock held from cycle {locked_from}")
        mean, rms = _phase_statistics(run, 150000)
        print(f"  phase error after cycle 150000: mean {mean:7.3f} deg  rms {rms:7.3f} deg")


if __name__ == "__main__":
    _report()
