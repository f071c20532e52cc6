#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import glob
import os
import re
import struct
import sys
import zlib

import numpy

SRAM_PREFIX = "RM_IHPSG13_"
VOLTAGE_COLUMNS = ["Instance", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


# Read the instance pins of one rail
# A power rail drops below the supply and a ground rail rises above 0 V, so both give a positive drop.
def read_drops(path, rail, supply, tool="ir_map"):
    names = []
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            missing = [column for column in VOLTAGE_COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                print(f"{tool}: FAIL {path} has no column {', '.join(missing)}")
                sys.exit(1)
            for line, row in enumerate(reader, start=2):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    print(f"{tool}: FAIL {path} line {line} is not a pin with a voltage: {row}")
                    sys.exit(1)
                drop = volts if rail == "VSS" else supply - volts
                names.append(row["Instance"])
                points.append((x, y, 1000.0 * drop))
    except OSError as error:
        print(f"{tool}: FAIL cannot read {path}: {error}")
        sys.exit(1)
    if not points:
        print(f"{tool}: FAIL {path} holds no pins")
        sys.exit(1)
    points = numpy.array(points)
    worst = int(numpy.argmax(points[:, 2]))
    print(f"{tool}: {rail}: {path}: {len(points)} pins, worst drop {points[worst, 2]:.3f} mV"
          f" ({100.0 * points[worst, 2] / (1000.0 * supply):.3f} %) at {names[worst]}"
          f" ({points[worst, 0]:.2f}, {points[worst, 1]:.2f})")
    return names, points


# Read macro sizes from LEF
def read_macro_sizes(paths, tool="ir_map"):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"{tool}: FAIL cannot read {path}: {error}")
            sys.exit(1)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Transform a pin rectangle by its orientation
def orient_box(box, orient):
    x0, y0, x1, y1 = box
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    turn = turns.get(orient, turns["N"])
    corners = [turn(x0, y0), turn(x1, y1)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


# Read the die, the supply pins and the components of a DEF
def read_def(path, tool="ir_map"):
    layout = {"units": 1000.0, "die": None, "pins": [], "components": {}}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        print(f"{tool}: FAIL cannot read {path}: {error}")
        sys.exit(1)
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    layout["die"] = tuple(value / layout["units"] for value in numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                add_component(layout, statement)
            else:
                add_pin(layout, statement)
            statement = ""
    if layout["die"] is None:
        print(f"{tool}: FAIL {path} has no DIEAREA")
        sys.exit(1)
    print(f"{tool}: {path}: die {layout['die'][2]:.2f} by {layout['die'][3]:.2f} um,"
          f" {len(layout['components'])} components, {len(layout['pins'])} supply pin shapes")
    return layout


def add_component(layout, statement):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement)
    if not match:
        return
    name, master, rest = match.groups()
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
    if place:
        scale = layout["units"]
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        layout["components"][name.replace("\\", "")] = (master, x, y, place.group(3))


def add_pin(layout, statement):
    net = re.search(r"\+\s*NET\s+(\S+)", statement)
    use = re.search(r"\+\s*USE\s+(\S+)", statement)
    if not net or not use or use.group(1) not in ("POWER", "GROUND"):
        return
    scale = layout["units"]
    for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
        shape = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if not shape or not place:
            continue
        box = orient_box([float(value) for value in shape.groups()[1:]], place.group(3))
        x = float(place.group(1))
        y = float(place.group(2))
        layout["pins"].append({
            "net": net.group(1), "use": use.group(1), "layer": shape.group(1),
            "box": ((x + box[0]) / scale, (y + box[1]) / scale, (x + box[2]) / scale, (y + box[3]) / scale),
        })


# Supply taps of one net on its highest pin layer
def supply_taps(layout, net, layer_order):
    pins = [pin for pin in layout["pins"] if pin["net"] == net]
    if not pins:
        return []
    top = max(pins, key=lambda pin: layer_order.get(pin["layer"], -1))["layer"]
    return [((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
            for pin in pins if pin["layer"] == top]


LAYER_ORDER = {name: index for index, name in enumerate(
    ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"])}


# Outline every SRAM as a box in um
def sram_boxes(layout, sizes, tool="ir_map"):
    boxes = []
    for name, (master, x, y, orient) in sorted(layout["components"].items()):
        if not master.startswith(SRAM_PREFIX):
            continue
        if master not in sizes:
            print(f"{tool}: FAIL no LEF size for {master} ({name}); give its LEF with --lef")
            sys.exit(1)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, (x, y, x + width, y + height)))
    return boxes


def default_lefs():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return sorted(glob.glob(os.path.join(root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "*.lef")))


# Small bitmap font, five by seven
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01111", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
}


def draw_text(image, text, left, top, colour, scale=2):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char)
        if glyph is None:
            fail(f"no glyph for '{char}'")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = left + (index * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = colour


def text_width(text, scale=2):
    return len(text) * 6 * scale - scale


# Colour ramp from dark blue through cyan and yellow to red
RAMP = numpy.array([(35, 23, 100), (40, 110, 220), (30, 190, 190), (120, 210, 60),
                    (250, 210, 30), (240, 110, 20), (180, 20, 20)], dtype=float)


def colours(values, low, high):
    share = numpy.clip((values - low) / (high - low), 0.0, 1.0) * (len(RAMP) - 1)
    index = numpy.minimum(share.astype(int), len(RAMP) - 2)
    fraction = (share - index)[..., None]
    return (RAMP[index] * (1 - fraction) + RAMP[index + 1] * fraction).astype(numpy.uint8)


# Keep the worst drop of each pixel, then fill small holes between cell pins
def rasterize(points, die, pixel):
    columns = int(numpy.ceil(die[2] / pixel))
    rows = int(numpy.ceil(die[3] / pixel))
    grid = numpy.full((rows, columns), -numpy.inf)
    column = numpy.clip((points[:, 0] / pixel).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (points[:, 1] / pixel).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), points[:, 2])
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=-numpy.inf)
        neighbours = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(numpy.isfinite(grid), grid, neighbours)
    return grid


def draw_box(image, box, origin, pixel, height, colour, fill=False):
    left = origin[0] + int(box[0] / pixel)
    right = origin[0] + int(box[2] / pixel)
    top = origin[1] + height - 1 - int(box[3] / pixel)
    bottom = origin[1] + height - 1 - int(box[1] / pixel)
    if fill:
        image[top:bottom + 1, left:right + 1] = colour
        return
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    try:
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))
    except OSError as error:
        fail(f"cannot write {path}: {error}")


