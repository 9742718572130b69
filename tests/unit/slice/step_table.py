#!/usr/bin/env python3
"""Step table check"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import schedule  # noqa: E402

PACKAGE = ROOT / "rtl" / "svd_pkg.sv"
SEQUENCER = ROOT / "rtl" / "sweep_seq.sv"

VEC_KINDS = ["VEC_OFF", "VEC_WORD", "VEC_DIFF", "VEC_SUM"]
ROT_SOURCES = ["ROT_OFF", "ROT_FOLLOW_NEG", "ROT_FOLLOW_POS", "ROT_REPLAY"]
MODES = ["MODE_PAIR", "MODE_PHASE"]
ACTIONS = ["ACT_NONE", "ACT_FORM", "ACT_V_IDENTITY", "ACT_WRITE_R"]
VEC_FIELDS = 10
ROT_FIELDS = 11


def word(code):
    if code == schedule.NONE:
        return "NONE"
    return schedule.WORD_NAMES[code].upper().replace(".", "_")


def emit():
    for address, (step, row) in enumerate(zip(schedule.STEPS, schedule.table())):
        vec = row[:VEC_FIELDS]
        fields = [VEC_KINDS[vec[0]]] + [word(code) for code in vec[1:8]]
        fields += [f"1'b{vec[8]}", ACTIONS[vec[9]]]
        print(f"      // {step.label}")
        print(f"      6'd{address}: begin")
        print(f"        step.vec = {{{', '.join(fields)}}};")
        for n in range(schedule.N_ROT):
            rot = row[VEC_FIELDS + n * ROT_FIELDS:VEC_FIELDS + (n + 1) * ROT_FIELDS]
            if rot[0] == schedule.ROT_OFF:
                continue
            inputs = ", ".join(word(code) for code in rot[3:7])
            outputs = ", ".join(word(code) for code in rot[7:11])
            print(f"        step.rot[{n}] = {{{ROT_SOURCES[rot[0]]}, {MODES[rot[1]]}, {word(rot[2])}, "
                  f"{{{inputs}}}, {{{outputs}}}}};")
        print("      end")


def package_constants():
    constants = {}
    pattern = re.compile(r"localparam\s+\w+(?:\s*\[[^\]]*\])?\s+(\w+)\s*=\s*(\d+)'d(\d+);")
    for match in pattern.finditer(PACKAGE.read_text()):
        constants[match.group(1)] = int(match.group(3))
    pattern = re.compile(r"localparam\s+logic\s+(\w+)\s*=\s*1'b([01]);")
    for match in pattern.finditer(PACKAGE.read_text()):
        constants[match.group(1)] = int(match.group(2))
    return constants


def value(token, constants):
    token = token.strip()
    if token.startswith("1'b"):
        return int(token[3:])
    return constants[token]


def flatten(text):
    tokens = [token.lstrip("'") for token in re.split(r"[{},\s]+", text)]
    return [token for token in tokens if token]


def read_rtl_table():
    constants = package_constants()
    text = SEQUENCER.read_text()
    start = text.index("case (address)", text.index("// Step table"))
    text = text[start:text.index("endcase", start)]
    rows = {}
    address = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"6'd(\d+): begin", line)
        if match:
            address = int(match.group(1))
            rows[address] = [None] * VEC_FIELDS
            for n in range(schedule.N_ROT):
                rows[address] += [0, 0, schedule.NONE] + [schedule.NONE] * 8
            continue
        match = re.match(r"step\.vec = (.*);", line)
        if match:
            tokens = flatten(match.group(1))
            rows[address][:VEC_FIELDS] = [value(token, constants) for token in tokens]
            continue
        match = re.match(r"step\.rot\[(\d)\] = (.*);", line)
        if match:
            n = int(match.group(1))
            tokens = flatten(match.group(2))
            base = VEC_FIELDS + n * ROT_FIELDS
            rows[address][base:base + ROT_FIELDS] = [value(token, constants) for token in tokens]
    return [rows[address] for address in sorted(rows)]


def write_conflicts(table):
    """Words that two sources of one step write. The RTL ORs its write sources,
    where the model lets the last one win, so every step must write a word once."""
    conflicts = []
    for address, row in enumerate(table):
        words = []
        if row[0] != schedule.VEC_OFF:
            words += [code for code in row[4:8] if code != schedule.NONE]
            if row[9] == schedule.ACT_FORM:
                words += [row[1], row[2], schedule.RIGHT, schedule.LEFT]
        for n in range(schedule.N_ROT):
            rot = row[VEC_FIELDS + n * ROT_FIELDS:VEC_FIELDS + (n + 1) * ROT_FIELDS]
            if rot[0] != schedule.ROT_OFF:
                words += [code for code in rot[7:11] if code != schedule.NONE]
        if row[9] == schedule.ACT_V_IDENTITY:
            words += list(range(schedule.V_FIRST, schedule.X_FIRST))
        for code in set(words):
            if words.count(code) > 1:
                conflicts.append((address, schedule.WORD_NAMES[code]))
    return conflicts


def check():
    model = schedule.table()
    rtl = read_rtl_table()
    print(f"step_table: {len(model)} steps in the model, {len(rtl)} in the RTL")
    errors = 0
    for address, row in enumerate(rtl):
        if row[8] and row[0] in (schedule.VEC_DIFF, schedule.VEC_SUM):
            print(f"step_table: step {address} forgets and pre-adds at once")
            errors += 1
    for address, word in write_conflicts(rtl):
        print(f"step_table: step {address} writes {word} twice")
        errors += 1
    if len(model) != len(rtl):
        errors += 1
    for address, (expected, found) in enumerate(zip(model, rtl)):
        for column, (a, b) in enumerate(zip(expected, found)):
            if a != b:
                print(f"step_table: step {address} {schedule.COLUMNS[column]}: model {a}, RTL {b}")
                errors += 1
    if errors:
        print(f"step_table: FAIL, {errors} differences")
        return 1
    print("step_table: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the step table in rtl/sweep_seq.sv with model/schedule.py")
    parser.add_argument("--emit", action="store_true", help="print the case items for rtl/sweep_seq.sv instead")
    arguments = parser.parse_args()
    if arguments.emit:
        emit()
        return 0
    return check()


if __name__ == "__main__":
    sys.exit(main())
