#!/usr/bin/env python3
# Metal fill shapes of a GDS

import argparse
import sys
import time

import klayout.db as db

# GDS layer of each routing layer, as the platform's layer map gives them
LAYERS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
FILL_DATATYPE = 22


def fail(message):
    print(f"fill_shapes: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--min-shapes", type=int, default=1)
    arguments = parser.parse_args()

    # Read the layout
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    print(f"fill_shapes: {top.name}, die {top.dbbox()}, read in {time.time() - start:.0f} s", flush=True)

    # Write every fill shape of the top cell as a rectangle in microns
    # A polygon is cut into rectangles, which the database can hold as boxes. A shape that is not
    # Manhattan cannot be cut so, and stops the run rather than being dropped.
    total = 0
    with open(arguments.output, "w") as table:
        table.write("layer\tx1_um\ty1_um\tx2_um\ty2_um\n")
        for name, number in LAYERS:
            index = layout.find_layer(number, FILL_DATATYPE)
            boxes = 0
            area = 0
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_box():
                        pieces = [shape.box]
                    elif shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                        region = db.Region(shape.polygon).decompose_trapezoids_to_region(db.Region.TD_htrapezoids)
                        pieces = []
                        for piece in region.each():
                            if not piece.is_box():
                                fail(f"{name} fill shape at {shape.bbox()} is not Manhattan")
                            pieces.append(piece.bbox())
                    elif shape.is_text():
                        continue
                    else:
                        fail(f"{name} fill shape of an unknown kind at {shape.bbox()}")
                    for box in pieces:
                        table.write(f"{name}\t{box.left * dbu:.4f}\t{box.bottom * dbu:.4f}"
                                    f"\t{box.right * dbu:.4f}\t{box.top * dbu:.4f}\n")
                        boxes += 1
                        area += box.area()
                below = sum(1 for _ in top.begin_shapes_rec(index)) - top.shapes(index).size()
                if below:
                    print(f"fill_shapes: {name}: {below} fill shapes below the top cell left out (macro layouts)")
            print(f"fill_shapes: {name}: {boxes} fill rectangles, {area * dbu * dbu:.0f} um2", flush=True)
            total += boxes

    if total < arguments.min_shapes:
        fail(f"{arguments.gds} holds {total} fill rectangles on datatype {FILL_DATATYPE}, "
             f"at least {arguments.min_shapes} expected")
    print(f"fill_shapes: wrote {total} rectangles to {arguments.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
