#!/usr/bin/env python3
# Supply tap currents

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Give each supply tap's place, layer, width and current from a sign-off IR run.")
parser.add_argument("--def", dest="def_file", required=True, help="the layout as DEF")
parser.add_argument("--run", required=True, help="sign-off run folder with ir/NET.current.csv")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()


def fail(message):
    sys.exit(f"tap_currents: FAIL {message}")


# Read the taps of each supply net from the PINS section
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
if not units or not pins:
    fail(f"{args.def_file} has no units or pins")
dbu = float(units.group(1))
taps = {net: [] for net in args.nets}
for block in pins.group(1).split("\n    - ")[1:]:
    net = re.search(r"\+ NET (\S+)", block)
    if not net or net.group(1) not in taps:
        continue
    for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block, re.S):
        layer = match.group(1)
        x1, y1, x2, y2, x, y = (int(value) / dbu for value in match.groups()[1:])
        taps[net.group(1)].append((layer, x + x1, y + y1, x + x2, y + y2))
for net, boxes in taps.items():
    if not boxes:
        fail(f"no {net} tap in {args.def_file}")


# Sum the current that leaves each tap's box on its layer
def tap_currents(net, boxes):
    path = f"{args.run}/ir/{net}.current.csv"
    sums = [0.0] * len(boxes)
    rows = 0
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                rows += 1
                ends = []
                for node in ("Node0", "Node1"):
                    ends.append((row[f"{node} Layer"], float(row[f"{node} X location"]), float(row[f"{node} Y location"])))
                for index, (layer, x1, y1, x2, y2) in enumerate(boxes):
                    inside = [end[0] == layer and x1 <= end[1] <= x2 and y1 <= end[2] <= y2 for end in ends]
                    if inside[0] != inside[1]:
                        sums[index] += abs(float(row["Current"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no segments")
    return sums


print("tap_currents: net, layer, x from, x to, y from, y to (um), width (um), current (mA)")
for net, boxes in taps.items():
    currents = tap_currents(net, boxes)
    for (layer, x1, y1, x2, y2), current in sorted(zip(boxes, currents)):
        print(f"{net} {layer} {x1:.2f} {x2:.2f} {y1:.2f} {y2:.2f} {x2 - x1:.2f} {1000 * current:.2f}")
    total = sum(currents)
    if total <= 0.0:
        fail(f"no current leaves the {net} taps")
    print(f"tap_currents: {net} {len(boxes)} taps, {1000 * total:.1f} mA in all, {100 * max(currents) / total:.1f}% at the busiest")
