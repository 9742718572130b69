"""Hand-off pin order against the LEF"""

import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from handoff_lef import LefError, read_lef, side_of  # noqa: E402

# The order file gives positions to 1 nm
PLACES = 0.0015


def finish(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"handoff_check_pins: {len(failures)} faults")
        print("HANDOFF_CHECK_PINS FAIL")
        sys.exit(1)
    print("HANDOFF_CHECK_PINS PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()

    print(f"handoff_check_pins: {arguments.pins} against {arguments.lef}")
    try:
        size, pins, _ = read_lef(arguments.lef)
    except LefError as error:
        finish([str(error)])
    try:
        with open(arguments.pins, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError:
        finish([f"{arguments.pins} is missing"])
    columns = {"side", "index", "pin", "direction", "use", "layer", "x_um", "y_um"}
    if not rows or not columns <= set(rows[0]):
        finish([f"{arguments.pins} has no rows with the columns {', '.join(sorted(columns))}"])

    failures = []
    listed = {}
    for number, row in enumerate(rows, 2):
        name = row["pin"]
        if name in listed:
            failures.append(f"line {number}: {name} listed twice")
        listed[name] = row
        pin = pins.get(name)
        if pin is None:
            failures.append(f"line {number}: {name} is not in the LEF")
            continue
        try:
            x, y = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            failures.append(f"line {number}: unreadable position")
            continue
        if row["direction"] != pin["direction"] or row["use"] != pin["use"]:
            failures.append(f"{name}: {row['direction']} {row['use']} in the order, "
                            f"{pin['direction']} {pin['use']} in the LEF")

        # Find a supply row's strap among the pin's shapes
        if pin["use"] in ("POWER", "GROUND"):
            if not any(layer == row["layer"] and box[0] - PLACES <= x <= box[2] + PLACES
                       and box[1] - PLACES <= y <= box[3] + PLACES for layer, box in pin["shapes"]):
                failures.append(f"{name}: no {row['layer']} shape of the LEF holds ({x}, {y})")
            continue

        # Match a signal row to the pin's one shape
        layer, box = pin["shapes"][0]
        side, centre_x, centre_y = side_of(box, size)
        if row["side"] != side or row["layer"] != layer:
            failures.append(f"{name}: {row['side']} {row['layer']} in the order, {side} {layer} in the LEF")
        if abs(centre_x - x) > PLACES or abs(centre_y - y) > PLACES:
            failures.append(f"{name}: at ({x}, {y}) in the order, ({centre_x:.3f}, {centre_y:.3f}) in the LEF")
    for name in sorted(set(pins) - set(listed)):
        failures.append(f"{name}: in the LEF, not in the order")

    # Check each side runs along its edge in index order
    by_side = {}
    for row in rows:
        if row["use"] == "SIGNAL":
            by_side.setdefault(row["side"], []).append(row)
    for side, entries in sorted(by_side.items()):
        axis = "x_um" if side in ("north", "south") else "y_um"
        try:
            ordered = sorted(entries, key=lambda entry: int(entry["index"]))
            positions = [float(entry[axis]) for entry in ordered]
        except ValueError:
            failures.append(f"{side}: unreadable index or position")
            continue
        if positions != sorted(positions):
            failures.append(f"{side}: the index does not follow the position along the edge")
        print(f"handoff_check_pins: {side:5} {len(entries):4} signal pins in order")
    finish(failures)


main()
