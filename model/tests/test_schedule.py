"""Step schedule checks"""

import pytest

from model import schedule

STEP_CYCLES = 12
SLOTS = 12
REFRESH_CYCLES_GOAL = 1800


def hazards(order, latency=STEP_CYCLES, spacing=STEP_CYCLES):
    """Ordering faults of one slot issuing the steps in `order` every `spacing` cycles.

    Operands are read in the issue cycle, results and write-back reads happen in
    the last cycle of the step.
    """
    faults = []
    last_write = {}
    pending_late_reads = {}
    for position, address in enumerate(order):
        step = schedule.STEPS[address]
        reads, late_reads, writes = schedule.accesses(step)
        issue = position * spacing
        done = issue + latency - 1

        # check each word a step writes only once
        if len(writes) != len(set(writes)):
            faults.append(f"{position} {step.label}: word written twice")

        # check write-back reads against the same step's writes
        for word in late_reads & set(writes):
            faults.append(f"{position} {step.label}: {schedule.name(word)} read after its own write")

        # check reads see the last earlier write
        for word in reads:
            if word in last_write and last_write[word][0] >= issue:
                faults.append(f"{position} {step.label}: {schedule.name(word)} read in cycle {issue} "
                              f"before the write in cycle {last_write[word][0]}")
        for word in late_reads:
            if word in last_write and last_write[word][0] >= done:
                faults.append(f"{position} {step.label}: {schedule.name(word)} late read too early")

        # check no write overtakes an earlier step's write-back read
        for word in writes:
            if word in pending_late_reads and pending_late_reads[word] >= done:
                faults.append(f"{position} {step.label}: {schedule.name(word)} overwritten before use")
        for word in writes:
            last_write[word] = (done, position)
        for word in late_reads:
            pending_late_reads[word] = done
    return faults


def producers_missing(order, start_words):
    """Scratch and stored-angle reads that no earlier step of `order` produced."""
    missing = []
    produced = set(start_words)
    for address in order:
        step = schedule.STEPS[address]
        reads, late_reads, writes = schedule.accesses(step)
        needed = set(late_reads)
        for rotation in step.rotations:
            if rotation.source == schedule.ROT_REPLAY:
                needed.add(schedule.code(rotation.angle))
        for word in needed - produced:
            missing.append(f"{step.label}: {schedule.name(word)}")
        produced.update(writes)
    return missing


def test_step_counts():
    print("program lengths:", {key: length for key, (_, length) in schedule.PROGRAM.items()})
    assert schedule.PROGRAM["fold"][1] == 8
    for p in range(3):
        assert schedule.PROGRAM[f"pivot{p}"][1] == 5
    assert schedule.PROGRAM["decompose"][1] == 16
    assert schedule.PROGRAM["rebuild"][1] == 16
    assert len(schedule.refresh_steps(1, 1, False)) == 38
    assert len(schedule.refresh_steps(1, 1, True)) == 70


def test_step_resources():
    for step in schedule.STEPS:
        assert len(step.rotations) <= schedule.N_ROT, step.label
        for rotation in step.rotations:
            assert len(rotation.operands) == 4 and len(rotation.destinations) == 4
            if rotation.source in (schedule.ROT_FOLLOW_NEG, schedule.ROT_FOLLOW_POS):
                assert step.vec_kind != schedule.VEC_OFF, f"{step.label}: follow without vectoring"
    rows = schedule.table()
    assert all(len(row) == len(schedule.COLUMNS) for row in rows)
    assert all(0 <= value < 64 for row in rows for value in row)


@pytest.mark.parametrize("rows,sweeps,reorth", [(1, 1, False), (1, 1, True), (4, 2, True), (2, 2, False)])
def test_hazards_at_step_spacing(rows, sweeps, reorth):
    order = schedule.refresh_steps(rows, sweeps, reorth)
    faults = hazards(order)
    print(f"{rows} rows, {sweeps} sweeps, reorth {reorth}: {len(order)} steps, {len(faults)} faults")
    assert faults == []


def test_hazard_check_catches_long_step():
    faults = hazards(schedule.refresh_steps(1, 1, False), latency=STEP_CYCLES + 1)
    print(f"13-cycle step: {len(faults)} faults, first: {faults[0]}")
    assert faults


def test_scratch_and_angles_produced_in_time():
    order = schedule.refresh_steps(1, 2, True)
    assert producers_missing(order, []) == []

    # the rebuild alone has no stored angles to replay
    assert producers_missing(schedule.program_steps("rebuild"), [])


def test_refresh_cycles_budget():
    steps_per_refresh = (schedule.PROGRAM["fold"][1] + 5 * len(schedule.SWEEP_PIVOTS)
                         + (schedule.PROGRAM["decompose"][1] + schedule.PROGRAM["rebuild"][1]) / 16)
    cycles = 32 * steps_per_refresh * STEP_CYCLES / SLOTS
    print(f"average steps per refresh {steps_per_refresh}, refresh cycles {cycles:.0f}")
    assert steps_per_refresh == 40
    assert cycles <= REFRESH_CYCLES_GOAL


def test_table_prints():
    text = schedule.format_table()
    assert "pivot1.p1" in text and "rebuild0" in text
    assert len(schedule.format_integer_table().splitlines()) == len(schedule.STEPS) + 1
