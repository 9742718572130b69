"""Sweep pivot checks"""

import math

import numpy as np
import pytest

from model import engine, schedule

TURN = 1 << 20
OFF_DIAGONAL = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def rotation(angle):
    return np.array([[math.cos(angle), -math.sin(angle)], [math.sin(angle), math.cos(angle)]])


def pivot_angles(a, b, d):
    """Left and right angles of the pivot, whether the values swap, and the two values."""
    alpha = math.atan2(b, d - a)
    beta = math.atan2(b, d + a)
    swap = alpha - beta > math.pi / 2
    shift = math.pi / 2 if swap else 0.0
    right = (alpha - beta) / 2 - shift
    left = (alpha + beta) / 2 - shift
    m1 = math.hypot(d - a, b)
    m2 = math.hypot(d + a, b)
    return left, right, swap, (m2 + m1) / 2, (m2 - m1) / 2


def test_pivot_formulas_in_floating_point():
    generator = np.random.default_rng(3)
    worst = 0.0
    for trial in range(20000):
        a, d = generator.uniform(0, 1, 2)
        b = generator.uniform(0, 1) * [1.0, 1e-3, 0.0][trial % 3]
        left, right, swap, larger, smaller = pivot_angles(a, b, d)
        block = np.array([[a, b], [0.0, d]])

        # rotate rows by +left and columns by +right, then exchange
        result = rotation(left) @ block @ rotation(-right)
        result = result[::-1, ::-1]
        expected = np.diag([smaller, larger] if swap else [larger, smaller])
        worst = max(worst, np.abs(result - expected).max())
        assert abs(right) <= math.pi / 4 + 1e-12
    print(f"2x2 pivot: largest error {worst:.1e}")
    assert worst < 1e-12


