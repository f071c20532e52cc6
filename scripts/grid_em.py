#!/usr/bin/env python3
# Supply grid current density

import argparse
import collections
import csv
import math
import os
import re
import sys

parser = argparse.ArgumentParser(
    description="Hold every piece of the supply grid to the technology LEF's average current density, "
    "from the grid analysis's piece currents and the rail's shapes.")
parser.add_argument("--lef", required=True, help="the technology LEF, with DCCURRENTDENSITY AVERAGE on each layer")
parser.add_argument("--run", required=True, help="folder with NET.current.csv and NET.shapes.tsv of each net")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--power", required=True, help="instance power table of the run (instance, ..., total_w)")
parser.add_argument("--supply-v", type=float, required=True)
parser.add_argument("--label", required=True, help="the power that the run solved, for the report")
parser.add_argument("--tsv", help="table of the worst piece of each layer and net")
parser.add_argument("--rst", help="the same tables in reStructuredText")
args = parser.parse_args()

TOLERANCE = 0.0005
BUCKET = 10.0
CURRENT_TOLERANCE = 0.02


def fail(message):
    sys.exit(f"grid_em: FAIL {message}")


def say(message):
    print(f"grid_em: {message}", flush=True)


# Read each layer's kind and limit from the technology LEF
# Metal limits are in mA per um of width and cut limits in mA per cut.
try:
    lef = open(args.lef).read()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")
layers = []
kinds = {}
limits = {}
for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", lef, re.S | re.M):
    name, body = match.group(1), match.group(2)
    kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
    if not kind or kind.group(1) not in ("ROUTING", "CUT"):
        continue
    layers.append(name)
    kinds[name] = kind.group(1)
    density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.M)
    if density:
        limits[name] = float(density.group(1))
if not layers:
    fail(f"{args.lef} has no routing or cut layer")
say(f"limits from {args.lef}: " + ", ".join(
    f"{name} {limits[name]:g} mA{'/um' if kinds[name] == 'ROUTING' else ' a cut'}" for name in layers if name in limits))


def limit_of(layer, where):
    if layer not in limits:
        fail(f"{where}: layer {layer} has no current limit in {args.lef}")
    return limits[layer]


def cut_between(lower, upper, where):
    if lower not in kinds or upper not in kinds:
        fail(f"{where}: unknown layer {lower if lower not in kinds else upper}")
    low, high = sorted((layers.index(lower), layers.index(upper)))
    if high - low != 2 or kinds[layers[low + 1]] != "CUT":
        fail(f"{where}: {lower} and {upper} are not joined by one cut layer")
    return layers[low + 1]


# Spatial buckets of rectangles
def buckets_of(x0, y0, x1, y1):
    for bx in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
        for by in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
            yield bx, by


def read_shapes(path):
    metals = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = []
    via_index = collections.defaultdict(lambda: collections.defaultdict(list))
    pins = collections.defaultdict(list)
    taps = []
    header = "kind\tlayer\tbelow\tabove\tx0\ty0\tx1\ty1\tcuts\towner"
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            fail(f"{path}: unexpected header '{first}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) != 10:
                fail(f"{where}: cannot read '{line.strip()}'")
            kind, layer, below, above = fields[:4]
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[4:8])
                cuts = int(fields[8])
            except ValueError:
                fail(f"{where}: cannot read '{line.strip()}'")
            if layer not in kinds or x1 < x0 or y1 < y0:
                fail(f"{where}: bad layer or box in '{line.strip()}'")
            box = (x0, y0, x1, y1)
            if kind in ("wire", "pad", "pin", "tap"):
                if kinds[layer] != "ROUTING":
                    fail(f"{where}: a {kind} on cut layer {layer}")
                index = len(metals[layer]["boxes"])
                metals[layer]["boxes"].append(box)
                for key in buckets_of(*box):
                    metals[layer][key].append(index)
                if kind == "pin":
                    pins[fields[9]].append((layer, box))
                if kind == "tap":
                    taps.append((fields[9], layer, box))
            elif kind == "via":
                if kinds[layer] != "CUT" or cuts < 1 or cut_between(below, above, where) != layer:
                    fail(f"{where}: bad via '{line.strip()}'")
                index = len(vias)
                vias.append({"cut": layer, "box": box, "cuts": cuts, "current": 0.0, "pieces": 0, "largest": 0.0})
                for key in buckets_of(*box):
                    via_index[layer][key].append(index)
            else:
                fail(f"{where}: unknown kind {kind}")
    return metals, vias, via_index, pins, taps


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def overlaps(a, b):
    return a[0] <= b[2] + TOLERANCE and b[0] <= a[2] + TOLERANCE and a[1] <= b[3] + TOLERANCE and b[1] <= a[3] + TOLERANCE


