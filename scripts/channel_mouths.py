#!/usr/bin/env python3
# Nets, tracks and overflow at each mouth of the bank channels, from a global route

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Count the nets that the global route takes through each mouth of each channel between two banks of a stack, the horizontal tracks there, and the overflow around it.")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the SRAM outlines")
parser.add_argument("--guide", required=True, help="route guides of the global route")
parser.add_argument("--report", required=True, help="congestion report of the global route")
parser.add_argument("--pitch", type=float, default=0.42, help="track pitch of Metal3 and Metal5 in um")
parser.add_argument("--adjust", default="Metal3=0.15,Metal5=0.1", help="global-route adjustments of the horizontal layers")
parser.add_argument("--reach", type=float, default=60.0, help="overflow counted within this distance of a mouth, in um")
parser.add_argument("--rst", help="write the table as reStructuredText")
args = parser.parse_args()

LAYERS = ("Metal3", "Metal5")
SRAM_SIZES = {256: (784.48, 118.78), 64: (784.48, 64.36)}


def fail(message):
    sys.exit(f"channel_mouths: {message}")


try:
    adjust = {name: float(value) for name, value in (item.split("=") for item in args.adjust.split(","))}
except ValueError:
    fail(f"cannot read --adjust {args.adjust}")
if set(adjust) != set(LAYERS):
    fail(f"--adjust must give {', '.join(LAYERS)}")

# SRAM outlines
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"{args.def_file} has no units")
dbu = float(units.group(1))
banks = []
for match in re.finditer(r"- (\S+) RM_IHPSG13_1P_(\d+)x64\S* \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
    if int(match.group(2)) != 256:
        continue
    width, height = SRAM_SIZES[256]
    x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
    banks.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
if len(banks) != 8:
    fail(f"{args.def_file}: {len(banks)} window banks, not 8")
core = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_centre = (int(core.group(1)) + int(core.group(3))) / 2 / dbu

# Channels: the gap between two banks of one stack, one above the other
channels = []
for stack in ("u_ref_fwd", "u_ref_bwd"):
    column = sorted((b for b in banks if b[0].startswith(stack)), key=lambda b: b[2])
    if len(column) != 4:
        fail(f"{stack}: {len(column)} banks, not 4")
    west = column[0][3] < die_centre
    for lower, upper in zip(column, column[1:]):
        bottom, top = lower[4], upper[2]
        spine = lower[3] if west else lower[1]
        outer = lower[1] if west else lower[3]
        numbers = [re.search(r"u_bank_(\d)", bank[0]).group(1) for bank in (lower, upper)]
        name = f"{stack} {numbers[0]}-{numbers[1]}"
        channels.append((name, bottom, top, spine, outer, west))

# Nets through each mouth: a guide on Metal3 or Metal5 that crosses the bank edge inside the channel
mouths = {}
for name, bottom, top, spine, outer, west in channels:
    for side, x in (("spine", spine), ("outer", outer)):
        mouths[(name, side)] = {"x": x, "bottom": bottom, "top": top, "nets": set(), "overflow": 0}
try:
    guide = open(args.guide)
except OSError as error:
    fail(f"cannot read {args.guide}: {error}")
net = None
boxes = 0
for line in guide:
    fields = line.split()
    if len(fields) == 1 and fields[0] not in "()":
        net = fields[0]
    elif len(fields) == 5:
        if net is None:
            fail(f"{args.guide}: a guide outside a net")
        layer = fields[4]
        if layer not in LAYERS:
            continue
        x1, y1, x2, y2 = (int(value) / dbu for value in fields[:4])
        centre = (y1 + y2) / 2
        boxes += 1
        for mouth in mouths.values():
            if x1 < mouth["x"] < x2 and mouth["bottom"] <= centre <= mouth["top"]:
                mouth["nets"].add(net)
    elif fields and fields[0] not in "()":
        fail(f"{args.guide}: cannot read '{line.strip()}'")
if not boxes:
    fail(f"{args.guide}: no guide on {' or '.join(LAYERS)}")

# Overflow near each mouth
try:
    report = open(args.report).read()
except OSError as error:
    fail(f"cannot read {args.report}: {error}")
pattern = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs: .*\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
edges = [(int(m.group(4)), *map(float, m.groups()[4:])) for m in pattern.finditer(report)]
if report.count("violation type:") != len(edges):
    fail(f"{args.report}: {report.count('violation type:')} markers, of which {len(edges)} could be read")
total = sum(edge[0] for edge in edges)
counted = 0
for overflow, x1, y1, x2, y2 in edges:
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    for mouth in mouths.values():
        if abs(cx - mouth["x"]) <= args.reach and mouth["bottom"] - 10.0 <= cy <= mouth["top"] + 10.0:
            mouth["overflow"] += overflow
            counted += overflow
            break

# Table
rows = []
for (name, side), mouth in mouths.items():
    height = mouth["top"] - mouth["bottom"]
    tracks = sum(int(height / args.pitch) * (1.0 - adjust[layer]) for layer in LAYERS)
    rows.append((name, side, f"{mouth['x']:.1f}", f"{mouth['bottom']:.1f}-{mouth['top']:.1f}", len(mouth["nets"]), int(tracks),
                 f"{100.0 * len(mouth['nets']) / tracks:.0f}%", mouth["overflow"]))
header = ("channel", "mouth", "x um", "y um", "nets", "tracks", "use", "overflow")
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
print(f"channel_mouths: overflow {total} in all, {counted} within {args.reach:.0f} um of a channel mouth")
if args.rst:
    with open(args.rst, "w") as out:
        out.write(".. Generated by scripts/channel_mouths.py from a global route\n\n")
        rule = "  ".join("=" * width for width in widths)
        out.write(rule + "\n" + "  ".join(str(v).ljust(w) for v, w in zip(header, widths)) + "\n" + rule + "\n")
        for row in rows:
            out.write("  ".join(str(v).ljust(w) for v, w in zip(row, widths)) + "\n")
        out.write(rule + "\n")
