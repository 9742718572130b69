#!/usr/bin/env python3
"""SLVT share of a netlist or a Yosys cell report"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.25
FLAVOR = re.compile(r"\b(\w+)_ASAP7_75t_(L|R|SL|SRAM)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL|SRAM))\s+\S+\s*\(")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count_netlist(text):
    counts = Counter()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match:
            counts[match.group(1)] += 1
    return counts


def count_report(text):
    # Read the first module's table alone, as the hierarchy summary repeats it
    counts = Counter()
    for line in text.splitlines():
        if "design hierarchy" in line and counts:
            break
        match = FLAVOR.search(line)
        numbers = [word for word in line.split() if word.isdigit()]
        if match and numbers:
            counts[match.group(0)] += int(numbers[0])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="Verilog netlist (.v) or Yosys stat report")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share allowed")
    args = parser.parse_args()

    failed = False
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            print(f"vt_share: {name}: missing")
            failed = True
            continue

        # Count cells of each flavor, leaving out taps, fillers and decaps
        print(f"vt_share: reading {name}")
        text = path.read_text(errors="replace")
        counts = count_netlist(text) if path.suffix == ".v" else count_report(text)
        flavors = Counter()
        for cell, count in counts.items():
            if not PHYSICAL.match(cell):
                flavors[NAMES[FLAVOR.match(cell).group(2)]] += count
        total = sum(flavors.values())
        if total == 0:
            print(f"vt_share: {name}: no ASAP7 cells found")
            failed = True
            continue

        # Report the shares and judge SLVT
        for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
            print(f"  {flavor:5} {flavors[flavor]:8d}  {100 * flavors[flavor] / total:5.1f}%")
        share = flavors["SLVT"] / total
        verdict = "PASS" if share <= args.limit else "FAIL"
        print(f"vt_share: {name}: {total} cells, SLVT {100 * share:.1f}% "
              f"(at most {100 * args.limit:.0f}%) {verdict}")
        failed |= share > args.limit

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
