#!/usr/bin/env python3
# Static drop hot spots

import argparse
import csv
import sys
from collections import Counter

import numpy

from ir_map import LAYER_ORDER, SRAM_PREFIX, default_lefs, read_def, read_drops, read_macro_sizes, \
    sram_boxes, supply_taps

CLOCK_PREFIXES = ("clkbuf", "clkload", "clk_", "clknet")
CLOCK_MASTERS = ("sg13g2_slgcp",)
UNIT_KINDS = [("u_rot_", "rotator"), ("u_interp_", "interpolator"), ("u_ref_", "window"),
              ("u_cost_", "cost array"), ("u_average", "averager")]


def fail(message):
    print(f"ir_hotspots: FAIL {message}")
    sys.exit(1)


# Read each instance's power in W
def read_power(path):
    power = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
                fail(f"{path} has no instance and total_w columns")
            for line, row in enumerate(reader, start=2):
                try:
                    power[row["instance"].replace("\\", "")] = (row.get("cell", ""), float(row["total_w"]))
                except (TypeError, ValueError):
                    fail(f"{path} line {line} has no power: {row}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not power:
        fail(f"{path} holds no instances")
    total = sum(value for _, value in power.values())
    print(f"ir_hotspots: {path}: {len(power)} instances, {1000.0 * total:.3f} mW")
    return power


# Read the via nodes, the TopMetal1 strap pitch and the supply bar of one rail from its segment currents
# The bar is the TopMetal2 run along the edge within the taps' height, taken at its drawn length.
def read_vias(path, pairs, tap_low, tap_high):
    nodes = {pair: [] for pair in pairs}
    straps = {"x": {}, "y": {}}
    bar = [numpy.inf, -numpy.inf]
    levels = {}
    count = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or len(header) < 7 or "Node0 Layer" not in header[0]:
                fail(f"{path} is not a segment current file (header {header})")
            for line, row in enumerate(reader, start=2):
                count += 1
                if len(row) < 7:
                    fail(f"{path} line {line} is not a segment: {row}")
                pair = (row[0], row[3])
                if pair not in nodes and pair not in (("TopMetal1", "TopMetal1"), ("TopMetal2", "TopMetal2")):
                    continue
                try:
                    x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path} line {line} is not a segment: {row}")
                if pair == ("TopMetal2", "TopMetal2"):
                    if abs(y0 - y1) < 0.01 and tap_low <= y0 <= tap_high:
                        bar = [min(bar[0], x0, x1), max(bar[1], x0, x1)]
                        levels[round(y0, 2)] = levels.get(round(y0, 2), 0.0) + abs(x1 - x0)
                elif pair in nodes:
                    nodes[pair].append((x0, y0))
                elif abs(x0 - x1) < 0.01:
                    straps["x"][round(x0)] = straps["x"].get(round(x0), 0.0) + abs(y1 - y0)
                else:
                    straps["y"][round(y0)] = straps["y"].get(round(y0), 0.0) + abs(x1 - x0)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not count:
        fail(f"{path} holds no segments")
    for pair in pairs:
        if not nodes[pair]:
            fail(f"{path} has no {pair[0]} to {pair[1]} via")
    # Keep the straps that run most of the way across, in the direction that holds the most metal
    lengths = max(straps.values(), key=lambda found: sum(found.values()))
    if not lengths:
        fail(f"{path} has no TopMetal1 straps")
    # Take the grid's pitch as the most common spacing of the full-length straps, since the hot-spot
    # pairs and the short pairs under the stacks add straps off the grid's pitch
    places = [place for place, length in lengths.items() if length >= 0.9 * max(lengths.values())]
    spacing = numpy.diff(sorted(places))
    spacing = spacing[spacing > 10]
    if not len(spacing):
        fail(f"{path} has no TopMetal1 straps")
    values, counts = numpy.unique(numpy.round(spacing / 5.0) * 5.0, return_counts=True)
    pitch = float(values[numpy.argmax(counts)])
    if not bar[1] > bar[0]:
        fail(f"{path} has no TopMetal2 bar within the taps' height, y = {tap_low:.1f} to {tap_high:.1f} um")
    level = max(levels, key=levels.get)
    print(f"ir_hotspots: {path}: {count} segments, "
          + ", ".join(f"{len(set(nodes[pair]))} {pair[0]}-{pair[1]} vias" for pair in pairs)
          + f", TopMetal1 straps at a {pitch:.1f} um pitch,"
          f" supply bar from x = {bar[0]:.1f} to {bar[1]:.1f} um at y = {level:.1f} um")
    return {pair: numpy.unique(numpy.array(nodes[pair]), axis=0) for pair in pairs}, pitch, (bar[0], bar[1], level)


