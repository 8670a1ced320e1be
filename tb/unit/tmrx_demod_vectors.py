#!/usr/bin/env python3
# ============================================================================
# tmrx_demod_vectors.py : cycle vectors for the tmrx_demod unit bench
# ============================================================================
#
# python3 tb/unit/tmrx_demod_vectors.py OUTPUT [SEED] [CLOSED_CYCLES] [RANDOM_CYCLES]
# One line per clk_core edge: reset, inputs, then the outputs after the edge.

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import tmrx_top_model as model  # noqa: E402


def line(demod, reset, i, q, valid, apply_taken):
    inputs = "%d %04x %04x %d %d %08x %04x %04x %04x %d %d %x %04x" % (
        reset, i & 0x3FFF, q & 0x3FFF, valid, apply_taken, demod.freq_base,
        demod.loop_kp, demod.loop_ki, demod.loop_kii, demod.loop_close,
        demod.bb_select, demod.lock_window, demod.lock_threshold)
    outputs = "%08x %d %04x %d %d %04x %04x %08x" % demod.outputs()
    return inputs + " " + outputs


def main():
    output = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    closed_cycles = int(sys.argv[3]) if len(sys.argv) > 3 else 30000
    random_cycles = int(sys.argv[4]) if len(sys.argv) > 4 else 100000
    generator = random.Random(seed)
    rows = []

    # closed loop at the default gains
    gains = model.loop_gains(20.0e3, 135.0e6)
    run = model.closed_loop(closed_cycles, 135.0e6, *gains, carrier_offset_hz=30.0e3,
                            doppler_rate_hz_per_s=2.0e6, noise_rms=400.0, lock_window=8,
                            seed=seed)
    demod = model.TmrxDemod()
    demod.loop_kp, demod.loop_ki, demod.loop_kii = gains
    demod.loop_close = 1
    demod.lock_window = 8
    demod.lock_threshold = 0x3000
    for m in range(closed_cycles):
        demod.step(run["dc_i"][m], run["dc_q"][m], 1)
        rows.append(line(demod, 0, run["dc_i"][m], run["dc_q"][m], 1, 0))

    # random samples, gaps, applies and resets
    demod.reset()
    rows.append(line(demod, 1, 0, 0, 0, 0))
    apply_next = 0
    for _ in range(random_cycles):
        apply_taken = apply_next
        apply_next = 0
        if generator.random() < 1 / 1500:
            demod.freq_base = generator.getrandbits(32)
            if generator.random() < 0.4:
                bandwidth = generator.choice([1.0e3, 1.0e4, 2.0e4, 1.0e5])
                demod.loop_kp, demod.loop_ki, demod.loop_kii = model.loop_gains(bandwidth, 135.0e6)
            else:
                demod.loop_kp = model.gain_field(generator.getrandbits(11), generator.choice([0, 1, 31, generator.getrandbits(5)]))
                demod.loop_ki = model.gain_field(generator.getrandbits(11), generator.choice([0, 31, generator.getrandbits(5)]))
                demod.loop_kii = model.gain_field(generator.getrandbits(11), generator.choice([0, 31, generator.getrandbits(5)]))
            demod.loop_close = int(generator.random() < 0.8)
            demod.bb_select = generator.getrandbits(1)
            demod.lock_window = generator.choice([0, 1, 2, 3, 5, 8, 10, generator.getrandbits(4)])
            demod.lock_threshold = generator.getrandbits(16)
            apply_next = 1
        if generator.random() < 1 / 40000:
            demod.reset()
            rows.append(line(demod, 1, 0, 0, 0, 0))
            continue
        kind = generator.random()
        if kind < 0.1:
            i = generator.choice([-8192, 8191, 0, -1, 1])
            q = generator.choice([-8192, 8191, 0, -1, 1])
        elif kind < 0.3:
            i = generator.randint(-40, 40)
            q = generator.randint(-40, 40)
        else:
            i = generator.randint(-8192, 8191)
            q = generator.randint(-8192, 8191)
        valid = int(generator.random() < 0.75)
        demod.step(i, q, valid, apply_taken)
        rows.append(line(demod, 0, i, q, valid, apply_taken))

    with open(output, "w") as handle:
        handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
