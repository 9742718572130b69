# Slice congestion report from global-route guides

import argparse
import collections
import math
import re
import statistics
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--window", type=float, nargs=4, default=[60, 55, 190, 92],
                    metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--bin", type=float, default=10.0)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
pitch = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048}


def guide_length(box):
    dx = (box.xMax() - box.xMin()) / dbu
    dy = (box.yMax() - box.yMin()) / dbu
    return max(dx, dy) - min(dx, dy)


# Read each signal net's guides and pins
x0, y0, x1, y1 = args.window
usage = collections.defaultdict(float)
window_length = collections.Counter()
window_nets = collections.Counter()
detours = []
guided = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    guides = list(net.getGuides())
    if not guides:
        continue
    guided += 1
    total = 0.0
    inside = 0.0
    for guide in guides:
        box = guide.getBox()
        length = guide_length(box)
        total += length
        cx = (box.xMin() + box.xMax()) / 2 / dbu
        cy = (box.yMin() + box.yMax()) / 2 / dbu
        usage[(guide.getLayer().getName(), int(cx // args.bin), int(cy // args.bin))] += length
        if x0 <= cx <= x1 and y0 <= cy <= y1:
            inside += length
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x / dbu, y / dbu))
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    span = max(xs) - min(xs) + max(ys) - min(ys)
    if span > 15 and total > 3 * span:
        detours.append((total / span, total, span, net.getName(),
                        statistics.mean(xs), statistics.mean(ys)))
    if inside > 0:
        pins_inside = sum(1 for x, y in points if x0 <= x <= x1 and y0 <= y <= y1)
        where = "all pins inside" if pins_inside == len(points) else (
            "no pin inside" if pins_inside == 0 else "some pins inside")
        size = "under 20 um" if span < 20 else ("20 to 60 um" if span < 60 else "60 um and over")
        window_length[(where, size)] += inside
        window_nets[(where, size)] += 1
if guided == 0:
    sys.exit(f"congestion_report: {args.database} has no global-route guides")
print(f"congestion_report: {args.database}, {guided} signal nets with guides")

# Compare layer totals with their tracks
width = die.xMax() / dbu
height = die.yMax() / dbu
print("layer  guide length (um)  of raw track length")
for layer, layer_pitch in pitch.items():
    total = sum(v for k, v in usage.items() if k[0] == layer)
    print(f"{layer:5} {total:14.0f} {100 * total / (width * height / layer_pitch):10.1f}%")

# Print the usage map, north at the top
columns = math.ceil(width / args.bin)
rows = math.ceil(height / args.bin)
capacity = sum(args.bin * args.bin / p for p in pitch.values())
print(f"guide length over raw M2-M5 track length, {args.bin:.0f} um bins "
      "(' ' none, '.' under 6%, '@' 54% and over)")
for row in reversed(range(rows)):
    line = ""
    for column in range(columns):
        ratio = sum(usage.get((layer, column, row), 0.0) for layer in pitch) / capacity
        line += " .:-=+*#%@"[min(9, int(ratio * 10 / 0.6))] if ratio > 0 else " "
    print("  |" + line + "|")

# Classify the window's wire
total = sum(window_length.values())
print(f"window {x0:.0f}-{x1:.0f} x {y0:.0f}-{y1:.0f} um: {total:.0f} um of guides")
for key, length in window_length.most_common():
    print(f"  {key[0]:18} span {key[1]:15} {length:9.0f} um {100 * length / total:5.1f}%  {window_nets[key]:6} nets")

# List the detoured nets
detours.sort(reverse=True)
print(f"nets with guides over 3 times their pin span (span over 15 um): {len(detours)}")
for ratio, length, span, name, x, y in detours[:10]:
    print(f"  {ratio:5.1f} x  {length:6.1f} um for {span:5.1f} um  {name} at ({x:.0f}, {y:.0f})")

# Locate the rotator stage registers
stages = collections.defaultdict(list)
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    match = re.match(r"u_givens\.g_rot\[(\d)\]\.u_rot\.g_stage\[(\d+)\]\.u_stage\.\w+_out", name)
    if not match:
        match = re.match(r"u_givens\.g_rot\[(\d)\]\.u_rot\.(?:x0|y0|x1|y1)_stage\[\d+\]", name)
        if not match:
            continue
        key = (int(match.group(1)), 0)
    else:
        key = (int(match.group(1)), int(match.group(2)))
    x, y = inst.getLocation()
    stages[key].append((x / dbu, y / dbu))
print("rotator stage registers: centre and spread (um), stage 0 is the input register")
for rotator in range(4):
    cells = []
    for stage in range(9):
        points = stages.get((rotator, stage))
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            cells.append(f"{stage}:({statistics.mean(xs):3.0f},{statistics.mean(ys):3.0f} "
                         f"+-{statistics.pstdev(xs):2.0f},{statistics.pstdev(ys):2.0f})")
    print(f"  rotator {rotator}: " + " ".join(cells))
