#!/usr/bin/env python3
# Two TopMetal2 bars 3 um apart

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Draw two 6 um bars, 300 um long and 3 um apart
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("abakan_fme")
top_metal2 = layout.layer(134, 0)
top.shapes(top_metal2).insert(db.DBox(0.0, 0.0, 300.0, 6.0))
top.shapes(top_metal2).insert(db.DBox(0.0, 9.0, 300.0, 15.0))
layout.write(arguments.output)
print(f"topmetal2_bars_close: wrote {arguments.output}")