# Narrowest cross-section along a piece
# Each point of the piece takes the widest shape that covers it; a gap fails the piece.
def piece_width(shapes, x0, y0, x1, y1, where):
    horizontal = abs(y0 - y1) <= TOLERANCE
    vertical = abs(x0 - x1) <= TOLERANCE
    if not horizontal and not vertical:
        fail(f"{where}: piece is neither horizontal nor vertical")
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    candidates = set()
    for key in buckets_of(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        candidates.update(shapes.get(key, ()))
    spans = []
    for index in candidates:
        box = shapes["boxes"][index]
        if horizontal and box[1] - TOLERANCE <= y0 <= box[3] + TOLERANCE:
            spans.append((box[0], box[2], box[3] - box[1]))
        elif not horizontal and box[0] - TOLERANCE <= x0 <= box[2] + TOLERANCE:
            spans.append((box[1], box[3], box[2] - box[0]))
    if horizontal and vertical:
        covering = [width for start, end, width in spans if start - TOLERANCE <= low <= end + TOLERANCE]
        if not covering:
            fail(f"{where}: no shape at the piece")
        return max(covering)
    points = sorted({low, high} | {value for start, end, _ in spans for value in (start, end) if low < value < high})
    narrowest = None
    for start, end in zip(points, points[1:]):
        middle = (start + end) / 2
        covering = [width for begin, finish, width in spans if begin - TOLERANCE <= middle <= finish + TOLERANCE]
        if not covering:
            fail(f"{where}: no shape covers the piece from {start:.4f} to {end:.4f}")
        widest = max(covering)
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest


def find_via(vias, via_index, cut, x0, y0, x1, y1, where):
    candidates = set()
    for key in buckets_of(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)):
        candidates.update(via_index[cut].get(key, ()))
    found = [index for index in candidates if inside(vias[index]["box"], x0, y0) and inside(vias[index]["box"], x1, y1)]
    if not found:
        fail(f"{where}: no {cut} via holds both ends of the piece")
    middle = ((x0 + x1) / 2, (y0 + y1) / 2)

    def distance(index):
        box = vias[index]["box"]
        return abs((box[0] + box[2]) / 2 - middle[0]) + abs((box[1] + box[3]) / 2 - middle[1])
    return min(found, key=distance)


# Read the instance power
power = {}
try:
    with open(args.power) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{args.power}: no header with instance, cell and total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[-1]))
            except (IndexError, ValueError):
                fail(f"{args.power}:{number}: cannot read '{line.strip()}'")
except OSError as error:
    fail(f"cannot read {args.power}: {error}")
total_w = sum(value for _, value in power.values())
if total_w <= 0:
    fail(f"{args.power}: no power")
say(f"{len(power)} instances, {1e3 * total_w:.2f} mW in {args.power}")

