"""Core utilization of a level"""

# Run with: openroad -python -no_splash -exit scripts/utilization.py
#   --level svd_slice|limpkin_svd --database LEVEL.odb [--target 0.52] [--tolerance 0.02]

import argparse
import os
import sys

import odb

# Take the slice starting utilization from the requirements
# The top has no target.
TARGETS = {"svd_slice": 0.52, "limpkin_svd": None}


def fail(message):
    print(f"utilization: {message}")
    print("UTILIZATION FAIL")
    sys.exit(1)


def overlap(box, core):
    dx = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    dy = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(dx, 0) * max(dy, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--database", required=True)
    parser.add_argument("--target", type=float, help="utilization the level must reach")
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed distance from the target")
    args = parser.parse_args()
    target = args.target if args.target is not None else TARGETS[args.level]

    if not os.path.isfile(args.database):
        fail(f"database {args.database} is missing")
    print(f"utilization: {args.level} on {args.database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        fail(f"cannot read {args.database}")
    block = db.getChip().getBlock()
    if block.getName() != args.level:
        fail(f"{args.database} holds {block.getName()}, not {args.level}")
    dbu2 = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area == 0:
        fail("the core area is zero")

    # Sum cell and macro areas, leaving out fillers
    cells = macros = fillers = 0
    cell_count = macro_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += overlap(inst.getBBox(), core)
            macro_count += 1
        elif master.isFiller():
            fillers += master.getWidth() * master.getHeight()
        else:
            cells += master.getWidth() * master.getHeight()
            cell_count += 1
    free = core_area - macros
    if cell_count == 0 or free <= 0:
        fail(f"{cell_count} standard cells and {free / dbu2:.1f} um2 outside the macros")

    print(f"  {'core area':28s} {core_area / dbu2:12.1f} um2")
    print(f"  {'macros':28s} {macros / dbu2:12.1f} um2 ({macro_count})")
    print(f"  {'standard cells':28s} {cells / dbu2:12.1f} um2 ({cell_count})")
    print(f"  {'fillers, not counted':28s} {fillers / dbu2:12.1f} um2")
    print(f"  {'cells outside the macros':28s} {cells / free:12.1%}")

    # Judge cells and macros over the core, the ratio that sizes the outline
    utilization = (cells + macros) / core_area
    if target is None:
        print(f"utilization: {utilization:.1%} of the core with the macros, no target for {args.level} PASS")
        return 0
    good = abs(utilization - target) <= args.tolerance
    print(f"utilization: {utilization:.1%} of the core with the macros, "
          f"target {target:.0%} +- {args.tolerance:.0%} {'PASS' if good else 'FAIL'}")
    print("UTILIZATION PASS" if good else "UTILIZATION FAIL")
    return 0 if good else 1


sys.exit(main())