# Pick legend steps of 1, 2 or 5 times a power of ten
def legend_ticks(low, high):
    span = high - low
    step = 10.0 ** numpy.floor(numpy.log10(span / 5))
    for factor in (1, 2, 5, 10):
        if span / (step * factor) <= 6:
            step *= factor
            break
    first = numpy.ceil(low / step) * step
    return [value for value in numpy.arange(first, high + step / 1000, step)]


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of the supply rails as a PNG map.")
    parser.add_argument("--vdd", help="voltage file of the power rail")
    parser.add_argument("--vss", help="voltage file of the ground rail, drawn beside the power rail")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout as DEF, for taps and SRAMs")
    parser.add_argument("--lef", action="append", help="LEF with the SRAM sizes (default: the kit's SRAM LEFs)")
    parser.add_argument("--scale", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"),
                        help="colour scale in mV, shared by every map that is compared")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
    parser.add_argument("--pixel", type=float, default=4.0, help="map pixel in um")
    parser.add_argument("--output", required=True, help="PNG to write")
    args = parser.parse_args()

    if not args.vdd and not args.vss:
        fail("give --vdd, --vss or both")
    low, high = args.scale
    if not high > low:
        fail(f"the scale top {high} mV must lie above its bottom {low} mV")

    layout = read_def(args.def_file)
    lefs = args.lef or default_lefs()
    srams = sram_boxes(layout, read_macro_sizes(lefs))
    print(f"ir_map: {len(srams)} SRAMs outlined")

    rails = []
    for rail, path in (("VDD", args.vdd), ("VSS", args.vss)):
        if not path:
            continue
        names, points = read_drops(path, rail, args.supply)
        taps = supply_taps(layout, rail, LAYER_ORDER)
        if not taps:
            fail(f"{args.def_file} has no {rail} supply pin to mark as a tap")
        print(f"ir_map: {rail}: {len(taps)} taps at x = {', '.join(f'{tap[0]:.1f}' for tap in taps)} um")
        rails.append((rail, names, points, taps))

    # Place the maps, their titles and the legend
    die = layout["die"]
    margin = 16
    gap = 24
    title = 30
    grids = [rasterize(points, die, args.pixel) for _, _, points, _ in rails]
    rows, columns = grids[0].shape
    width = 2 * margin + len(grids) * columns + (len(grids) - 1) * gap
    legend_top = margin + title + rows + 20
    height = legend_top + 16 + 8 + 20 + margin
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    # Draw each rail
    for index, ((rail, names, points, taps), grid) in enumerate(zip(rails, grids)):
        origin = (margin + index * (columns + gap), margin + title)
        tile = colours(grid, low, high)
        tile[~numpy.isfinite(grid)] = (200, 200, 200)
        image[origin[1]:origin[1] + rows, origin[0]:origin[0] + columns] = tile
        for name, box in srams:
            draw_box(image, box, origin, args.pixel, rows, (255, 255, 255))
        draw_box(image, (0, 0, die[2] - args.pixel, die[3] - args.pixel), origin, args.pixel, rows, (60, 60, 60))
        for x, y in taps:
            draw_box(image, (x - 22, y - 22, x + 22, y + 22), origin, args.pixel, rows, (0, 0, 0), fill=True)
            draw_box(image, (x - 14, y - 14, x + 14, y + 14), origin, args.pixel, rows, (255, 255, 255), fill=True)
        worst = int(numpy.argmax(points[:, 2]))
        x, y = points[worst, 0], points[worst, 1]
        draw_box(image, (x - 40, y - 1, x + 40, y + 1), origin, args.pixel, rows, (0, 0, 0), fill=True)
        draw_box(image, (x - 1, y - 40, x + 1, y + 40), origin, args.pixel, rows, (0, 0, 0), fill=True)
        draw_text(image, f"{rail}   worst {points[worst, 2]:.2f} mV", origin[0], margin, (0, 0, 0))
        clipped = int(numpy.sum(grid > high))
        if clipped:
            print(f"ir_map: {rail}: {clipped} pixels lie above the scale top of {high} mV")

    # Draw the legend bar with its ticks in mV
    bar_left = margin
    bar_right = width - margin - text_width(" mV") - 4
    ramp = numpy.linspace(low, high, bar_right - bar_left)
    image[legend_top:legend_top + 16, bar_left:bar_right] = colours(ramp, low, high)[None, :, :]
    decimals = 0 if all(abs(value - round(value)) < 1e-6 for value in legend_ticks(low, high)) else 1
    for value in legend_ticks(low, high):
        x = bar_left + int(round((value - low) / (high - low) * (bar_right - bar_left - 1)))
        image[legend_top + 16:legend_top + 22, x] = (0, 0, 0)
        label = f"{value:.{decimals}f}"
        left = min(max(x - text_width(label) // 2, 0), width - text_width(label))
        draw_text(image, label, left, legend_top + 24, (0, 0, 0))
    draw_text(image, "mV", bar_right + 8, legend_top + 1, (0, 0, 0))

    write_png(args.output, image)
    print(f"ir_map: wrote {args.output}, {width} by {height} pixels, {args.pixel} um per pixel,"
          f" scale {low} to {high} mV")


if __name__ == "__main__":
    main()