worst_rows = []
tap_rows = []
sram_rows = []
over = []
for net in args.nets:
    shapes_path = os.path.join(args.run, f"{net}.shapes.tsv")
    current_path = os.path.join(args.run, f"{net}.current.csv")
    metals, vias, via_index, pins, taps = read_shapes(shapes_path)
    say(f"{net}: {sum(len(layer['boxes']) for layer in metals.values())} metal shapes, {len(vias)} vias, "
        f"{len(pins)} macro pins, {len(taps)} taps from {shapes_path}")
    if not taps:
        fail(f"{shapes_path}: no tap")

    # Read the pieces and hold each metal piece to its layer's limit
    worst = {}
    pieces = []
    try:
        handle = open(current_path, newline="")
    except OSError as error:
        fail(f"cannot read {current_path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                    "Node1 Y location", "Current"]
        if header != expected:
            fail(f"{current_path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            where = f"{current_path}:{number}"
            if len(row) != 7:
                fail(f"{where}: cannot read {row}")
            try:
                x0, y0, x1, y1, amperes = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except ValueError:
                fail(f"{where}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amperes)):
                fail(f"{where}: not a number in {row}")
            lower, upper = row[0], row[3]
            milliamps = abs(amperes) * 1e3
            pieces.append((lower, x0, y0, upper, x1, y1, milliamps))
            if lower == upper:
                if lower not in metals:
                    fail(f"{where}: no {lower} shape on {net}")
                width = piece_width(metals[lower], x0, y0, x1, y1, where)
                if width <= 0:
                    fail(f"{where}: zero width")
                ratio = milliamps / (limit_of(lower, where) * width)
                entry = (ratio, milliamps, f"{width:.3f} um", f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                if lower not in worst or ratio > worst[lower][0]:
                    worst[lower] = entry
                if ratio > 1:
                    over.append(f"{net} {lower} piece {entry[3]}: {milliamps:.3f} mA on {width:.3f} um, {ratio:.3f} of the limit")
            else:
                cut = cut_between(lower, upper, where)
                index = find_via(vias, via_index, cut, x0, y0, x1, y1, where)
                vias[index]["current"] += milliamps
                vias[index]["pieces"] += 1
                vias[index]["largest"] = max(vias[index]["largest"], milliamps)
    if not pieces:
        fail(f"{current_path}: no piece")

    # Hold each via array to its cut limit
    # The analysis joins a few nodes of the lower metal to nodes of the upper one across an array,
    # so an array's current is the sum of its pieces. Each piece is taken to share its array's cuts
    # equally with the others, and the cut current is that of the largest piece.
    for via in vias:
        if via["pieces"] == 0:
            continue
        per_cut = via["largest"] * via["pieces"] / via["cuts"]
        ratio = per_cut / limit_of(via["cut"], current_path)
        box = via["box"]
        place = f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})"
        via["ratio"] = ratio
        via["per_cut"] = per_cut
        entry = (ratio, via["current"], f"{via['cuts']} cuts", place)
        if via["cut"] not in worst or ratio > worst[via["cut"]][0]:
            worst[via["cut"]] = entry
        if ratio > 1:
            over.append(f"{net} {via['cut']} array at {place}: {via['current']:.3f} mA on {via['cuts']} cuts, {ratio:.3f} of the limit")
    unused = sum(1 for via in vias if via["pieces"] == 0)
    say(f"{net}: {len(pieces)} pieces, {len(vias) - unused} via arrays with current, {unused} without a piece")
    for layer in layers:
        if layer in worst:
            ratio, milliamps, size, place = worst[layer]
            worst_rows.append((net, layer, place, milliamps, size, limits[layer], ratio))
            say(f"{net}: {layer} worst {milliamps:.4f} mA on {size} at {place}, {ratio:.3f} of the limit")

    # Current into the grid at each tap, and the arrays under it
    net_total = 0.0
    for name, layer, box in sorted(taps, key=lambda tap: tap[2][0]):
        entering = 0.0
        for lower, x0, y0, upper, x1, y1, milliamps in pieces:
            if lower == layer and upper == layer and inside(box, x0, y0) != inside(box, x1, y1):
                entering += milliamps
            elif lower != upper and (lower == layer and inside(box, x0, y0) or upper == layer and inside(box, x1, y1)):
                entering += milliamps
        net_total += entering
        # Take the arrays under the tap and the nearest one on each side of it along its bar
        # The tap runs from its bar to the die edge, so the bar is the widest shape that it overlaps.
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        indices = {index for bucket in buckets_of(*box) for index in metals[layer].get(bucket, ())}
        bars = [metals[layer]["boxes"][index] for index in indices
                if overlaps(metals[layer]["boxes"][index], box) and metals[layer]["boxes"][index][2] - metals[layer]["boxes"][index][0] > box[2] - box[0]]
        if not bars:
            fail(f"{net}: no {layer} bar under the tap at {centre}")
        bar = max(bars, key=lambda bar: bar[2] - bar[0])
        along = sorted((via for via in vias if via["pieces"] and via["box"][1] <= bar[3] and via["box"][3] >= bar[1]
                        and layers.index(via["cut"]) == layers.index(layer) - 1), key=lambda via: via["box"][0])
        under = [via for via in along if overlaps(via["box"], box)]
        west = [via for via in along if via["box"][2] < box[0] and via not in under]
        east = [via for via in along if via["box"][0] > box[2] and via not in under]
        under = west[-1:] + under + east[:1]
        if not under:
            fail(f"{net}: no via array under the tap at {centre} or beside it")
        for via in sorted(under, key=lambda via: via["box"][0]):
            vbox = via["box"]
            tap_rows.append((net, f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})", entering,
                             f"{via['cut']} at ({(vbox[0] + vbox[2]) / 2:.2f}, {(vbox[1] + vbox[3]) / 2:.2f})",
                             via["cuts"], via["current"], via["per_cut"], via["ratio"]))
        say(f"{net}: tap at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}) takes {entering:.3f} mA, "
            f"{len(under)} arrays under it, worst {max(via['ratio'] for via in under):.3f} of the cut limit")
    expected_ma = 1e3 * total_w / args.supply_v
    say(f"{net}: {net_total:.3f} mA through the taps against {expected_ma:.3f} mA of the instances' power")
    if abs(net_total - expected_ma) > CURRENT_TOLERANCE * expected_ma:
        fail(f"{net}: the taps carry {net_total:.3f} mA, the instances draw {expected_ma:.3f} mA")

    # Current into each SRAM's supply pins
    # The analysis gives no direction, and the straps over an SRAM pass current through its pins
    # from one array to the next, so the arrays on the pins carry at least what the SRAM draws.
    pin_index = collections.defaultdict(list)
    instances = collections.defaultdict(list)
    for owner, shapes in pins.items():
        instance = owner.rsplit("/", 1)[0]
        for layer, box in shapes:
            instances[instance].append((layer, box))
            for key in buckets_of(*box):
                pin_index[key].append((instance, layer, box))

    def owners(box, layer=None):
        found = set()
        for key in buckets_of(*box):
            for instance, pin_layer, pin_box in pin_index.get(key, ()):
                if (layer is None or layer == pin_layer) and overlaps(box, pin_box):
                    found.add(instance)
        return found

    arrays = collections.defaultdict(list)
    for via in vias:
        if via["pieces"]:
            for instance in owners(via["box"]):
                arrays[instance].append(via)
    pin_ratio = collections.defaultdict(float)
    for lower, x0, y0, upper, x1, y1, milliamps in pieces:
        if lower != upper:
            continue
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        for instance in owners(box, lower):
            if any(layer == lower and inside(pin_box, x0, y0) and inside(pin_box, x1, y1) for layer, pin_box in instances[instance]):
                width = piece_width(metals[lower], x0, y0, x1, y1, f"{net} {instance}")
                pin_ratio[instance] = max(pin_ratio[instance], milliamps / (limits[lower] * width))
    for instance in sorted(instances):
        if not arrays[instance]:
            fail(f"{net}: no via array reaches the pins of {instance}")
        entering = sum(via["current"] for via in arrays[instance])
        plain = instance.replace("\\", "")
        if plain not in power:
            fail(f"{net}: no power for {instance} in {args.power}")
        drawn = 1e3 * power[plain][1] / args.supply_v
        sram_rows.append((net, plain, power[plain][0], entering, drawn, len(arrays[instance]),
                          max(via["per_cut"] for via in arrays[instance]), max(via["ratio"] for via in arrays[instance]),
                          pin_ratio[instance]))
        if entering < (1 - CURRENT_TOLERANCE) * drawn:
            fail(f"{net}: the arrays on {instance} carry {entering:.4f} mA, less than the {drawn:.4f} mA it draws")
    if instances:
        say(f"{net}: {len(instances)} SRAMs, worst pin array {max(row[7] for row in sram_rows if row[0] == net):.3f} "
            f"of the cut limit, worst pin piece {max(pin_ratio.values(), default=0):.3f} of the metal limit")