# Distance from each point to the nearest target, searched within a strap pitch of its tile
# With a rail height, only targets on the point's own rail count, since current reaches a cell along its rail.
def nearest_distance(points, tiles, targets, tile, search, rail_height=None):
    distance = numpy.full(len(points), search)
    order = numpy.argsort(tiles, kind="stable")
    keys, starts = numpy.unique(tiles[order], return_index=True)
    ends = list(starts[1:]) + [len(order)]
    for key, start, end in zip(keys, starts, ends):
        members = order[start:end]
        column, row = divmod(int(key), 100000)
        x0, y0 = column * tile - search, row * tile - search
        x1, y1 = (column + 1) * tile + search, (row + 1) * tile + search
        near = targets[(targets[:, 0] >= x0) & (targets[:, 0] <= x1) & (targets[:, 1] >= y0) & (targets[:, 1] <= y1)]
        if not len(near):
            continue
        chunk = points[members]
        offsets = chunk[:, None, :] - near[None, :, :]
        gaps = numpy.sqrt((offsets ** 2).sum(-1))
        if rail_height:
            gaps = numpy.where(numpy.abs(offsets[:, :, 1]) < rail_height, numpy.abs(offsets[:, :, 0]), search)
        gaps = gaps.min(1)
        distance[members] = numpy.minimum(gaps, search)
    return distance


# Depth below the supply bar
# The bar runs past the outer taps nearly to the core's sides, and the TopMetal2 mesh under it
# spreads the current sideways, so the drop follows the depth alone and not the distance to a tap.
def bar_depth(y, bar):
    return numpy.abs(bar[2] - y)


# Fit drop against distance, leaving out outliers so that hot spots do not bend the fit
def fit_drop(distance, drop):
    keep = numpy.ones(len(drop), dtype=bool)
    for _ in range(4):
        coefficients = numpy.polyfit(distance[keep], drop[keep], 2)
        residual = drop - numpy.polyval(coefficients, distance)
        spread = residual[keep].std()
        keep = residual < 3 * spread
    return coefficients, residual, spread


def unit_of(name):
    for prefix, kind in UNIT_KINDS:
        if name.startswith(prefix):
            return f"{kind} {name.split('.')[0]}"
    return name.split(".")[0] if "." in name else None


def is_clock(name, master):
    return name.startswith(CLOCK_PREFIXES) or "clk_trunk" in name or master.startswith(CLOCK_MASTERS)


