"""Placement picture of limpkin_svd"""

# Run with: openroad -python -no_splash -exit picture.py DATABASE OUTPUT.png

import struct
import sys
import zlib

import odb

SCALE = 2
COLORS = {
    "background": (24, 24, 32),
    "core": (44, 44, 56),
    "slice": (96, 104, 120),
    "ram": (40, 70, 150),
    "u_intake": (240, 150, 40),
    "u_collector": (70, 190, 90),
    "u_regs": (210, 80, 210),
    "u_fab_pipe": (235, 60, 60),
    "other": (200, 200, 200),
    "tap": (70, 70, 84),
    "pin": (250, 240, 120),
}


def group_of(name):
    for prefix in ("u_intake", "u_collector", "u_regs", "u_fab_pipe"):
        if name.startswith(prefix):
            return prefix
    return "other"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    database, output = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu * SCALE) + 1
    height = int(die.yMax() / dbu * SCALE) + 1
    pixels = bytearray(COLORS["background"] * (width * height))

    def fill(box, color, outline=False):
        x0, y0 = int(box.xMin() / dbu * SCALE), int(box.yMin() / dbu * SCALE)
        x1, y1 = max(x0 + 1, int(box.xMax() / dbu * SCALE)), max(y0 + 1, int(box.yMax() / dbu * SCALE))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                edge = x in (x0, x1 - 1) or y in (y0, y1 - 1)
                if outline and not edge:
                    continue
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(color)

    # Draw the core, the macros, then the cells
    fill(block.getCoreArea(), COLORS["core"])
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "svd_slice":
            fill(inst.getBBox(), COLORS["slice"])
            fill(inst.getBBox(), (230, 230, 230), outline=True)
        elif master.isBlock():
            fill(inst.getBBox(), COLORS["ram"])
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        group = "tap" if "TAPCELL" in inst.getMaster().getName() else group_of(inst.getName())
        counts[group] = counts.get(group, 0) + 1
        fill(inst.getBBox(), COLORS[group])

    # Mark the pins
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                grown = odb.Rect(box.xMin() - dbu // 2, box.yMin() - dbu // 2, box.xMax() + dbu // 2, box.yMax() + dbu // 2)
                fill(grown, COLORS["pin"])

    write_png(output, width, height, pixels)
    print(f"picture: {output}, {width} x {height} px, cells by unit {counts}")


main()
