"""Routed top picture"""

# Run with: $PYTHON_EXE picture_gds.py --gds GDS --def DEF --macro-lef LEF --output PNG

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Draw marks, labels and legend on layers of their own
MARK = (1000, 0)
LABEL = (1001, 0)
LEGEND = 1100
WIDTH = 900
SLICE = 0x343c4c
TOP_LOW = 0xc06a28
TOP_MIDDLE = 0xf0d040
TOP_HIGH = 0x2f6f78
SRAM = (0x3060d0, 0x90b0ff)

# Stack the layer views as source, fill and frame, later over earlier
# Level 0 is the top's own layout and the levels from 1 on are the slices'.
VIEWS = [
    ("20/0 #1..*", SLICE, SLICE),
    ("30/0 #1..*", SLICE, SLICE),
    ("60/0 #0..1", TOP_HIGH, TOP_HIGH),
    ("70/0 #0..1", TOP_HIGH, TOP_HIGH),
    ("20/0 #0..1", TOP_LOW, TOP_LOW),
    ("30/0 #0..1", TOP_LOW, TOP_LOW),
    ("40/0 #0..1", TOP_MIDDLE, TOP_MIDDLE),
    ("50/0 #0..1", TOP_MIDDLE, TOP_MIDDLE),
    (f"{MARK[0]}/{MARK[1]}", *SRAM),
    ("235/0 #1..2", None, 0xffffff),
    (f"{LABEL[0]}/{LABEL[1]}", 0xffffff, 0xffffff),
]

LEGEND_ENTRIES = [
    ("slice M2, M3", SLICE, 0x8090a8),
    ("SRAM macros", *SRAM),
    ("top M2, M3", TOP_LOW, TOP_LOW),
    ("top M4, M5", TOP_MIDDLE, TOP_MIDDLE),
    ("top M6, M7", TOP_HIGH, TOP_HIGH),
]


def macro_sizes(path):
    sizes = {}
    name = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def placed_instances(path, master):
    units = 1000.0
    placed = []
    pattern = re.compile(r"\s*-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as definition:
        for line in definition:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = float(match.group(1))
            match = pattern.match(line)
            if match:
                placed.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", default="limpkin_svd")
    parser.add_argument("--slice", default="svd_slice")
    args = parser.parse_args()

    print(f"picture_gds: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    block = layout.cell(args.slice)
    if top is None or block is None:
        print(f"picture_gds: FAIL, no cell {args.top} or {args.slice}")
        return 1

    # Outline the SRAM cells from the LEF
    # The SRAMs are the kit's abstract, whose cells are empty in the GDS. Only
    # the copy in memory is changed, never the GDS.
    mark = layout.layer(*MARK)
    sizes = {}
    for path in args.macro_lef:
        sizes.update(macro_sizes(path))
    outlined = [name for name in sizes if layout.cell(name) is not None]
    for name in outlined:
        width, height = sizes[name]
        layout.cell(name).shapes(mark).insert(db.DBox(0, 0, width, height))
    if not outlined:
        print("picture_gds: FAIL, no cell of the macro LEF is in the GDS")
        return 1
    print(f"picture_gds: outlined {' '.join(outlined)}")

    # Label the slices by their DEF placement
    label = layout.layer(*LABEL)
    slices = placed_instances(args.definition, args.slice)
    if len(slices) == 0:
        print(f"picture_gds: FAIL, no {args.slice} in {args.definition}")
        return 1
    size = block.dbbox()
    for name, x, y in slices:
        position = db.DVector(x + 0.30 * size.width(), y + 0.25 * size.height())
        top.shapes(label).insert(db.DText(name, db.DTrans(position), 12, 2))
    print(f"picture_gds: labelled {' '.join(name for name, _, _ in slices)}")

    # Add the legend strip below the die
    # Each entry has its own layer, so that its text takes the colour of its
    # swatch.
    die = top.dbbox()
    strip = 0.07 * die.height()
    step = die.width() / len(LEGEND_ENTRIES)
    views = list(VIEWS)
    for column, (text, fill, frame) in enumerate(LEGEND_ENTRIES):
        layer = layout.layer(LEGEND + column, 0)
        left = die.left + column * step + 4
        top.shapes(layer).insert(db.DBox(left, die.bottom - 0.75 * strip, left + 12, die.bottom - 0.25 * strip))
        position = db.DVector(left + 17, die.bottom - 0.66 * strip)
        top.shapes(layer).insert(db.DText(text, db.DTrans(position), 8, 2))
        views.append((f"{LEGEND + column}/0", fill, frame))

    # Set up the view
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in {"background-color": "#101018", "grid-visible": "false", "text-visible": "true",
                       "text-font": "2", "apply-text-trans": "true"}.items():
        view.set_config(key, value)
    view.clear_layers()
    for source, fill, frame in views:
        properties = lay.LayerProperties()
        properties.source = source
        properties.frame_color = frame
        if fill is None:
            properties.dither_pattern = 1
            properties.width = 2
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Save the picture
    area = db.DBox(die.left, die.bottom - strip, die.right, die.top)
    height = round(WIDTH * area.height() / area.width())
    view.save_image_with_options(args.output, WIDTH, height, 0, 0, 0, area, False)
    print(f"picture_gds: wrote {args.output}, {WIDTH} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
