#!/usr/bin/env python3
# Base layers of two GDS files

import argparse
import sys

import klayout.db as db

# Metal and via masks, which a metal-only change may alter
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def fail(message):
    print(f"base_layers_diff: FAIL {message}")
    sys.exit(1)


# Read a layout and drop its metal and via masks
def base_layers(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    kept = []
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS:
            layout.delete_layer(index)
        else:
            kept.append(f"{info.layer}/{info.datatype}")

    # Drop the cells left empty, such as vias, with their instances
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.bbox().empty()]
    layout.delete_cells(empty)
    return layout, sorted(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    arguments = parser.parse_args()

    # Compare both hierarchies on the base layers alone
    base, base_kept = base_layers(arguments.base)
    changed, changed_kept = base_layers(arguments.changed)
    print(f"base_layers_diff: base layers {' '.join(base_kept)}")
    if base_kept != changed_kept:
        fail(f"the layouts carry different base layers: {' '.join(changed_kept)}")

    same = db.LayoutDiff().compare(base, changed, db.LayoutDiff.Silent | db.LayoutDiff.SmartCellMapping)
    if not same:

        # Name what differs: the top cell's own shapes per layer and its instances per cell
        found = []
        base_top, changed_top = base.top_cell(), changed.top_cell()
        for index in base.layer_indexes():
            info = base.get_info(index)
            other = changed.find_layer(info.layer, info.datatype)
            count = base_top.shapes(index).size()
            other_count = changed_top.shapes(other).size() if other is not None else 0
            if count != other_count:
                found.append(f"layer {info.layer}/{info.datatype}: {count} shapes in the base's top cell, {other_count} in the change's")
        counts = {}
        for layout, column in ((base, 0), (changed, 1)):
            for instance in layout.top_cell().each_inst():
                counts.setdefault(instance.cell.name, [0, 0])[column] += 1
        for name, (count, other_count) in sorted(counts.items()):
            if count != other_count:
                found.append(f"cell {name}: {count} instances in the base, {other_count} in the change")
        for line in found[:20]:
            print(f"base_layers_diff: {line}")
        fail("the base layers differ" + ("" if found else " in the placement or shapes of cells"))
    print(f"base_layers_diff: the base layers of {arguments.changed} equal those of {arguments.base}")


if __name__ == "__main__":
    main()
