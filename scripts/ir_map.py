#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Draw the static drop of one or two supply nets as a PNG heat map.")
parser.add_argument("--vdd", required=True, help="sign-off voltage file of the power net")
parser.add_argument("--vss", help="sign-off voltage file of the ground net, drawn beside the power net")
parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
parser.add_argument("--limit", type=float, default=1.6, help="drop limit in percent, the top of the colour scale")
parser.add_argument("--cell", type=float, default=10.0, help="map cell in um")
parser.add_argument("--output", required=True)
args = parser.parse_args()


# Read the instance pins of one net
def read_drops(path, ground):
    points = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
                drop = volts if ground else args.supply - volts
                points.append((x, y, 100.0 * drop / args.supply))
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ir_map: cannot read {path}: {error}")
    if not points:
        sys.exit(f"ir_map: {path} holds no pins")
    print(f"ir_map: {path}: {len(points)} pins, worst drop {max(p[2] for p in points):.3f}%")
    return points


# Keep the worst drop of each map cell
def grid(points, width, height):
    columns = int(width / args.cell) + 1
    rows = int(height / args.cell) + 1
    cells = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = int(x / args.cell)
        row = rows - 1 - int(y / args.cell)
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop
    return cells


# Map a drop to blue through red
def colour(drop):
    if drop is None:
        return (0, 0, 0)
    share = max(0.0, min(1.0, drop / args.limit))
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


maps = [read_drops(args.vdd, False)]
if args.vss:
    maps.append(read_drops(args.vss, True))
width = max(p[0] for points in maps for p in points) + args.cell
height = max(p[1] for points in maps for p in points) + args.cell
grids = [grid(points, width, height) for points in maps]

# Lay the maps side by side with a gap and a scale bar below
gap = 4
bar = 12
rows = len(grids[0])
columns = len(grids[0][0])
image_width = columns * len(grids) + gap * (len(grids) - 1)
image = []
for row in range(rows):
    line = []
    for index, cells in enumerate(grids):
        if index:
            line.extend([(255, 255, 255)] * gap)
        line.extend(colour(drop) for drop in cells[row])
    image.append(line)
for _ in range(bar):
    image.append([colour(args.limit * column / (image_width - 1)) for column in range(image_width)])

# Write the PNG
raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
header = struct.pack(">IIBBBBB", image_width, len(image), 8, 2, 0, 0, 0)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", header))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"ir_map: wrote {args.output}, {image_width} by {len(image)} pixels, scale 0 to {args.limit}%")
