#!/usr/bin/env python3
# Metal fill of the final GDS

import argparse
import sys
import time

import klayout.db as db

# Fill shapes and spacings per layer
# Metal1 to Metal3 need the kit's minimum spaces (0.42 um to metal and between fill) to reach the
# global density of 35%. Metal4 and Metal5 have room to spare and keep further off their metal, to
# keep the coupling to the long wires there lower: Metal5 1.0 um, the platform's fill rule, and
# Metal4 0.8 um, because at 1.0 um the window over the east stack's foot and the spine held 23.6%
# on release 2.0's base, under the kit's 25%. Squares of 5 um, the kit's widest fill, go first and
# smaller ones take the room left between them. Metal1 to Metal4 get no fill over an SRAM, where
# the macro's own layout lies.
SQUARES = [(5.0, 5.0), (3.5, 3.5), (2.0, 2.0), (1.5, 1.5), (1.0, 1.0)]
LAYERS = [
    # name, GDS layer, fill sizes (um), space between fill, space to metal, off SRAMs
    ("Metal1", 8, SQUARES, 0.42, 0.42, True),
    ("Metal2", 10, SQUARES, 0.42, 0.42, True),
    ("Metal3", 30, SQUARES, 0.42, 0.42, True),
    ("Metal4", 50, SQUARES, 0.42, 0.8, True),
    ("Metal5", 67, SQUARES, 0.42, 1.0, False),
    ("TopMetal1", 126, [(10.0, 5.0)], 3.05, 3.05, False),
    ("TopMetal2", 134, [(5.0, 10.0)], 3.05, 3.05, False),
]
FILL_DATATYPE = 22
SKIPPED_DATATYPES = (FILL_DATATYPE, 25)
# No-fill and slit shapes of each layer, and the kit's no-fill and TRANS markers
NOFILL_DATATYPES = (23, 24)
MARKERS = [(26, 0, 1.0, 4.9), (160, 0, 0.0, 0.0)]
SRAM_PREFIX = "RM_IHPSG13_"


def fail(message):
    print(f"metal_fill: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--layers", default="all")
    arguments = parser.parse_args()

    # Read the layout
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(arguments.input)
    except RuntimeError as error:
        fail(f"cannot read {arguments.input}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.input} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    die = db.Region(top.bbox())
    die_area = die.area() * dbu * dbu
    print(f"metal_fill: {top.name}, die {top.dbbox()}, read in {time.time() - start:.0f} s")

    # Collect the SRAMs and the no-fill markers
    srams = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith(SRAM_PREFIX):
            srams.insert(instance.bbox())
    if srams.is_empty():
        fail("no SRAM instance in the top cell")
    markers = {False: db.Region(), True: db.Region()}
    for layer, datatype, metal_space, top_space in MARKERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            shapes = db.Region(top.begin_shapes_rec(index))
            markers[False] += shapes.sized(int(round(metal_space / dbu)))
            markers[True] += shapes.sized(int(round(top_space / dbu)))
    print(f"metal_fill: {srams.count()} SRAMs")

    chosen = [entry for entry in LAYERS if arguments.layers == "all" or entry[0] in arguments.layers.split(",")]
    if not chosen:
        fail(f"no layer in {arguments.layers}")
    rows = []
    for name, number, sizes, fill_space, metal_space, off_srams in chosen:
        layer_start = time.time()

        # Merge the layer's own metal, pins included
        metal = db.Region()
        nofill = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype in NOFILL_DATATYPES:
                nofill += db.Region(top.begin_shapes_rec(index))
            elif info.layer == number and info.datatype not in SKIPPED_DATATYPES:
                metal += db.Region(top.begin_shapes_rec(index))
        metal.merge()
        fill_index = layout.find_layer(number, FILL_DATATYPE)
        if fill_index is not None and not db.Region(top.begin_shapes_rec(fill_index)).is_empty():
            fail(f"{name} already holds fill")

        # Keep fill off metal, SRAMs, markers and the die edge
        keep_out = metal.sized(int(round(metal_space / dbu)))
        if off_srams:
            keep_out += srams.sized(int(round(metal_space / dbu)))
        keep_out += nofill.sized(int(round(metal_space / dbu)))
        keep_out += markers[name.startswith("Top")]
        room = die.sized(-int(round(metal_space / dbu))) - keep_out

        # Tile the room with fill shapes, the largest first
        # Each footprint is its shape with half the fill space on each side, so shapes in
        # neighbouring footprints keep the full space.
        fill_index = layout.layer(number, FILL_DATATYPE)
        margin = int(round(fill_space / 2 / dbu))
        work = layout.create_cell(f"fill_work_{name}")
        patterns = []
        for width, height in sizes:
            pattern = layout.create_cell(f"fill_{name}_{width:g}x{height:g}")
            shape = db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu)))
            pattern.shapes(fill_index).insert(shape)
            patterns.append(pattern)
            left = db.Region()
            work.fill_region(room, pattern.cell_index(), shape.enlarged(margin, margin), None, left, db.Vector(), None)
            room = left

        # Flatten the fill into the top cell
        # Measure the fill and its clearance to the die edge
        # The region reads the work cell, so it is measured before the cell goes.
        fill = db.Region(work.begin_shapes_rec(fill_index))
        fill_count = fill.count()
        fill_area = fill.area() * dbu * dbu
        extent = fill.bbox()
        edge = top.bbox()
        clearance = min(extent.left - edge.left, extent.bottom - edge.bottom, edge.right - extent.right,
                        edge.top - extent.top) * dbu
        if fill_count and clearance < metal_space - 1e-6:
            fail(f"{name} fill lies {clearance:.3f} um from the die edge, under {metal_space} um")
        top.shapes(fill_index).insert(fill)
        del fill
        layout.delete_cell(work.cell_index())
        for pattern in patterns:
            layout.delete_cell(pattern.cell_index())

        metal_area = metal.area() * dbu * dbu
        rows.append((name, metal_area, fill_area))
        print(f"metal_fill: {name}: metal {100 * metal_area / die_area:.2f}%, fill {fill_count} shapes"
              f" {100 * fill_area / die_area:.2f}%, total {100 * (metal_area + fill_area) / die_area:.2f}%,"
              f" {clearance:.2f} um from the die edge"
              f" ({time.time() - layer_start:.0f} s)", flush=True)

    # Write the filled layout and the density table
    layout.write(arguments.output)
    with open(arguments.report, "w") as handle:
        handle.write("layer\tmetal_um2\tfill_um2\tdie_um2\tmetal_pct\tfill_pct\ttotal_pct\n")
        for name, metal_area, fill_area in rows:
            handle.write(f"{name}\t{metal_area:.0f}\t{fill_area:.0f}\t{die_area:.0f}\t{100 * metal_area / die_area:.2f}"
                         f"\t{100 * fill_area / die_area:.2f}\t{100 * (metal_area + fill_area) / die_area:.2f}\n")
    print(f"metal_fill: wrote {arguments.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