# Write the tables
if args.tsv:
    with open(args.tsv, "w") as handle:
        handle.write("net\tlayer\tplace\tcurrent_ma\tsize\tlimit\tratio\n")
        for row in worst_rows:
            handle.write("\t".join([row[0], row[1], row[2], f"{row[3]:.4f}", row[4], f"{row[5]:g}", f"{row[6]:.4f}"]) + "\n")
if args.rst:
    with open(args.rst, "w") as handle:
        handle.write(f".. Generated by scripts/grid_em.py from {args.run} ({args.label})\n\n")
        handle.write(".. list-table:: Worst piece of each layer\n   :header-rows: 1\n\n")
        handle.write("   * - net\n     - layer\n     - place (um)\n     - current (mA)\n     - width or cuts\n     - limit\n     - ratio\n")
        for net, layer, place, milliamps, size, limit, ratio in worst_rows:
            unit = "mA/um" if kinds[layer] == "ROUTING" else "mA a cut"
            handle.write(f"   * - {net}\n     - {layer}\n     - {place}\n     - {milliamps:.3f}\n     - {size}\n"
                         f"     - {limit:g} {unit}\n     - {ratio:.3f}\n")
        handle.write("\n.. list-table:: Taps and the arrays under them\n   :header-rows: 1\n\n")
        handle.write("   * - net\n     - tap (um)\n     - tap current (mA)\n     - array\n     - cuts\n"
                     "     - array current (mA)\n     - per cut (mA)\n     - ratio\n")
        for net, tap, entering, array, cuts, current, per_cut, ratio in tap_rows:
            handle.write(f"   * - {net}\n     - {tap}\n     - {entering:.3f}\n     - {array}\n     - {cuts}\n"
                         f"     - {current:.3f}\n     - {per_cut:.3f}\n     - {ratio:.3f}\n")
        handle.write("\n.. list-table:: SRAM supply pins\n   :header-rows: 1\n\n")
        handle.write("   * - net\n     - instance\n     - drawn (mA)\n     - on its arrays (mA)\n     - arrays\n"
                     "     - worst per cut (mA)\n     - cut ratio\n     - pin ratio\n")
        for net, instance, cell, entering, drawn, arrays, per_cut, ratio, pin_ratio in sram_rows:
            handle.write(f"   * - {net}\n     - {instance}\n     - {drawn:.3f}\n     - {entering:.3f}\n     - {arrays}\n"
                         f"     - {per_cut:.4f}\n     - {ratio:.3f}\n     - {pin_ratio:.3f}\n")

worst_ratio = max(row[6] for row in worst_rows)
if over:
    for line in over[:20]:
        say(f"over the limit: {line}")
    fail(f"{len(over)} pieces over their limit at {args.label}, worst {worst_ratio:.3f}")
say(f"pass, every piece within its limit at {args.label}, worst {worst_ratio:.3f} of the limit "
    f"({max(worst_rows, key=lambda row: row[6])[0]} {max(worst_rows, key=lambda row: row[6])[1]})")
