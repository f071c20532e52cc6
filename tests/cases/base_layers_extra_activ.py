#!/usr/bin/env python3
# GDS with one Activ shape added

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Add a 1 um Activ square in the top cell, over the core
layout = db.Layout()
layout.read(arguments.input)
layout.top_cell().shapes(layout.layer(1, 0)).insert(db.DBox(100.0, 100.0, 101.0, 101.0))
layout.write(arguments.output)
print(f"base_layers_extra_activ: wrote {arguments.output}")