def make_words(r, v):
    words = np.zeros(engine.WORDS, dtype=np.int64)
    for k in range(4):
        words[k] = int(round(r[k, k].real))
    for n, (i, j) in enumerate(OFF_DIAGONAL):
        words[4 + 2 * n] = int(round(r[i, j].real))
        words[5 + 2 * n] = int(round(r[i, j].imag))
    for k in range(16):
        words[16 + 2 * k] = int(round(v[k // 4, k % 4].real * 1024))
        words[17 + 2 * k] = int(round(v[k // 4, k % 4].imag * 1024))
    return words


def r_matrix(words):
    r = np.zeros((4, 4), dtype=complex)
    for k in range(4):
        r[k, k] = words[k]
    for n, (i, j) in enumerate(OFF_DIAGONAL):
        r[i, j] = complex(words[4 + 2 * n], words[5 + 2 * n])
    return r


def v_matrix(words):
    return (words[16:48:2] + 1j * words[17:48:2]).reshape(4, 4) / 1024


def random_state(generator, scale):
    r = np.triu(generator.normal(size=(4, 4)) + 1j * generator.normal(size=(4, 4))) * scale
    for k in range(4):
        r[k, k] = abs(r[k, k])
    q, _ = np.linalg.qr(generator.normal(size=(4, 4)) + 1j * generator.normal(size=(4, 4)))
    return r, q


class Runner:
    def __init__(self, words):
        self.words = words
        self.captured = np.zeros(17, dtype=np.int64)
        self.directions = np.zeros(16, dtype=np.int64)
        self.replay = np.zeros(16, dtype=np.int64)
        self.pending_word = np.zeros(64, dtype=np.int64)
        self.pending_value = np.zeros(64, dtype=np.int64)

    def step(self, address, ff_shift=4):
        engine.run_step(self.words, engine.TABLE[address], ff_shift, self.captured, self.directions,
                        self.replay, self.pending_word, self.pending_value)

    def pivot(self, p):
        start = schedule.PROGRAM[f"pivot{p}"][0]
        self.step(start)
        after_phase = self.words.copy()
        for address in range(start + 1, start + 5):
            self.step(address)
        return after_phase


def exchange(matrix, p):
    order = list(range(4))
    order[p], order[p + 1] = order[p + 1], order[p]
    return order


@pytest.mark.parametrize("scale", [30.0, 800.0, 6000.0])
def test_pivot_keeps_r_triangular(scale):
    """The float image of every pivot, with the integer angles, matches the integer R and V."""
    generator = np.random.default_rng(int(scale))
    worst_lower = 0.0
    worst_r = 0.0
    worst_v = 0.0
    for trial in range(300):
        r, v = random_state(generator, scale)
        runner = Runner(make_words(r, v))
        for p in schedule.SWEEP_PIVOTS:
            q = p + 1
            after_phase = runner.pivot(p)
            r_before = r_matrix(after_phase)
            v_before = v_matrix(after_phase)
            assert after_phase[schedule.WORD_CODE[f"r{p}{q}.im"]] == 0

            # apply the stored angles in floating point
            right = runner.words[schedule.RIGHT] * 2 * math.pi / TURN
            left = runner.words[schedule.LEFT] * 2 * math.pi / TURN
            rows = np.eye(4)
            rows[p:q + 1, p:q + 1] = rotation(left)
            columns = np.eye(4)
            columns[p:q + 1, p:q + 1] = rotation(-right)
            order = exchange(r_before, p)
            r_float = (rows @ r_before @ columns)[order][:, order]
            v_float = (v_before @ columns)[:, order]

            r_after = r_matrix(runner.words)
            norm = np.abs(r_before).max()
            worst_lower = max(worst_lower, np.abs(np.tril(r_float, -1)).max() / (1 + 1e-4 * norm))
            worst_r = max(worst_r, np.abs(r_float - r_after).max() / (1 + 1e-4 * norm))
            worst_v = max(worst_v, np.abs(v_float - v_after(runner)).max())
    # errors are in units of one LSB plus 1e-4 of the largest word
    print(f"scale {scale}: lower terms {worst_lower:.2f}, R error {worst_r:.2f}, "
          f"V error {worst_v * 1024:.2f} LSB")
    assert worst_lower < 1.0
    assert worst_r < 1.5
    assert worst_v < 2.5 / 1024


def v_after(runner):
    return v_matrix(runner.words)


def test_sweeps_converge_and_column_order():
    """R close to diagonal: one sweep reverses the columns, two restore them."""
    generator = np.random.default_rng(7)
    diagonal = np.array([9000.0, 5000.0, 2500.0, 700.0])
    r = np.diag(diagonal).astype(complex)
    for i, j in OFF_DIAGONAL:
        r[i, j] = complex(*generator.normal(size=2)) * 40
    v = np.eye(4)
    runner = Runner(make_words(r, v))
    exact = np.linalg.svd(r, compute_uv=False)

    for sweep in range(2):
        for p in schedule.SWEEP_PIVOTS:
            runner.pivot(p)
        r_after = r_matrix(runner.words)
        magnitudes = np.abs(v_matrix(runner.words))
        columns = [int(np.argmax(magnitudes[:, k])) for k in range(4)]
        off = np.abs(np.triu(r_after, 1)).max()
        print(f"sweep {sweep + 1}: diagonal {r_after.diagonal().real}, largest off-diagonal {off:.0f}, "
              f"V column k holds original column {columns}")
        assert columns == ([3, 2, 1, 0] if sweep == 0 else [0, 1, 2, 3])
    assert np.allclose(sorted(r_after.diagonal().real), sorted(exact), atol=3)
    assert off <= 2


def test_singular_values_of_random_r():
    generator = np.random.default_rng(11)
    worst = 0.0
    for trial in range(50):
        r, _ = random_state(generator, 2000.0)
        runner = Runner(make_words(r, np.eye(4)))
        exact = np.linalg.svd(r_matrix(runner.words), compute_uv=False)
        for sweep in range(4):
            for p in schedule.SWEEP_PIVOTS:
                runner.pivot(p)
        found = np.sort(runner.words[0:4])[::-1]
        worst = max(worst, np.abs(found - exact).max() / exact[0])
    print(f"four sweeps: singular values within {worst:.1e} of the largest")
    assert worst < 1e-3
