"""Pin order of a level"""

# Run with: openroad -python -no_splash -exit scripts/pin_order.py DATABASE OUTPUT.csv

import csv
import sys

import odb


def fail(message):
    print(f"pin_order: {message}")
    print("PIN_ORDER FAIL")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py DATABASE OUTPUT.csv")
    database, output = sys.argv[1:]
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        fail(f"cannot read {database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Collect each placed pin with its side
    rows = []
    for port in block.getBTerms():
        for pin in port.getBPins():
            box = pin.getBBox()
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                         "south": y - die.yMin(), "north": die.yMax() - y}
            side = min(distances, key=distances.get)
            layer = pin.getBoxes()[0].getTechLayer().getName()
            rows.append((side, x if side in ("north", "south") else y, port.getName(),
                         port.getIoType(), port.getSigType(), layer, x / dbu, y / dbu))
    if not rows:
        fail(f"{database} has no placed pin")

    # Order each side by position
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["side", "index", "pin", "direction", "use", "layer", "x_um", "y_um"])
        index = {}
        for side, _, name, direction, use, layer, x, y in rows:
            index[side] = index.get(side, -1) + 1
            writer.writerow([side, index[side], name, direction, use, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"pin_order: {len(rows)} pins of {block.getName()} written to {output}")
    print("PIN_ORDER PASS")


main()
