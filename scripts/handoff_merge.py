"""Hand-off GDS of limpkin_svd"""

# Run with: $PYTHON_EXE handoff_merge.py FLOW_GDS SLICE_GDS OUTPUT_GDS

import argparse
import collections
import sys

import klayout.db as db


def shape_keys(layout, cell):
    keys = {}
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.size():
            info = layout.get_info(layer)
            keys[(info.layer, info.datatype)] = collections.Counter(shape.to_s() for shape in shapes.each())
    return keys


def instance_names(cell):
    return collections.Counter(
        instance.cell.name for instance in cell.each_inst() for _ in range(instance.cell_inst.size()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_gds")
    parser.add_argument("slice_gds")
    parser.add_argument("output")
    parser.add_argument("--slice", default="svd_slice")
    args = parser.parse_args()

    # Read both layouts
    print(f"merge: reading {args.flow_gds}", flush=True)
    merged = db.Layout()
    merged.read(args.flow_gds)
    print(f"merge: reading {args.slice_gds}", flush=True)
    block = db.Layout()
    block.read(args.slice_gds)
    if merged.cell(args.slice) is None or block.cell(args.slice) is None:
        print(f"merge: FAIL, cell {args.slice} missing from one of the inputs")
        return 1

    # Drop the second copy in every shared cell
    # The flow's merge reads the slice GDS into a layout that already holds the
    # kit's cells and the top's vias, and KLayout adds the content of a cell of
    # the same name to the one it has. Every cell that both levels use
    # therefore holds each shape twice. A shared cell that differs from the
    # slice's own in any other way stops the merge.
    single = doubled = 0
    conflicts = []
    for reference in block.each_cell():
        if reference.name == args.slice:
            continue
        cell = merged.cell(reference.name)
        if cell is None:
            conflicts.append(f"{reference.name}: missing")
            continue
        expected = shape_keys(block, reference)
        found = shape_keys(merged, cell)
        if instance_names(cell) != instance_names(reference):
            conflicts.append(f"{reference.name}: instances differ")
        elif found == expected:
            single += 1
        elif found == {layer: counts + counts for layer, counts in expected.items()}:
            doubled += 1
            for layer in merged.layer_indexes():
                seen = collections.Counter()
                extra = []
                for shape in cell.shapes(layer).each():
                    key = shape.to_s()
                    seen[key] += 1
                    if seen[key] % 2 == 0:
                        extra.append(shape)
                for shape in extra:
                    cell.shapes(layer).erase(shape)
        else:
            conflicts.append(f"{reference.name}: shapes differ from the slice's own cell")
    print(f"merge: {single + doubled} shared cells, {doubled} held each shape twice")
    for line in conflicts:
        print(f"merge: {line}")
    if conflicts:
        print(f"merge: FAIL, {len(conflicts)} shared cells conflict")
        return 1

    # Write the hand-off GDS
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    merged.write(args.output, options)
    print(f"merge: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
