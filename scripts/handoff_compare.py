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
    """The allowed difference each way, from the accuracy table of the integration notes."""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"{path} is missing")

    # Find the table by its header, between its rules
    header = [index for index, line in enumerate(lines)
              if re.fullmatch(r"arc\s{2,}model earlier by\s{2,}model later by\s*", line)]
    if len(header) != 1:
        fail(f"{path} has {len(header)} tolerance tables (arc, model earlier by, model later by), expected 1")
    rows = []
    for line in lines[header[0] + 2:]:
        if re.fullmatch(r"=+(\s+=+)*\s*", line):
            break
        rows.append(line)
    else:
        fail(f"{path}: the tolerance table has no closing rule")

    # Read every row, and fail on one that is not understood
    found = {}
    amount = r"(\d+(?:\.\d+)?)\s*(ps|%)"
    for line in rows:
        row = re.fullmatch(rf"(\S+(?: \S+)*)\s{{2,}}{amount}\s{{2,}}{amount}\s*", line)
        if not row or row[1] not in ROWS:
            fail(f"{path}: unreadable tolerance row '{line}'")
        found[ROWS[row[1]]] = ((float(row[2]), row[3]), (float(row[4]), row[5]))
    for label, key in ROWS.items():
        if key not in found:
            fail(f"{path} gives no tolerance for {label}")
    print(f"handoff_compare: tolerances from {path}: "
          + ", ".join(f"{label} -{found[key][0][0]:g} {found[key][0][1]} +{found[key][1][0]:g} {found[key][1][1]}"
                      for label, key in ROWS.items()))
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

    # Require database arcs in every group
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
