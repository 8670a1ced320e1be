# ============================================================================
# tmrx_channel_model.py : bit-exact model of the channel datapath
# ============================================================================
#
# ChannelModel(**config) is tmrx_channel_dsp right after an apply, with the
# configuration named after the module's ports. run(samples) advances one
# sample edge per valid sample and returns the frame bits as tuples
# (edge, bit, first, last), edge being the sample edge after which the bit is
# visible on the ports. step(x) does the same for one sample. The status
# outputs are the attributes sync_count, polarity, frame_lock, costas_freq
# and bitsync_freq. collect_frames() turns frame bits into 32-bit words.

import math
import sys
from collections import deque

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TABLE_AMPLITUDE = 8191
QUARTER_ENTRIES = 256
TABLE = [int(math.floor(TABLE_AMPLITUDE * math.sin(2.0 * math.pi * (k + 0.5) / (4 * QUARTER_ENTRIES)) + 0.5))
         for k in range(QUARTER_ENTRIES)]

MIXER_SHIFT = 11
MIXER_BITS = 18
LOOP_BITS = 48
LOOP_FRACTION_BITS = 16
SUM_BITS = 24

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# Sample edges from a decimated token to each delayed effect, less N
FRAME_BIT_DELAY = 7
WORD_LOW_DELAY = 8
WORD_HIGH_DELAY = 9
FRAME_STATUS_DELAY = 9
SYNC_COUNT_DELAY = 10
BITSYNC_STATUS_DELAY = 11
PENDING_WORD_DELAY = 7

DEFAULT_CONFIG = {
    "sc_freq": 0x40000000,
    "cic_decimation_m1": 3,
    "cic_shift": 7,
    "costas_kp_shift": 24,
    "costas_ki_shift": 18,
    "symbol_freq": 0x40000000,
    "bitsync_kp_shift": 22,
    "bitsync_ki_shift": 14,
    "sync_word": 0x1ACFFC1D,
    "sync_mask": 0xFFFFFFFF,
    "sync_threshold": 3,
    "frame_words": 8,
}


def quadrant_tables():
    sine = []
    cosine = []
    for index in range(4 * QUARTER_ENTRIES):
        quadrant = index >> 8
        k = index & 0xFF
        direct = TABLE[k]
        mirror = TABLE[255 - k]
        sine.append((direct, mirror, -direct, -mirror)[quadrant])
        cosine.append((mirror, -direct, -mirror, direct)[quadrant])
    return sine, cosine


SINE, COSINE = quadrant_tables()


# ----------------------------------------------------------------------------
# Channel datapath
# ----------------------------------------------------------------------------

