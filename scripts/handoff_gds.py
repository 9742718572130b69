"""Hand-off GDS check"""

# Run with: $PYTHON_EXE handoff_gds.py --gds GDS --slice-gds SLICE_GDS

import argparse
import collections
import sys

import klayout.db as db


def layer_counts(layout, cell):
    counts = {}
    for layer in layout.layer_indexes():
        size = cell.shapes(layer).size()
        if size:
            info = layout.get_info(layer)
            counts[f"{info.layer}/{info.datatype}"] = size
    return counts


def instance_names(cell):
    return collections.Counter(
        instance.cell.name for instance in cell.each_inst() for _ in range(instance.cell_inst.size()))


def placements(layout, top, name):
    # Count the cell's occurrences below the top through every parent
    target = layout.cell(name).cell_index()
    callers = set(layout.cell(target).caller_cells())
    memo = {}

    def below(index):
        if index == target:
            return 1
        if index not in callers:
            return 0
        if index not in memo:
            memo[index] = sum(
                instance.cell_inst.size() * below(instance.cell_index)
                for instance in layout.cell(index).each_inst())
        return memo[index]

    return below(top.cell_index())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--top", default="limpkin_svd")
    parser.add_argument("--slice", default="svd_slice")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--sram", action="append", default=None)
    parser.add_argument("--sram-placements", type=int, default=22)
    args = parser.parse_args()
    srams = args.sram or ["fakeram_256x128"]
    failures = []

    # Read both layouts
    print(f"handoff_gds: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    print(f"handoff_gds: reading {args.slice_gds}", flush=True)
    block = db.Layout()
    block.read(args.slice_gds)

    # Check the top cell and the slice placements
    top = layout.cell(args.top)
    tops = [cell.name for cell in layout.top_cells()]
    others = [name for name in tops if name != args.top]
    listed = " ".join(tops[:5]) + (f" and {len(tops) - 5} more" if len(tops) > 5 else "")
    print(f"handoff_gds: top {'cell' if len(tops) == 1 else 'cells'} {listed}")
    if top is None:
        failures.append(f"no cell {args.top}")
    elif others:
        failures.append(f"{len(others)} top cells other than {args.top}")
    slice_cell = layout.cell(args.slice)
    if slice_cell is None:
        failures.append(f"no cell {args.slice}")
    if top is not None and slice_cell is not None:
        placed = instance_names(top)[args.slice]
        print(f"handoff_gds: {args.top} places {placed} instances of {args.slice}")
        if placed != args.slices:
            failures.append(f"{placed} instances of {args.slice} in {args.top}, {args.slices} expected")

    # Compare the slice layout with the slice's own GDS
    # Every cell must have the same shapes on each layer and the same
    # instances.
    reference = block.cell(args.slice)
    if reference is None:
        failures.append(f"no cell {args.slice} in {args.slice_gds}")
    elif slice_cell is not None:
        total = sum(layer_counts(layout, slice_cell).values())
        print(f"handoff_gds: {args.slice} holds {total} shapes and {sum(instance_names(slice_cell).values())} instances")
        if total == 0:
            failures.append(f"{args.slice} holds no shapes")
        if slice_cell.dbbox() != reference.dbbox():
            failures.append(f"{args.slice} spans {slice_cell.dbbox()}, its own GDS {reference.dbbox()}")
        compared = 0
        differing = []
        for cell in block.each_cell():
            if cell.is_ghost_cell():
                continue
            compared += 1
            found = layout.cell(cell.name)
            if found is None:
                differing.append(f"{cell.name} missing")
                continue
            expected = layer_counts(block, cell)
            shapes = layer_counts(layout, found)
            if shapes != expected:
                layers = [layer for layer in set(expected) | set(shapes) if shapes.get(layer) != expected.get(layer)]
                differing.append(f"{cell.name} {sum(shapes.values())} shapes for {sum(expected.values())}, "
                                 f"{len(layers)} layers differ")
            if instance_names(found) != instance_names(cell):
                differing.append(f"{cell.name} instances {sum(instance_names(found).values())} "
                                 f"for {sum(instance_names(cell).values())}")
        print(f"handoff_gds: {compared} cells of the slice's GDS compared, {len(differing)} differences")
        for line in differing[:10]:
            print(f"handoff_gds:   {line}")
        if len(differing) > 10:
            print(f"handoff_gds:   and {len(differing) - 10} more")
        if differing:
            failures.append(f"{len(differing)} differences from the slice's own GDS")

    # Count the SRAM placements
    # The SRAMs are the kit's abstract, which has no layout, so their cells
    # only have to be present and placed.
    placed = 0
    for name in srams:
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        count = placements(layout, top, name) if top is not None else 0
        shapes = sum(layer_counts(layout, cell).values())
        print(f"handoff_gds: {name} placed {count} times, {shapes} shapes")
        placed += count
    if placed != args.sram_placements:
        failures.append(f"{placed} SRAM placements below {args.top}, {args.sram_placements} expected")

    # Report the verdict
    for line in failures:
        print(f"handoff_gds: {line}")
    print(f"handoff_gds: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"handoff_gds: FAIL, {type(error).__name__}: {error}")
        sys.exit(1)
