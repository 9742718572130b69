"""Timing model with every setup value made later"""

import argparse
import re
import sys


def fail(message):
    print(f"handoff_damage_setup: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--later", type=float, default=100.0, help="ps added to each setup value")
    parser.add_argument("model")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.model).read().split("\n")
    except OSError:
        fail(f"{arguments.model} is missing")

    # Shift the values of every setup group, up to the next timing type
    moved = 0
    in_setup = False
    for index, line in enumerate(lines):
        kind = re.search(r"timing_type\s*:\s*(\w+)", line)
        if kind:
            in_setup = kind[1].startswith("setup_")
        elif in_setup and "values(" in line:
            line, count = re.subn(r"-?\d+(?:\.\d+)?",
                                  lambda number: f"{float(number[0]) + arguments.later:.5f}", line)
            lines[index] = line
            moved += count
    if not moved:
        fail(f"no setup value in {arguments.model}")
    open(arguments.output, "w").write("\n".join(lines))
    print(f"handoff_damage_setup: {moved} setup values {arguments.later:+g} ps in {arguments.output}")


main()
