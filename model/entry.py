"""Entry-level reference model"""

import numpy as np

from model import engine

ENTRIES = 1024
REORTH_COUNT = 15


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def pack_row(station, tone, generation, samples):
    """Samples are (re, im) pairs of x0 to x3."""
    word = 0
    for k, (real, imag) in enumerate(samples):
        word |= (real & 0xFFFF) << (32 * k)
        word |= (imag & 0xFFFF) << (32 * k + 16)
    tag = (station << 13) | (tone << 2) | generation
    return word | (tag << 128)


def unpack_row(word):
    samples = [signed(word >> (16 * k), 16) for k in range(8)]
    tag = (word >> 128) & 0xFFFF
    return tag >> 13, (tag >> 2) & 0x7FF, tag & 3, samples


def pack_output(v_words, station, tone, generation):
    word = 0
    for k in range(16):
        word |= (int(v_words[2 * k]) & 0xFFF) << (24 * k)
        word |= (int(v_words[2 * k + 1]) & 0xFFF) << (24 * k + 12)
    tag = (station << 13) | (tone << 2) | generation
    return word | (tag << 384)


def unpack_output(word):
    """Return (V as a 4x4 complex array in units of 1.0, station, tone, generation)."""
    v = np.zeros((4, 4), dtype=complex)
    for k in range(16):
        real = signed(word >> (24 * k), 12)
        imag = signed(word >> (24 * k + 12), 12)
        v[k // 4, k % 4] = complex(real, imag) / 1024
    tag = (word >> 384) & 0xFFFF
    return v, tag >> 13, (tag >> 2) & 0x7FF, tag & 3


def identity_v_words():
    words = np.zeros(32, dtype=np.int64)
    for k in range(4):
        words[10 * k] = 1024
    return words


def next_generation(generation):
    return 2 if generation == 1 else 1


class Entry:
    """One entry as the RAMs hold it, from the post-reset clear on."""

    def __init__(self, index):
        self.index = index
        self.station = index >> 7
        self.group = index & 127
        self.r_words = np.zeros(16, dtype=np.int64)
        self.v_words = identity_v_words()
        self.refresh_count = 0
        self.generation = 0
        self.outputs = 0

    def clear_output(self):
        return pack_output(self.v_words, self.station, self.group << 4, 0)

    def factor_bits(self):
        """The 256-bit R word with the refresh count in bit 15 of the diagonal words."""
        word = 0
        for k in range(16):
            value = int(self.r_words[k]) & 0xFFFF
            if k < 4:
                value |= ((self.refresh_count >> k) & 1) << 15
            word |= value << (16 * k)
        return word

    def v_matrix(self):
        words = self.v_words
        return (words[0::2] + 1j * words[1::2]).reshape(4, 4) / 1024

    def refresh(self, rows, ff_shift, sweeps, reorth_enabled=True):
        """Fold the rows (144-bit words, in order), sweep, write back; return the output."""
        samples = np.zeros((len(rows), 8), dtype=np.int64)
        tone = 0
        for n, row in enumerate(rows):
            station, tone, generation, values = unpack_row(row)
            if station != self.station or tone >> 4 != self.group:
                raise ValueError(f"row for station {station} tone {tone} sent to entry {self.index}")
            samples[n] = values
        words = np.zeros(engine.WORDS, dtype=np.int64)
        words[0:16] = self.r_words
        words[16:48] = self.v_words
        captured = np.zeros(17, dtype=np.int64)
        reorth = reorth_enabled and self.refresh_count == REORTH_COUNT
        engine.refresh_slot(words, samples, len(rows), ff_shift, sweeps, reorth,
                            engine.TABLE, engine.STARTS, engine.SWEEP, captured)
        if reorth:
            self.r_words = captured[0:16].copy()
        else:
            self.r_words = words[0:16].copy()
        self.v_words = words[16:48].copy()
        self.refresh_count = (self.refresh_count + 1) & 15
        self.generation = next_generation(self.generation)
        self.outputs += 1
        return pack_output(self.v_words, self.station, tone, self.generation)
