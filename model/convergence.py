"""Closed-loop convergence of V to the channel's right singular vectors"""

import sys

import numpy as np

from model import engine
from model.closed_loop import DEFAULT_SEED, measure_row, random_channel

CHANNELS = 20
REFRESHES = 512
SETTLED = 256
TARGET = 0.1


def v_matrix(words):
    v = np.zeros((4, 4), dtype=complex)
    for r in range(4):
        for c in range(4):
            v[r, c] = complex(words[16 + 2 * (4 * r + c)], words[17 + 2 * (4 * r + c)]) / 1024.0
    return v


def off_diagonal(h, v):
    """Off-diagonal part of (H V)^H (H V) against the whole, in Frobenius norm: 0 when V
    holds the right singular vectors of H."""
    gram = (h @ v).conj().T @ (h @ v)
    off = gram - np.diag(np.diag(gram))
    return float(np.linalg.norm(off) / np.linalg.norm(gram))


def closed_loop(seed, ff_shift, sweeps, noise=16):
    """Errors after each refresh of one entry from the post-reset state (R = 0, V = I), one row
    a refresh, cycling through the channel's rows, with the re-orthonormalization pass."""
    h_real, h_imag = random_channel(seed)
    h = h_real + 1j * h_imag
    words = np.zeros(engine.WORDS, dtype=np.int64)
    for k in range(4):
        words[16 + 10 * k] = 1024
    samples = np.zeros((1, 8), dtype=np.int64)
    captured = np.zeros(17, dtype=np.int64)
    state = seed & 0x7FFFFFFF
    errors = []
    for n in range(REFRESHES):
        state = measure_row(h_real, h_imag, n % 4, words, noise, state, samples)
        reorth = n % 16 == 15
        engine.refresh_slot(words, samples, 1, ff_shift, sweeps, reorth, engine.TABLE,
                            engine.STARTS, engine.SWEEP, captured)
        if reorth:
            words[:16] = captured[:16]
        errors.append(off_diagonal(h, v_matrix(words)))
    return errors


def main():
    print(f"Convergence: {CHANNELS} channels, {REFRESHES} refreshes from R = 0 and V = I, "
          f"settled error over the last {REFRESHES - SETTLED}")
    print(f"m  sweeps  settled median  settled worst  refreshes to stay under {TARGET} (median, worst)")
    for ff_shift in range(8):
        for sweeps in (1, 2):
            settled = []
            reached = []
            for channel in range(CHANNELS):
                errors = closed_loop(DEFAULT_SEED + channel, ff_shift, sweeps)
                settled.append(max(errors[SETTLED:]))
                above = [n for n, error in enumerate(errors) if error >= TARGET]
                reached.append(above[-1] + 1 if above else 0)
            reached.sort()
            worst = "never" if reached[-1] >= REFRESHES else str(reached[-1])
            median = "never" if reached[CHANNELS // 2] >= REFRESHES else str(reached[CHANNELS // 2])
            print(f"{ff_shift}  {sweeps}       {np.median(settled):.3f}           {max(settled):.3f}"
                  f"          {median}, {worst}")
            sys.stdout.flush()


if __name__ == "__main__":
    main()
