#!/usr/bin/env python3
# Global-route overflow map

import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Draw the global router's overflowed edges over the SRAM outlines, horizontal and vertical side by side.")
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout, for the die and the SRAMs")
parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
parser.add_argument("--top", type=int, default=12, help="overflow drawn at full colour")
parser.add_argument("--max-overflow", type=int, help="fail above this total overflow")
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion_map: {message}")


# Read the die and the SRAM outlines
# Sizes from the SRAMs' LEF, by word count
SRAM_SIZES = {256: (784.48, 118.78), 64: (784.48, 64.36)}
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    fail(f"{args.def_file} has no units or die area")
dbu = float(units.group(1))
die_width = int(die.group(3)) / dbu
die_height = int(die.group(4)) / dbu
srams = []
for match in re.finditer(r"- \S+ (RM_IHPSG13_1P_(\d+)x64\S*) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
    width, height = SRAM_SIZES[int(match.group(2))]
    srams.append((int(match.group(3)) / dbu, int(match.group(4)) / dbu, width, height))
print(f"congestion_map: die {die_width:.1f} x {die_height:.1f} um, {len(srams)} SRAMs")

# Read each overflowed edge
try:
    report = open(args.report).read()
except OSError as error:
    fail(f"cannot read {args.report}: {error}")
pattern = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
edges = [(m.group(1)[0], int(m.group(4)), *map(float, m.groups()[4:])) for m in pattern.finditer(report)]
markers = report.count("violation type:")
if markers != len(edges):
    fail(f"{args.report}: {markers} markers, of which {len(edges)} could be read")
totals = {"H": 0, "V": 0}
for kind, overflow, *_ in edges:
    totals[kind] += overflow
print(f"congestion_map: {len(edges)} edges, overflow {totals['H']} horizontal and {totals['V']} vertical")

# Draw two panels, horizontal then vertical
width = int(die_width / args.scale) + 1
height = int(die_height / args.scale) + 1
gap = 8
pixels = [[(0, 0, 0)] * (2 * width + gap) for _ in range(height)]


def fill(panel, x1, y1, x2, y2, colour):
    left = panel * (width + gap)
    for row in range(max(0, int(y1 / args.scale)), min(height, int(y2 / args.scale) + 1)):
        for column in range(max(0, int(x1 / args.scale)), min(width, int(x2 / args.scale) + 1)):
            pixels[height - 1 - row][left + column] = colour


for panel in (0, 1):
    fill(panel, 0, 0, die_width, die_height, (40, 40, 40))
    for x, y, sram_width, sram_height in srams:
        fill(panel, x, y, x + sram_width, y + sram_height, (110, 110, 110))
for kind, overflow, x1, y1, x2, y2 in edges:
    share = min(1.0, overflow / args.top)
    colour = (255, int(230 * (1 - share)), 0)
    fill(0 if kind == "H" else 1, x1, y1, x2, y2, colour)


# Write the PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", 2 * width + gap, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(args.output, "wb") as handle:
    handle.write(png)
print(f"congestion_map: wrote {args.output}")
if args.max_overflow is not None:
    total = totals["H"] + totals["V"]
    if total > args.max_overflow:
        fail(f"FAIL overflow {total} over {args.max_overflow}")
    print(f"congestion_map: overflow {total}, at most {args.max_overflow}")
