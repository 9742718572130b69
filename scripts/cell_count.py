#!/usr/bin/env python3
"""Cells, logic cells, flops and area for each module of a Yosys stat report"""

import re
import sys

# Leave buffers, delay cells and ties out of the logic count, as the size check does
NOT_LOGIC = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")
CELL = re.compile(r"^\s+(\d+)\s+(?:[\d.E+-]+\s+)?(\w+_ASAP7_75t_\w+|fakeram\w*)\s*$", re.M)


def main():
    text = open(sys.argv[1]).read()
    print(f"{'module':60s} {'cells':>8s} {'logic':>8s} {'flops':>7s} {'area':>9s}")
    for block in re.split(r"\n=== ", text)[1:]:
        name = block.split(" ===")[0]
        counts = [(int(n), cell) for n, cell in CELL.findall(block)]
        cells = sum(n for n, _ in counts)
        logic = sum(n for n, cell in counts if not NOT_LOGIC.match(cell))
        flops = sum(n for n, cell in counts if cell.startswith("DFF"))
        area = re.search(r"Chip area[^:]*:\s*([\d.]+)", block)
        print(f"{name:60s} {cells:8d} {logic:8d} {flops:7d} {float(area.group(1)) if area else 0:9.0f}")


if __name__ == "__main__":
    main()