def main():
    parser = argparse.ArgumentParser(description="Find static drop hot spots and give their causes.")
    parser.add_argument("--vdd", required=True, help="voltage file of the power rail")
    parser.add_argument("--vss", required=True, help="voltage file of the ground rail")
    parser.add_argument("--vdd-current", required=True, help="segment current file of the power rail")
    parser.add_argument("--vss-current", required=True, help="segment current file of the ground rail")
    parser.add_argument("--power", required=True, help="instance power table of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout as DEF")
    parser.add_argument("--lef", action="append", help="LEF with the SRAM sizes (default: the kit's SRAM LEFs)")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage in V")
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    parser.add_argument("--excess", type=float, default=0.75,
                        help="drop above the fit, in mV, from which a tile is a hot spot")
    parser.add_argument("--density", type=float, default=3.5,
                        help="standard-cell power density, in multiples of the mean, from which a tile is a hot spot")
    parser.add_argument("--row", type=float, default=3.78, help="standard-cell row height in um")
    parser.add_argument("--radius", type=float, default=15.0, help="radius around the worst pin for its causes, in um")
    parser.add_argument("--tsv", required=True, help="hot spot table to write")
    args = parser.parse_args()

    layout = read_def(args.def_file, tool="ir_hotspots")
    srams = sram_boxes(layout, read_macro_sizes(args.lef or default_lefs(), tool="ir_hotspots"), tool="ir_hotspots")
    power = read_power(args.power)
    masters = {name: entry[0] for name, entry in layout["components"].items()}

    # Tile each rail and fit the drop that the grid alone gives
    print(f"ir_hotspots: criterion: a {args.tile:g} um tile is a hot spot where its worst drop lies more than"
          f" {args.excess:g} mV above the fit of tile drop against depth below the supply bar,"
          f" or where its standard cells draw more than {args.density:g} times the mean power density")
    rails = {}
    for rail, voltage_file, current_file in (("VDD", args.vdd, args.vdd_current), ("VSS", args.vss, args.vss_current)):
        names, points = read_drops(voltage_file, rail, args.supply, tool="ir_hotspots")
        names = numpy.array([name.replace("\\", "") for name in names])
        cells = numpy.array([not (power.get(name, ("", 0))[0] or masters.get(name, "")).startswith(SRAM_PREFIX)
                             for name in names])
        names, points = names[cells], points[cells]
        taps = supply_taps(layout, rail, LAYER_ORDER)
        if not taps:
            fail(f"{args.def_file} has no {rail} supply pin")

        column = (points[:, 0] // args.tile).astype(int)
        row = (points[:, 1] // args.tile).astype(int)
        keys = column * 100000 + row
        tiles, inverse = numpy.unique(keys, return_inverse=True)
        if len(tiles) < 10:
            fail(f"{voltage_file} covers only {len(tiles)} tiles, too few to fit the drop against distance")
        worst = numpy.full(len(tiles), -numpy.inf)
        numpy.maximum.at(worst, inverse, points[:, 2])
        centre_x = (tiles // 100000 + 0.5) * args.tile
        centre_y = (tiles % 100000 + 0.5) * args.tile
        tap_boxes = [pin["box"] for pin in layout["pins"] if pin["net"] == rail and pin["layer"] == "TopMetal2"]
        if not tap_boxes:
            fail(f"{args.def_file} has no {rail} tap on TopMetal2")
        vias, pitch, bar = read_vias(current_file, [("Metal1", "Metal2"), ("Metal5", "TopMetal1")],
                                     min(box[1] for box in tap_boxes), max(box[3] for box in tap_boxes))
        distance = bar_depth(centre_y, bar)
        coefficients, residual, spread = fit_drop(distance, worst)
        print(f"ir_hotspots: {rail}: {len(tiles)} tiles, fit {coefficients[0]:.3e} d^2 + {coefficients[1]:.3e} d"
              f" + {coefficients[2]:.3f} mV (d in um south of the supply bar),"
              f" residual spread {spread:.3f} mV, largest {residual.max():.3f} mV")

        # Show the taps' pattern in the tiles next to the bar
        # The fit leaves the taps out, so the residual there is given at the taps and midway between them.
        tap_x = numpy.abs(centre_x[:, None] - numpy.array(taps)[None, :, 0]).min(1)
        half = numpy.median(numpy.diff(sorted(tap[0] for tap in taps))) / 2 if len(taps) > 1 else numpy.inf
        near_bar = distance < 2 * args.tile
        near_tap = near_bar & (tap_x < half / 3)
        midway = near_bar & (tap_x > 2 * half / 3)
        if near_tap.any() and midway.any():
            print(f"ir_hotspots: {rail}: tiles within {2 * args.tile:g} um of the bar stand"
                  f" {numpy.median(residual[near_tap]):.2f} mV from the fit within {half / 3:.0f} um of a tap"
                  f" and {numpy.median(residual[midway]):.2f} mV midway between taps ({numpy.max(residual[midway]):.2f} mV at most)")

        # Measure how far each pin lies from its rail's via stacks
        print(f"ir_hotspots: {rail}: measuring pin distances to the via stacks")
        stack = nearest_distance(points[:, :2], keys, vias[("Metal1", "Metal2")], args.tile, pitch, args.row / 2)
        upper = nearest_distance(points[:, :2], keys, vias[("Metal5", "TopMetal1")], args.tile, pitch)
        stack_worst = numpy.zeros(len(tiles))
        upper_worst = numpy.zeros(len(tiles))
        numpy.maximum.at(stack_worst, inverse, stack)
        numpy.maximum.at(upper_worst, inverse, upper)
        rails[rail] = {"names": names, "points": points, "keys": keys, "tiles": tiles, "inverse": inverse,
                       "worst": worst, "fit": worst - residual, "residual": residual,
                       "stack": stack, "upper": upper, "stack_worst": stack_worst, "upper_worst": upper_worst, "pitch": pitch,
                       "lookup": {int(key): index for index, key in enumerate(tiles)}}

    # Standard-cell power of each tile, placed at the cell's power pin
    vdd = rails["VDD"]
    cell_power = numpy.array([power.get(name, ("", 0.0))[1] for name in vdd["names"]])
    seen = set()
    first = numpy.array([not (name in seen or seen.add(name)) for name in vdd["names"]])
    tile_power = numpy.zeros(len(vdd["tiles"]))
    numpy.add.at(tile_power, vdd["inverse"][first], cell_power[first])
    placed = cell_power[first].sum()
    total = sum(value for cell, value in power.values() if not cell.startswith(SRAM_PREFIX))
    if total <= 0 or placed < 0.99 * total:
        fail(f"only {1000 * placed:.3f} of {1000 * total:.3f} mW of standard-cell power has a pin in the map")
    mean = tile_power.mean()
    density = dict(zip(vdd["tiles"], tile_power / mean))
    print(f"ir_hotspots: standard cells draw {1000 * total:.3f} mW, mean {1e6 * mean:.1f} uW per tile,"
          f" densest tile {max(density.values()):.2f} times the mean")

    # Bound the distance to the grid by the rail's own strap pitch
    # A pin between two TopMetal1 straps lies at most half their pitch from a via stack, so a quarter more than
    # that marks a strap that is missing or cannot drop its vias.
    bounds = {}
    for rail, data in rails.items():
        bounds[rail] = 0.625 * data["pitch"]
        print(f"ir_hotspots: {rail}: farthest pin of a tile from a via stack along its rail, median"
              f" {numpy.median(data['stack_worst']):.1f} um, 95th percentile {numpy.percentile(data['stack_worst'], 95):.1f} um;"
              f" from a Metal5 to TopMetal1 via, median {numpy.median(data['upper_worst']):.1f} um,"
              f" 95th percentile {numpy.percentile(data['upper_worst'], 95):.1f} um")
        print(f"ir_hotspots: {rail}: strap gap or missing via where the worst pin lies over {bounds[rail]:.1f} um"
              f" from a via stack or a Metal5 to TopMetal1 via (5/8 of the {data['pitch']:.1f} um strap pitch)")

    # Pick hot tiles per rail
    hot = []
    for rail, data in rails.items():
        for index, key in enumerate(data["tiles"]):
            excess = data["residual"][index]
            ratio = density.get(key, 0.0)
            if excess > args.excess or ratio > args.density:
                hot.append((rail, index, key, excess, ratio))
    print(f"ir_hotspots: {len(hot)} hot tiles over both rails")

    # Find each hot tile's cause around its worst pin
    rows = []
    for rail, index, key, excess, ratio in hot:
        data = rails[rail]
        members = numpy.nonzero(data["inverse"] == index)[0]
        worst_pin = members[numpy.argmax(data["points"][members, 2])]
        x, y = data["points"][worst_pin, :2]
        near = numpy.nonzero(numpy.hypot(data["points"][:, 0] - x, data["points"][:, 1] - y) <= args.radius)[0]
        local = {}
        for pin in near:
            name = data["names"][pin]
            local[name] = power.get(name, ("", 0.0))[1]
        local_total = sum(local.values()) or 1e-30
        clock_share = sum(value for name, value in local.items() if is_clock(name, masters.get(name, ""))) / local_total
        top = sorted(local.items(), key=lambda item: -item[1])[:3]
        in_tile = {data["names"][pin] for pin in members}
        units = {}
        for name in in_tile:
            unit = unit_of(name)
            if unit:
                units[unit] = units.get(unit, 0.0) + power.get(name, ("", 0.0))[1]
        leading = max(units.items(), key=lambda item: item[1])[0] if units else "unnamed logic"
        column, tile_row = divmod(int(key), 100000)
        around = [data["lookup"].get((column + dx) * 100000 + tile_row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                  if dx or dy]
        neighbours = numpy.median([data["residual"][other] for other in around if other is not None] or [0.0])
        stack_gap = data["stack"][worst_pin]
        upper_gap = data["upper"][worst_pin]

        if stack_gap > bounds[rail]:
            cause = "strap gap"
            detail = f"worst pin {stack_gap:.0f} um from a Metal1 via stack"
        elif upper_gap > bounds[rail]:
            cause = "missing via"
            detail = f"worst pin {upper_gap:.0f} um from a Metal5 to TopMetal1 via"
        elif clock_share >= 0.4:
            cause = "clock buffers"
            detail = f"clock cells draw {100 * clock_share:.0f}% within {args.radius:g} um of the worst pin"
        elif ratio > 1.5:
            cause = "dense logic"
            detail = f"{leading}, {ratio:.1f} times the mean density"
        else:
            cause = "regional"
            detail = (f"neighbouring tiles stand {neighbours:.2f} mV above the fit as well, {leading}"
                      f" at {ratio:.1f} times the mean density")
        box = (column * args.tile, tile_row * args.tile, (column + 1) * args.tile, (tile_row + 1) * args.tile)
        beside = [name for name, sram in srams
                  if sram[0] - 10 < box[2] and box[0] < sram[2] + 10 and sram[1] - 10 < box[3] and box[1] < sram[3] + 10]
        if beside:
            detail += f", beside {beside[0]}"
        rows.append({"box": box, "rail": rail, "drop": data["worst"][index], "fit": data["fit"][index],
                     "excess": excess, "density": ratio, "cause": cause, "detail": detail,
                     "top": ", ".join(f"{name} {1e6 * value:.0f}" for name, value in top),
                     "worst_pin": (x, y)})
    rows.sort(key=lambda item: (-item["excess"], item["rail"]))

    # Print the table
    print()
    print(f"{'tile (um)':<24} {'rail':<4} {'drop':>6} {'fit':>6} {'excess':>6} {'dens':>5}  {'cause':<13} detail;"
          f" largest loads near the worst pin (uW)")
    for item in rows:
        box = "{:.0f} {:.0f} {:.0f} {:.0f}".format(*item["box"])
        print(f"{box:<24} {item['rail']:<4} {item['drop']:6.2f} {item['fit']:6.2f} {item['excess']:6.2f}"
              f" {item['density']:5.2f}  {item['cause']:<13} {item['detail']}; {item['top']}")
    if not rows:
        print("(no hot spot)")
    print()

    # Write the table for the layout scripts
    try:
        with open(args.tsv, "w") as handle:
            handle.write("x0_um\ty0_um\tx1_um\ty1_um\trail\tdrop_mv\tfit_mv\texcess_mv\tdensity\tcause\tdetail\n")
            for item in rows:
                handle.write("\t".join(["{:.2f}".format(value) for value in item["box"]] + [
                    item["rail"], f"{item['drop']:.3f}", f"{item['fit']:.3f}", f"{item['excess']:.3f}",
                    f"{item['density']:.2f}", item["cause"], item["detail"]]) + "\n")
    except OSError as error:
        fail(f"cannot write {args.tsv}: {error}")
    # Merge touching hot tiles of one rail into groups
    groups = []
    for item in rows:
        joined = [group for group in groups if group["rail"] == item["rail"] and any(
            other["box"][0] <= item["box"][2] and item["box"][0] <= other["box"][2]
            and other["box"][1] <= item["box"][3] and item["box"][1] <= other["box"][3] for other in group["tiles"])]
        merged = {"rail": item["rail"], "tiles": [item]}
        for group in joined:
            merged["tiles"] += group["tiles"]
            groups.remove(group)
        groups.append(merged)
    print(f"ir_hotspots: {len(groups)} groups of touching hot tiles:")
    for group in sorted(groups, key=lambda group: -max(item["excess"] for item in group["tiles"])):
        tiles = group["tiles"]
        box = [min(item["box"][0] for item in tiles), min(item["box"][1] for item in tiles),
               max(item["box"][2] for item in tiles), max(item["box"][3] for item in tiles)]
        kinds = ", ".join(f"{count} {cause}" for cause, count in
                          sorted(Counter(item["cause"] for item in tiles).items(), key=lambda pair: -pair[1]))
        print(f"ir_hotspots:   {group['rail']} {box[0]:.0f} {box[1]:.0f} {box[2]:.0f} {box[3]:.0f} um,"
              f" {len(tiles)} tiles, worst {max(item['drop'] for item in tiles):.2f} mV,"
              f" up to {max(item['excess'] for item in tiles):.2f} mV above the fit, {kinds}")

    causes = {}
    for item in rows:
        causes[item["cause"]] = causes.get(item["cause"], 0) + 1
    summary = ", ".join(f"{count} {cause}" for cause, count in sorted(causes.items())) or "none"
    print(f"ir_hotspots: wrote {args.tsv}: {len(rows)} hot tiles ({summary})")
    for rail, data in rails.items():
        print(f"ir_hotspots: {rail}: worst drop {data['worst'].max():.3f} mV"
              f" ({100 * data['worst'].max() / (1000 * args.supply):.3f} %)")


if __name__ == "__main__":
    main()
