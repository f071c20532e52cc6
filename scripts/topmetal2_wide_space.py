#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import sys

import klayout.db as db

# Rule TM2.bR of the kit's layout rules
WIDE = 5.0
RUN = 50.0
SPACE = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()


def give_up(text):
    print(f"topmetal2-space: cannot {text}")
    sys.exit(1)


# Read TopMetal2 drawing of the top cell, merged
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    give_up(f"read {arguments.gds}: {error}")
top = layout.cell(arguments.top)
if top is None:
    give_up(f"find cell {arguments.top} in {arguments.gds}")
layer = layout.find_layer(134, 0)
if layer is None:
    give_up(f"find TopMetal2 (134/0) in {arguments.gds}")
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    give_up(f"find TopMetal2 shapes in {arguments.top}")
print(f"topmetal2-space: {metal.count()} TopMetal2 polygons in {arguments.top}")

# Find spaces under 5 um over a run of more than 50 um that face a part wider than 5 um
# Parts of 5 um or less vanish when shrunk by half that width, and the rest grows back.
scale = 1.0 / layout.dbu
wide = metal.sized(-round(WIDE / 2 * scale)).sized(round(WIDE / 2 * scale))
pairs = metal.space_check(round(SPACE * scale), False, db.Metrics.Euclidian, None, round(RUN * scale) + 1, None)
markers = pairs.polygons().interacting(wide)
print(f"topmetal2-space: {wide.count()} wide parts, {pairs.count()} spaces under {SPACE} um over more than {RUN} um")

# Report each marker
for marker in sorted(markers.each(), key=lambda polygon: polygon.bbox().center().x)[:10]:
    box = marker.bbox()
    print(f"topmetal2-space: FAIL rule/TM2.bR at ({box.center().x / scale:.2f}, {box.center().y / scale:.2f}), "
          f"{box.width() / scale:.2f} by {box.height() / scale:.2f} um")
print(f"topmetal2-space: {markers.count()} markers of TM2.bR on {arguments.top}")
sys.exit(1 if markers.count() else 0)
