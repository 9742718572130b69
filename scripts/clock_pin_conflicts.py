"""Cells that a repair changed under kept clock wires.

Usage: openroad -python -no_splash -exit scripts/clock_pin_conflicts.py BEFORE.odb AFTER.odb

Compares two databases of one level, before and after a repair that ran
after the clock was routed in detail, and counts the cells that are new,
moved or of another master in AFTER whose signal pins lie under a clock
net's wire on M1 to M3. The detailed router keeps those wires, so such pins
may have no access (runs/slice_15.rst). Prints the counts and the 20 um
tiles with the most such cells.
"""
import collections
import sys

import odb

LAYERS = ("M1", "M2", "M3")
BIN = 2000  # database units (2 um) of the search grid


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def main(before_path, after_path):
    before = {}
    for inst in load(before_path).getInsts():
        before[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()))
    block = load(after_path)

    # Grid the clock wire shapes on the lower layers
    grid = collections.defaultdict(list)
    shapes = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        path_itr = odb.dbWirePathItr()
        path_itr.begin(net.getWire())
        path = odb.dbWirePath()
        while path_itr.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while path_itr.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia() or path_shape.layer.getName() not in LAYERS:
                    continue
                box = (path_shape.layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes += 1
                for gx in range(shape.xMin() // BIN, shape.xMax() // BIN + 1):
                    for gy in range(shape.yMin() // BIN, shape.yMax() // BIN + 1):
                        grid[(gx, gy)].append(box)
    if shapes == 0:
        sys.exit("clock_pin_conflicts: no clock wire on M1 to M3 in " + after_path)

    def overlaps(a, b):
        return not (a[2] <= b.xMin() or a[0] >= b.xMax() or a[3] <= b.yMin() or a[1] >= b.yMax())

    changed = new = under = pin_cells = 0
    by_layer = collections.Counter()
    tiles = collections.Counter()
    for inst in block.getInsts():
        if not inst.getMaster().isCore():
            continue
        key = (inst.getMaster().getName(), tuple(inst.getLocation()))
        is_new = inst.getName() not in before
        if not is_new and before[inst.getName()] == key:
            continue
        changed += 1
        new += is_new
        bbox = inst.getBBox()
        boxes = {box for gx in range(bbox.xMin() // BIN, bbox.xMax() // BIN + 1)
                 for gy in range(bbox.yMin() // BIN, bbox.yMax() // BIN + 1)
                 for box in grid.get((gx, gy), [])}
        boxes = [box for box in boxes if overlaps(box[1:], bbox)]
        if not boxes:
            continue
        under += 1
        tiles[(bbox.xMin() // 20000 * 20, bbox.yMin() // 20000 * 20)] += 1
        hits = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            for box in boxes:
                if overlaps(box[1:], pin_box):
                    by_layer[box[0]] += 1
                    hits += 1
        pin_cells += hits > 0
    print("clock wire shapes on %s: %d" % ("/".join(LAYERS), shapes))
    print("changed cells: %d (%d new)" % (changed, new))
    print("under clock wire: %d; with clock wire over a signal pin: %d" % (under, pin_cells))
    print("overlaps by layer: " + ", ".join("%s %d" % item for item in sorted(by_layer.items())))
    print("20 um tiles (x, y of the lower left corner): "
          + ", ".join("(%d, %d) %d" % (x, y, n) for (x, y), n in tiles.most_common(6)))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
