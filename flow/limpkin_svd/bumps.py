"""Supply feed points of limpkin_svd"""

# Run with: openroad -python -no_splash -exit bumps.py FLOORPLAN.odb
# Print the [power] sources for signoff/limpkin_svd.toml

import sys

import odb

# Model the SoC's bumps
# Each rail has 16 um pads on a 50 um grid, VSS offset from VDD by half a
# pitch in both directions. A pad lies over every other M9 strap of its rail
# and feeds that strap at three points.
BUMP_PITCH = 50.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def straps(block, net_name):
    dbu = block.getDbUnitsPerMicron()
    found = set()
    for wire in block.findNet(net_name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                found.add(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    return sorted(found)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    print(f"# die {die.xMax() / dbu:.2f} x {die.yMax() / dbu:.2f} um, bumps every {BUMP_PITCH:.0f} um for each rail")
    print("[power]")
    for net, shift in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
        points = []
        for x, low, high in straps(block, net)[::2]:
            y = low + BUMP_PITCH / 2 + shift
            while y + max(PAD_POINTS) < high:
                points += [(round(x, 3), round(y + offset, 3)) for offset in PAD_POINTS]
                y += BUMP_PITCH
        rows = ",\n  ".join(f'["M9", {x}, {y}]' for x, y in points)
        print(f"sources.{net} = [\n  {rows},\n]")


main()