class ChannelModel:

    def __init__(self, cic_stages=3, **config):
        if not 3 <= cic_stages <= 5:
            raise ValueError("CIC_STAGES must be 3 to 5")
        self.cic_stages = cic_stages
        self.cic_bits = MIXER_BITS + 8 * cic_stages
        self.sync_count = 0
        self.apply(**config)

    def apply(self, **config):
        unknown = set(config) - set(DEFAULT_CONFIG)
        if unknown:
            raise ValueError("unknown configuration: %s" % sorted(unknown))
        self.config = dict(DEFAULT_CONFIG)
        self.config.update(config)
        c = self.config
        n = self.cic_stages

        # nco and mixer
        self.edge = 0
        self.phase_low = 0
        self.phase_high = 0
        self.phase_carry = 0
        self.word_low = c["sc_freq"] & MASK16
        self.word_high = (c["sc_freq"] >> 16) & MASK16
        self.sample = 0
        self.sine = 0
        self.cosine = 0
        self.product_i = 0
        self.product_q = 0
        self.partial_i = 0
        self.partial_q = 0
        self.mix_i = 0
        self.mix_q = 0

        # cic
        self.integrator_i = [0] * n
        self.integrator_q = [0] * n
        self.comb_i = [0] * n
        self.comb_q = [0] * n
        self.count = 0
        self.filled = 0

        # costas loop
        self.costas_integrator = (c["sc_freq"] & MASK32) << LOOP_FRACTION_BITS
        self.costas_freq = c["sc_freq"] & MASK32

        # bit synchronizer
        self.symbol_phase = 0
        self.symbol_word = c["symbol_freq"] & MASK32
        self.decimated_index = 0
        self.pending_words = [(-8, c["symbol_freq"] & MASK32)]
        self.start_history = 0
        self.inphase_sum = 0
        self.midphase_sum = 0
        self.midphase_held = 0
        self.last_bit = 0
        self.bitsync_integrator = (c["symbol_freq"] & MASK32) << LOOP_FRACTION_BITS
        self.bitsync_freq = c["symbol_freq"] & MASK32

        # frame synchronizer
        self.shift = 0
        self.search_count = 0
        self.in_frame = False
        self.frame_count = 0
        self.frame_polarity = 0
        self.frame_locked = 0
        self.found = self.sync_count
        self.polarity = 0
        self.frame_lock = 0

        self.pending = deque()

    def step(self, x):
        return self.run((x,))

    def run(self, samples):
        c = self.config
        n_stages = self.cic_stages
        bits = self.cic_bits
        mask = (1 << bits) - 1
        half = 1 << (bits - 1)
        decimation_m1 = max(c["cic_decimation_m1"] & 0xFF, 3)
        shift = c["cic_shift"] & 0x3F
        rounding = (1 << (shift - 1)) if shift else 0
        costas_kp = c["costas_kp_shift"] & 0x1F
        costas_ki = c["costas_ki_shift"] & 0x1F
        bitsync_kp = c["bitsync_kp_shift"] & 0x1F
        bitsync_ki = c["bitsync_ki_shift"] & 0x1F
        sync_word = c["sync_word"] & MASK32
        sync_mask = c["sync_mask"] & MASK32
        threshold = c["sync_threshold"] & 0x1F
        frame_bits = 32 * (((c["frame_words"] - 1) & 0x1FF) + 1)
        sine_table = SINE
        cosine_table = COSINE

        edge = self.edge
        phase_low = self.phase_low
        phase_high = self.phase_high
        phase_carry = self.phase_carry
        word_low = self.word_low
        word_high = self.word_high
        sample = self.sample
        sine = self.sine
        cosine = self.cosine
        product_i = self.product_i
        product_q = self.product_q
        partial_i = self.partial_i
        partial_q = self.partial_q
        mix_i = self.mix_i
        mix_q = self.mix_q
        integrator_i = self.integrator_i
        integrator_q = self.integrator_q
        count = self.count
        pending = self.pending
        last = n_stages - 1
        events = []

        for x in samples:

            # decimation token
            if count == decimation_m1:
                count = 0
                self._decimate(edge, integrator_i[last], integrator_q[last], mask, half, shift, rounding,
                               costas_kp, costas_ki, bitsync_kp, bitsync_ki,
                               sync_word, sync_mask, threshold, frame_bits)
            else:
                count += 1

            # integrators
            for j in range(last, 0, -1):
                integrator_i[j] = (integrator_i[j] + integrator_i[j - 1]) & mask
                integrator_q[j] = (integrator_q[j] + integrator_q[j - 1]) & mask
            integrator_i[0] = (integrator_i[0] + mix_i) & mask
            integrator_q[0] = (integrator_q[0] + mix_q) & mask

            # mixer
            mix_i = partial_i >> MIXER_SHIFT
            mix_q = partial_q >> MIXER_SHIFT
            partial_i = product_i
            partial_q = product_q
            product_i = sample * sine
            product_q = sample * cosine

            # table and phase accumulator
            index = phase_high >> 6
            sine = sine_table[index]
            cosine = cosine_table[index]
            sample = x
            phase_high = (phase_high + word_high + phase_carry) & MASK16
            total = phase_low + word_low
            phase_carry = total >> 16
            phase_low = total & MASK16

            # delayed effects of earlier tokens
            while pending and pending[0][0] == edge:
                item = pending.popleft()
                kind = item[1]
                if kind == 0:
                    events.append((edge, item[2], item[3], item[4]))
                elif kind == 1:
                    word_low = item[2]
                elif kind == 2:
                    word_high = item[2]
                    self.costas_freq = item[3]
                elif kind == 3:
                    self.polarity = item[3]
                    self.frame_lock = item[4]
                elif kind == 5:
                    self.sync_count = item[2]
                else:
                    self.bitsync_freq = item[2]

            edge += 1

        self.edge = edge
        self.phase_low = phase_low
        self.phase_high = phase_high
        self.phase_carry = phase_carry
        self.word_low = word_low
        self.word_high = word_high
        self.sample = sample
        self.sine = sine
        self.cosine = cosine
        self.product_i = product_i
        self.product_q = product_q
        self.partial_i = partial_i
        self.partial_q = partial_q
        self.mix_i = mix_i
        self.mix_q = mix_q
        self.count = count
        return events

    def _decimate(self, edge, value_i, value_q, mask, half, shift, rounding,
                  costas_kp, costas_ki, bitsync_kp, bitsync_ki,
                  sync_word, sync_mask, threshold, frame_bits):
        n_stages = self.cic_stages
        pending = self.pending

        # combs
        comb_i = self.comb_i
        comb_q = self.comb_q
        for j in range(n_stages):
            difference = (value_i - comb_i[j]) & mask
            comb_i[j] = value_i
            value_i = difference
            difference = (value_q - comb_q[j]) & mask
            comb_q[j] = value_q
            value_q = difference

        # output shift
        if value_i >= half:
            value_i -= mask + 1
        if value_q >= half:
            value_q -= mask + 1
        out_i = (value_i + rounding) >> shift
        out_q = (value_q + rounding) >> shift
        out_i = -32768 if out_i < -32768 else (32767 if out_i > 32767 else out_i)
        out_q = -32768 if out_q < -32768 else (32767 if out_q > 32767 else out_q)

        # The first outputs after an apply are dropped while the combs fill
        if self.filled < n_stages + 2:
            self.filled += 1
            return

        # costas loop
        error = -out_q if out_i < 0 else out_q
        integrator = (self.costas_integrator + (error << costas_ki)) & MASK48
        self.costas_integrator = integrator
        word = (((integrator + (error << costas_kp)) & MASK48) >> LOOP_FRACTION_BITS)

        # bit synchronizer
        total = self.symbol_phase + self.symbol_word
        start = total >> 32
        phase = total & MASK32
        middle = (not start) and (self.symbol_phase >> 31) == 0 and (phase >> 31) == 1
        self.symbol_phase = phase
        history = self.start_history
        token = self.decimated_index
        self.decimated_index = token + 1
        if history & 2:
            self.symbol_word = self._visible_word(token, max(self.config["cic_decimation_m1"] & 0xFF, 3) + 1)
        self.start_history = ((history << 1) | start) & 3

        frame_item = None
        status_item = None
        bitsync_item = None
        if start:
            bit = 1 if self.inphase_sum < (1 << 23) else 0
            held = self.midphase_held
            if held >= (1 << 23):
                held -= 1 << 24
            if bit != self.last_bit:
                timing_error = -held if self.last_bit else held
            else:
                timing_error = 0
            self.last_bit = bit
            self.inphase_sum = out_i & MASK24
            integrator_b = (self.bitsync_integrator + (timing_error << bitsync_ki)) & MASK48
            self.bitsync_integrator = integrator_b
            word_b = ((integrator_b + (timing_error << bitsync_kp)) & MASK48) >> LOOP_FRACTION_BITS
            self.pending_words = [self.pending_words[-1], (token, word_b)]
            bitsync_item = (edge + n_stages + BITSYNC_STATUS_DELAY, 4, integrator_b >> LOOP_FRACTION_BITS)
            frame_item, status_item = self._frame_bit(edge, bit, sync_word, sync_mask, threshold, frame_bits)
        else:
            self.inphase_sum = (self.inphase_sum + out_i) & MASK24
        if middle:
            self.midphase_held = self.midphase_sum
            self.midphase_sum = out_i & MASK24
        else:
            self.midphase_sum = (self.midphase_sum + out_i) & MASK24

        # delayed effects, in edge order
        if frame_item is not None:
            pending.append(frame_item)
        pending.append((edge + n_stages + WORD_LOW_DELAY, 1, word & MASK16))
        pending.append((edge + n_stages + WORD_HIGH_DELAY, 2, word >> 16, integrator >> LOOP_FRACTION_BITS))
        if status_item is not None:
            pending.append(status_item)
            pending.append((edge + n_stages + SYNC_COUNT_DELAY, 5, self.found))
        if bitsync_item is not None:
            pending.append(bitsync_item)

    def _visible_word(self, token, decimation):
        # The pending word of a symbol start at token k is written 7 sample
        # edges after that token. Only a word of 2^31 or more lets two starts
        # come on consecutive tokens and makes the choice matter.
        for start_token, word in reversed(self.pending_words):
            if (token - start_token) * decimation >= PENDING_WORD_DELAY:
                return word
        return self.pending_words[0][1]

    def _frame_bit(self, edge, bit, sync_word, sync_mask, threshold, frame_bits):
        n_stages = self.cic_stages
        self.shift = ((self.shift << 1) | bit) & MASK32
        frame_item = None
        status_item = None
        if self.in_frame:
            frame_item = (edge + n_stages + FRAME_BIT_DELAY, 0, bit ^ self.frame_polarity,
                          int(self.frame_count == 0), int(self.frame_count == frame_bits - 1))
            self.frame_count += 1
            if self.frame_count == frame_bits:
                self.in_frame = False
                self.search_count = 0
        elif self.search_count < 32:
            self.search_count += 1

        if not self.in_frame and self.search_count == 32:
            true_errors = bin((self.shift ^ sync_word) & sync_mask).count("1")
            inverted_errors = bin((~(self.shift ^ sync_word)) & sync_mask).count("1")
            if true_errors <= threshold or inverted_errors <= threshold:
                self.frame_polarity = 0 if true_errors <= threshold else 1
                self.in_frame = True
                self.frame_count = 0
                self.found = (self.found + 1) & MASK32
                self.frame_locked = 1
            else:
                self.frame_locked = 0
            status_item = (edge + n_stages + FRAME_STATUS_DELAY, 3, self.found, self.frame_polarity,
                           self.frame_locked)
        return frame_item, status_item


