"""Closed-loop run of one entry"""

import random

import numpy as np

from model import engine
from model.cordic import jit, saturate

DEFAULT_SEED = 20240611


@jit
def next_random(state):
    return (state * 1103515245 + 12345) & 0x7FFFFFFF


@jit
def unitary_error(words):
    """Largest |(V^H V - I)[i][j]| with V in units of 1.0."""
    worst = 0.0
    for i in range(4):
        for j in range(4):
            real = 0.0
            imag = 0.0
            for r in range(4):
                ar = words[16 + 2 * (4 * r + i)] / 1024.0
                ai = words[17 + 2 * (4 * r + i)] / 1024.0
                br = words[16 + 2 * (4 * r + j)] / 1024.0
                bi = words[17 + 2 * (4 * r + j)] / 1024.0
                real += ar * br + ai * bi
                imag += ar * bi - ai * br
            if i == j:
                real -= 1.0
            error = np.sqrt(real * real + imag * imag)
            if error > worst:
                worst = error
    return worst


@jit
def measure_row(h_real, h_imag, row, words, noise, state, samples):
    """Row `row` of the channel seen through the current V, plus uniform noise."""
    for k in range(4):
        real = 0
        imag = 0
        for j in range(4):
            vr = words[16 + 2 * (4 * j + k)]
            vi = words[17 + 2 * (4 * j + k)]
            real += h_real[row, j] * vr - h_imag[row, j] * vi
            imag += h_real[row, j] * vi + h_imag[row, j] * vr
        state = next_random(state)
        real = ((real + 512) >> 10) + (state >> 8) % (2 * noise + 1) - noise
        state = next_random(state)
        imag = ((imag + 512) >> 10) + (state >> 8) % (2 * noise + 1) - noise
        samples[0, 2 * k] = saturate(real, -32768, 32767)
        samples[0, 2 * k + 1] = saturate(imag, -32768, 32767)
    return state


@jit
def run(h_real, h_imag, words, refreshes, ff_shift, sweeps, reorth_enabled, noise, seed,
        table, starts, sweep, trace, trace_every):
    """Refresh one entry `refreshes` times, one row each, from the slot words given.

    Returns (largest unitary error, refresh where it occurred, final error);
    trace[k] gets the largest error over refreshes k*trace_every to (k+1)*trace_every-1.
    """
    samples = np.zeros((1, 8), dtype=np.int64)
    captured = np.zeros(17, dtype=np.int64)
    state = seed
    count = 0
    worst = 0.0
    worst_at = -1
    error = 0.0
    for n in range(refreshes):
        state = measure_row(h_real, h_imag, n % 4, words, noise, state, samples)
        reorth = reorth_enabled and count == 15
        engine.refresh_slot(words, samples, 1, ff_shift, sweeps, reorth, table, starts, sweep,
                            captured)
        if reorth:
            for k in range(16):
                words[k] = captured[k]
        count = (count + 1) & 15

        error = unitary_error(words)
        if error > worst:
            worst = error
            worst_at = n
        slot = n // trace_every
        if slot < trace.shape[0] and error > trace[slot]:
            trace[slot] = error
    return worst, worst_at, error


def random_channel(seed, amplitude=5000):
    """A 4x4 complex channel, each part the sum of three uniform integers (about `amplitude` RMS).

    Only Random.random() is used, because its sequence is fixed across Python versions.
    """
    source = random.Random(seed)
    parts = np.zeros((2, 4, 4), dtype=np.int64)
    for index in np.ndindex(2, 4, 4):
        parts[index] = sum(int(source.random() * (2 * amplitude + 1)) - amplitude for _ in range(3))
    return parts[0], parts[1]


def drift_run(refreshes, ff_shift=4, sweeps=1, reorth_enabled=True, noise=16,
              seed=DEFAULT_SEED, trace_every=None):
    h_real, h_imag = random_channel(seed)
    if trace_every is None:
        trace_every = max(1, refreshes // 100)
    trace = np.zeros((refreshes + trace_every - 1) // trace_every)
    words = np.zeros(engine.WORDS, dtype=np.int64)
    for k in range(4):
        words[16 + 10 * k] = 1024
    worst, worst_at, final = run(h_real, h_imag, words, refreshes, ff_shift, sweeps,
                                 reorth_enabled, noise, seed & 0x7FFFFFFF, engine.TABLE,
                                 engine.STARTS, engine.SWEEP, trace, trace_every)
    return worst, worst_at, final, trace, words


if __name__ == "__main__":
    import sys
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 1000
    worst, worst_at, final, _, words = drift_run(count)
    print(f"refreshes {count} worst {worst!r} at {worst_at} final {final!r}")
    print("words " + " ".join(str(value) for value in words[0:48]))
