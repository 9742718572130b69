"""Top outline from the slice abstract"""

import re
import sys

MARGIN = 5.0
COLUMN = 44.0
CHANNEL = 10.0
CORE_INSET_X = 1.08
CORE_INSET_Y = 1.08
SITE_X = 0.054
ROW_Y = 0.27


def slice_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+svd_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"outline.py: no svd_slice SIZE in {lef_path}")
    return float(match[1]), float(match[2])


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    width, height = slice_size(sys.argv[1])

    # Size the die around two rows of two slices and the centre column
    die_width = snap(2 * width + COLUMN + 4 * MARGIN, 2 * SITE_X)
    die_height = snap(2 * height + CHANNEL + 2 * MARGIN, 2 * ROW_Y)

    what = sys.argv[2] if len(sys.argv) > 2 else "die"
    if what == "die":
        print(f"0 0 {die_width:.3f} {die_height:.3f}")
    elif what == "core":
        print(f"{CORE_INSET_X:.3f} {CORE_INSET_Y:.3f} "
              f"{die_width - CORE_INSET_X:.3f} {die_height - CORE_INSET_Y:.3f}")
    else:
        sys.exit(f"outline.py: asked for {what}, not die or core")


if __name__ == "__main__":
    main()