# ----------------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------------

def collect_frames(events):
    frames = []
    words = None
    word = 0
    count = 0
    for _, bit, first, last in events:
        if first:
            words = []
            word = 0
            count = 0
        if words is None:
            continue
        word = (word << 1) | bit
        count += 1
        if count == 32:
            words.append(word)
            word = 0
            count = 0
        if last:
            frames.append(words)
            words = None
    return frames


# ----------------------------------------------------------------------------
# Test signals
# ----------------------------------------------------------------------------

SAMPLE_RATE = 135.0e6
PHASE_UNITS_PER_RADIAN = 65536.0 / (2.0 * math.pi)


def frame_bits_of(frames, sync_word):
    bits = []
    for words in frames:
        for word in [sync_word] + list(words):
            bits.extend((word >> (31 - k)) & 1 for k in range(32))
    return bits


def bpsk_subcarrier(bits, count, subcarrier_hz, bit_rate_hz, rng):
    t = np.arange(count) / SAMPLE_RATE
    symbol = np.floor(t * bit_rate_hz + rng.uniform()).astype(np.int64)
    data = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)[symbol % len(bits)]
    return data * np.sin(2.0 * math.pi * subcarrier_hz * t + rng.uniform(0.0, 2.0 * math.pi))


def pm_baseband(components, noise_radians, rng):
    phase = sum(components) + rng.normal(0.0, noise_radians, len(components[0]))
    units = np.clip(np.round(phase * PHASE_UNITS_PER_RADIAN), -32768, 32767)
    return units.astype(np.int64).tolist()


