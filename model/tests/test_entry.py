"""Entry-level model checks"""

import numpy as np

from model import engine, schedule
from model.entry import Entry, pack_row, unpack_row, unpack_output
from model.tests.test_pivot import Runner, make_words, r_matrix, random_state


def fixed_rows(count, station, group, seed=5):
    generator = np.random.default_rng(seed)
    rows = []
    for n in range(count):
        samples = [tuple(int(v) for v in generator.integers(-9000, 9000, 2)) for _ in range(4)]
        rows.append((station, (group << 4) | (n & 15), samples))
    return rows


def test_row_and_output_fields():
    samples = [(-1, 2), (32767, -32768), (100, -100), (0, 5)]
    word = pack_row(5, 0x5A3, 2, samples)
    station, tone, generation, values = unpack_row(word)
    assert (station, tone, generation) == (5, 0x5A3, 2)
    assert values == [v for pair in samples for v in pair]
    assert word >> 141 == 5 and (word >> 128) & 3 == 2

    entry = Entry(3 * 128 + 77)
    v, station, tone, generation = unpack_output(entry.clear_output())
    assert (station, tone, generation) == (3, 77 << 4, 0)
    assert np.array_equal(v, np.eye(4))


def test_generation_and_tag():
    entry = Entry(2 * 128 + 9)
    generations = []
    for station, tone, samples in fixed_rows(5, 2, 9):
        output = entry.refresh([pack_row(station, tone, entry.generation, samples)], 4, 1)
        _, out_station, out_tone, generation = unpack_output(output)
        assert (out_station, out_tone) == (station, tone)
        generations.append(generation)
    print("generations:", generations)
    assert generations == [1, 2, 1, 2, 1]


def test_tag_names_last_row_folded():
    entry = Entry(7)
    rows = [pack_row(0, (7 << 4) | low, 0, samples) for _, low, samples in
            [(0, 3, fixed_rows(1, 0, 7)[0][2]), (0, 12, fixed_rows(1, 0, 7, seed=6)[0][2])]]
    _, _, tone, _ = unpack_output(entry.refresh(rows, 4, 1))
    assert tone == (7 << 4) | 12


def test_refresh_count_and_reorth_schedule():
    """The pass runs on refreshes 16 and 32 only, and R leaves the slot before it."""
    with_pass = Entry(1)
    without_pass = Entry(1)
    differences = []
    for n, (station, tone, samples) in enumerate(fixed_rows(34, 0, 1)):
        row = pack_row(station, tone, with_pass.generation, samples)
        with_pass.refresh([row], 4, 1)
        without_pass.refresh([row], 4, 1, reorth_enabled=False)
        assert np.array_equal(with_pass.r_words, without_pass.r_words) or n >= 16
        if not np.array_equal(with_pass.v_words, without_pass.v_words):
            differences.append(n + 1)
        count = with_pass.refresh_count
        assert count == (n + 1) % 16
        bits = with_pass.factor_bits()
        assert sum(((bits >> (16 * c + 15)) & 1) << c for c in range(4)) == count
    print("V first differs at refresh", differences[0])
    assert differences[0] == 16

    # check the pass ran on refresh 32 as well
    again = Entry(1)
    for n, (station, tone, samples) in enumerate(fixed_rows(34, 0, 1)):
        again.refresh([pack_row(station, tone, again.generation, samples)], 4, 1,
                      reorth_enabled=(n == 15 or n == 31))
    assert np.array_equal(again.v_words, with_pass.v_words)


def test_reorth_keeps_v_and_makes_it_unitary():
    generator = np.random.default_rng(4)
    worst_change = 0.0
    for trial in range(20):
        _, q = random_state(generator, 1.0)

        # add drift of a few LSB to a unitary V
        v = q + (generator.normal(size=(4, 4)) + 1j * generator.normal(size=(4, 4))) * 3 / 1024
        runner = Runner(make_words(np.zeros((4, 4)), v))
        runner.words[0:16] = np.arange(16) * 100
        before = runner.words[16:48].copy()
        start, length = schedule.PROGRAM["decompose"]
        for address in range(start, start + 32):
            runner.step(address)
        assert runner.captured[16] == 1
        assert np.array_equal(runner.captured[0:16], np.arange(16) * 100)
        after = (runner.words[16:48:2] + 1j * runner.words[17:48:2]).reshape(4, 4) / 1024
        old = (before[0::2] + 1j * before[1::2]).reshape(4, 4) / 1024
        error = np.abs(after.conj().T @ after - np.eye(4)).max()
        worst_change = max(worst_change, np.abs(after - old).max())
        assert error < 4e-3
    print(f"largest change of a term by the pass {worst_change * 1024:.1f} LSB")
    assert worst_change < 20 / 1024


def test_fold_accumulates_with_forgetting():
    generator = np.random.default_rng(9)
    for ff_shift in (0, 2, 4, 7):
        r, _ = random_state(generator, 3000.0)
        runner = Runner(make_words(r, np.eye(4)))
        r_start = r_matrix(runner.words)
        x = generator.integers(-20000, 20000, 8)
        runner.words[schedule.X_FIRST:schedule.X_FIRST + 8] = (x + 16) >> 5
        row = ((x[0::2] + 16) >> 5) + 1j * ((x[1::2] + 16) >> 5)
        start, length = schedule.PROGRAM["fold"]
        for address in range(start, start + length):
            runner.step(address, ff_shift)
        lam = 1 - 2.0 ** -ff_shift
        expected = lam ** 2 * r_start.conj().T @ r_start + np.outer(row.conj(), row)
        r_after = r_matrix(runner.words)
        found = r_after.conj().T @ r_after
        error = np.abs(found - expected).max() / np.abs(expected).max()
        print(f"m = {ff_shift}: R^H R error {error:.1e}")
        assert error < 2e-3
        assert np.all(runner.words[schedule.X_FIRST:schedule.X_FIRST + 8] == 0)
        assert np.all(runner.words[0:4] >= 0)


def test_r_bound_with_full_scale_rows():
    """At m = 7 a full-scale row stream keeps every R word below 0.71 of full scale."""
    entry = Entry(0)
    samples = [(32767, -32767), (-32767, -32767), (32767, 32767), (-32767, 32767)]
    largest = 0
    for n in range(1500):
        entry.refresh([pack_row(0, 0, entry.generation, samples)], 7, 1)
        largest = max(largest, int(np.abs(entry.r_words).max()))
    bound = 8 ** 0.5 * 32767 / 32 / (1 - (1 - 2 ** -7) ** 2) ** 0.5
    print(f"largest R word {largest}, bound {bound:.0f}")
    assert largest <= bound
