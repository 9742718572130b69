"""Timing model against the routed database"""

import argparse
import re
import sys

GROUPS = {"setup": ["row_in", "vec_in", "axi_in", "fab_in"], "hold": ["row_in", "vec_in", "axi_in", "fab_in"],
          "clock_to_output": ["row_out", "vec_out", "axi_out", "fab_out"],
          "insertion_min": ["clk_core", "clk_reg", "clk_fab"], "insertion_max": ["clk_core", "clk_reg", "clk_fab"]}
ROWS = {"setup": "setup", "hold": "hold", "clock to output": "clock_to_output", "clock insertion": "insertion"}


def fail(message):
    print(f"handoff_compare: {message}")
    print("HANDOFF_COMPARE FAIL")
    sys.exit(1)


def tolerances(path):
    """The allowed difference each way, from the table in the model's notes."""
    try:
        text = open(path).read()
    except OSError:
        fail(f"{path} is missing")
    found = {}
    amount = r"(\d+(?:\.\d+)?)\s*(ps|%)"
    for label, key in ROWS.items():
        row = re.search(rf"^{label}\s{{2,}}{amount}\s{{2,}}{amount}\s*$", text, re.M)
        if not row:
            fail(f"{path} gives no tolerance for {label}")
        found[key] = ((float(row[1]), row[2]), (float(row[3]), row[4]))
    return found


def measured(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"{path} is missing")
    for line in lines:
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}: unreadable line '{line}'")
        kind, group, clock, value = fields
        values[kind, group, clock] = None if value == "missing" else float(value)
    return values


def allowed(limit, reference):
    size, unit = limit
    return size if unit == "ps" else abs(reference) * size / 100


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", required=True)
    parser.add_argument("--corner", required=True)
    arguments = parser.parse_args()

    limits = tolerances(arguments.tolerance)
    database = measured(arguments.database)
    model = measured(arguments.model)
    print(f"handoff_compare: {arguments.corner} model {arguments.model} against {arguments.database}")

    # Every group must have arcs on the database's side
    failures = 0
    for kind, groups in GROUPS.items():
        for group in groups:
            if not any(key[0] == kind and key[1] == group and value is not None for key, value in database.items()):
                print(f"FAIL {kind} {group}: no arc in the database's timing")
                failures += 1

    # Compare each arc
    for key, reference in sorted(database.items()):
        kind, group, clock = key
        limit = limits["insertion" if kind.startswith("insertion") else kind]
        value = model.get(key)
        if reference is None or value is None:
            side = "database" if reference is None else "model"
            print(f"FAIL {kind} {group} {clock}: missing in the {side}")
            failures += 1
            continue
        difference = value - reference
        bound = allowed(limit[0], reference) if difference < 0 else allowed(limit[1], reference)
        verdict = "PASS" if abs(difference) <= bound else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {kind:15} {group:8} {clock:8} database {reference:9.1f} ps  model {value:9.1f} ps  "
              f"difference {difference:+7.1f} ps (allowed {bound:.1f})")
    for key in sorted(set(model) - set(database)):
        print(f"FAIL {' '.join(key)}: in the model only")
        failures += 1

    if failures:
        print(f"handoff_compare: {failures} arcs outside the tolerance or missing")
        print("HANDOFF_COMPARE FAIL")
        sys.exit(1)
    print("HANDOFF_COMPARE PASS")


main()