def random_frames(count, frame_words, rng):
    return [[int(w) for w in rng.integers(0, 1 << 32, frame_words)] for _ in range(count)]


def matched_frames(received, sent):
    index = {tuple(words): k for k, words in enumerate(sent)}
    return [index.get(tuple(words), -1) for words in received]


def check_channel(name, model, samples, sent, minimum, subcarrier_hz):
    events = []
    tracked = round(subcarrier_hz / SAMPLE_RATE * 2.0 ** 32)
    errors = []
    chunk = 5000
    for start in range(0, len(samples), chunk):
        events += model.run(samples[start:start + chunk])
        errors.append((model.costas_freq - tracked + (1 << 31)) % (1 << 32) - (1 << 31))
    costas_error = round(sum(errors[len(errors) // 2:]) / len(errors[len(errors) // 2:]))
    received = collect_frames(events)
    matches = matched_frames(received, sent)
    good = sum(1 for k in matches if k >= 0)
    first_good = next((i for i, k in enumerate(matches) if k >= 0), len(matches))
    after_lock = matches[first_good:]
    in_order = all(b == a + 1 for a, b in zip(after_lock, after_lock[1:]))
    passed = good >= minimum and in_order and all(k >= 0 for k in after_lock)
    passed = passed and abs(costas_error) < tracked >> 12
    print("%-10s frames %3d good %3d first good %2d in order %s polarity %d lock %d sync %3d "
          "costas 0x%08x (mean error %+d) bitsync 0x%08x %s"
          % (name, len(received), good, first_good, in_order, model.polarity, model.frame_lock,
             model.sync_count, model.costas_freq, costas_error, model.bitsync_freq,
             "PASS" if passed else "FAIL"))
    return passed


def single_channel(count=300000, seed=1):
    rng = np.random.default_rng(seed)
    config = dict(DEFAULT_CONFIG)
    sent = random_frames(200, config["frame_words"], rng)
    bits = frame_bits_of(sent, config["sync_word"])
    subcarrier = SAMPLE_RATE / 4.0 * (1.0 + 40e-6)
    bit_rate = SAMPLE_RATE / 16.0 * (1.0 - 30e-6)
    samples = pm_baseband([1.0 * bpsk_subcarrier(bits, count, subcarrier, bit_rate, rng)], 0.05, rng)
    return check_channel("single", ChannelModel(**config), samples, sent, 50, subcarrier)


def four_channels(count=300000, seed=2):
    rng = np.random.default_rng(seed)
    components = []
    channels = []
    for k in range(4):
        subcarrier_word = (2 * k + 1) << 27
        config = dict(DEFAULT_CONFIG, sc_freq=subcarrier_word, cic_decimation_m1=7, cic_shift=10,
                      bitsync_kp_shift=23, bitsync_ki_shift=15,
                      frame_words=4 + k)
        sent = random_frames(200, config["frame_words"], rng)
        bits = frame_bits_of(sent, config["sync_word"])
        subcarrier = subcarrier_word / 2.0 ** 32 * SAMPLE_RATE * (1.0 + (k - 1.5) * 30e-6)
        bit_rate = SAMPLE_RATE / 32.0 * (1.0 + (k - 1.5) * 20e-6)
        components.append(0.5 * bpsk_subcarrier(bits, count, subcarrier, bit_rate, rng))
        channels.append((config, sent, subcarrier))
    samples = pm_baseband(components, 0.05, rng)
    passed = True
    for k, (config, sent, subcarrier) in enumerate(channels):
        passed &= check_channel("channel %d" % k, ChannelModel(**config), samples, sent, 25, subcarrier)
    return passed


# ----------------------------------------------------------------------------
# Sine table RTL
# ----------------------------------------------------------------------------

def sine_table_rtl():
    lines = [
        "// Generated by model/tmrx_channel_model.py --sine-table; do not edit",
        "// " + "=" * 76,
        "// tmrx_sine_table.sv : quarter-wave sine table, 256 entries",
        "// " + "=" * 76,
        "module tmrx_sine_table (",
        "  input  logic [7:0]  index,",
        "  output logic [12:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for k, v in enumerate(TABLE):
        lines.append("      8'd%-3d : value = 13'd%d;" % (k, v))
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    if sys.argv[1:] == ["--sine-table"]:
        sys.stdout.write(sine_table_rtl())
        sys.exit(0)
    ok = single_channel()
    ok &= four_channels()
    print("MODEL PASS" if ok else "MODEL FAIL")
    sys.exit(0 if ok else 1)
