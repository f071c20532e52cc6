#!/usr/bin/env python3
# Hot-spot drops before and after

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Give the worst drop in each hot tile of a list, before and after the hot-spot fixes.")
parser.add_argument("--hotspots", required=True, help="hot-spot list of the layout without the fixes")
parser.add_argument("--before", required=True, help="sign-off run folder of the layout without the fixes")
parser.add_argument("--after", required=True, help="sign-off run folder of the layout with them")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--rst", help="reStructuredText table to write")
args = parser.parse_args()


def fail(message):
    sys.exit(f"ir_compare: FAIL {message}")


# Read the hot tiles
tiles = []
try:
    with open(args.hotspots) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        tiles.append((float(row["x0_um"]), float(row["y0_um"]), float(row["x1_um"]), float(row["y1_um"]), row["rail"], row["cause"]))
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read {args.hotspots}: {error}")
if not tiles:
    fail(f"{args.hotspots} lists no hot tile")


# Keep the worst drop of each tile and of the whole rail
def worst_drops(run, rail):
    path = f"{run}/ir/{rail}.voltage.csv"
    worst = [0.0] * len(tiles)
    overall = 0.0
    pins = 0
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
                drop = 1000.0 * (volts if rail == "VSS" else args.supply - volts)
                pins += 1
                overall = max(overall, drop)
                for index, (x0, y0, x1, y1, tile_rail, _) in enumerate(tiles):
                    if tile_rail == rail and x0 <= x < x1 and y0 <= y < y1:
                        worst[index] = max(worst[index], drop)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not pins:
        fail(f"{path} holds no pins")
    return worst, overall


results = {}
for rail in ("VDD", "VSS"):
    results[rail] = (worst_drops(args.before, rail), worst_drops(args.after, rail))

rows = []
for rail in ("VDD", "VSS"):
    (_, before_all), (_, after_all) = results[rail]
    rows.append((f"{rail}, whole rail", "", before_all, after_all))
for index, (x0, y0, x1, y1, rail, cause) in enumerate(tiles):
    (before, _), (after, _) = results[rail]
    rows.append((f"{rail}, {x0:.0f} to {x1:.0f} by {y0:.0f} to {y1:.0f} um", cause, before[index], after[index]))

print("ir_compare: tile, cause, worst drop before and after (mV)")
for name, cause, before, after in rows:
    print(f"{name:40s} {cause:14s} {before:7.3f} {after:7.3f} {after - before:+7.3f}")
if args.rst:
    with open(args.rst, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n   * - tile\n     - cause\n     - before (mV)\n     - after (mV)\n")
        for name, cause, before, after in rows:
            handle.write(f"   * - {name}\n     - {cause or '-'}\n     - {before:.2f}\n     - {after:.2f}\n")
    print(f"ir_compare: wrote {args.rst}")
