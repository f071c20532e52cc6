#!/usr/bin/env python3
# Standard-cell power per unit

import argparse
import csv
import glob
import json
import os
import re
import sys
from collections import Counter, deque

UNITS = [
    ("u_interp_fwd", "u_interp_fwd (interpolator)"),
    ("u_interp_bwd", "u_interp_bwd (interpolator)"),
    ("u_rot_fwd", "u_rot_fwd (row rotator)"),
    ("u_rot_bwd", "u_rot_bwd (row rotator)"),
    ("u_average", "u_average (averager)"),
    ("u_cost_0", "u_cost_0 (cost array)"),
    ("u_cost_1", "u_cost_1 (cost array)"),
    ("u_ref_fwd", "u_ref_fwd (window)"),
    ("u_ref_bwd", "u_ref_bwd (window)"),
    ("clock tree", "clock tree"),
    ("rest", "the rest"),
]
CLOCK_NAMES = ("clkbuf", "clkload")
SRAM_PREFIX = "RM_IHPSG13_"
PHYSICAL_CELLS = re.compile(r"sg13g2_(decap|fill|antennanp)_?\w*$")
METHOD = ("Registers, macros and tie cells keep hierarchical names and belong to the unit in their name. Clock"
          " buffers (clkbuf*, clkload*), clock gates, and every buffer, inverter or mux on the way from a clock pin"
          " back to the clock port form the clock tree. Each other cell belongs to the unit that owns most of the"
          " named registers and SRAMs whose inputs it reaches forward through combinational cells; a cell that"
          " reaches none takes the unit of most registers that reach it, and otherwise counts as the rest. SRAM"
          " power is reported apart and left out of the standard-cell totals.")


def fail(message):
    print(f"unit_power: FAIL {message}")
    sys.exit(1)


# Read pin directions, clock pins and register cells from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            depth = 1
            position = match.end()
            while depth and position < len(text):
                brace = text.find("{", position), text.find("}", position)
                if brace[0] != -1 and brace[0] < brace[1]:
                    depth += 1
                    position = brace[0] + 1
                else:
                    depth -= 1
                    position = brace[1] + 1
            body = text[match.end():position]
            cell = {"inputs": set(), "outputs": set(), "clocks": set(),
                    "sequential": bool(re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body))
                    or match.group(1).startswith(SRAM_PREFIX),
                    "gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\bbus\s*\(|\Z)", body, re.S):
                name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                base = name.split("[")[0]
                if direction.group(1) == "output":
                    cell["outputs"].add(base)
                else:
                    cell["inputs"].add(base)
                if re.search(r"\bclock\s*:\s*\"?true", pin_body) or re.search(r"\bclock_gate_clock_pin\s*:\s*true", pin_body):
                    cell["clocks"].add(base)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bbus\s*\(|\Z)", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus.group(2))
                if direction:
                    (cell["outputs"] if direction.group(1) == "output" else cell["inputs"]).add(bus.group(1))
            cells[match.group(1)] = cell
    if not cells:
        fail(f"no cells in {', '.join(paths)}")
    print(f"unit_power: Liberty: {len(cells)} cells from {len(paths)} files")
    return cells


# Read the flat netlist's instances and their connections
def read_netlist(path, library):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[left.lstrip("\\")] = right.lstrip("\\")
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if cell not in library:
            fail(f"{path}: instance {name} of {cell}, which no Liberty file holds")
        pins = {}
        for pin, net in connection.findall(body):
            if net:
                net = net.lstrip("\\")
                pins[pin] = aliases.get(net, net)
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instances")
    print(f"unit_power: {path}: {len(instances)} instances, {len(aliases)} assigned nets")
    return instances


# Read one run's instance power in W
def read_power(path, label):
    power = {}
    cells = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
                fail(f"{label}: {path} has no instance and total_w columns")
            for line, row in enumerate(reader, start=2):
                try:
                    power[row["instance"].replace("\\", "")] = float(row["total_w"])
                    cells[row["instance"].replace("\\", "")] = row.get("cell") or ""
                except (TypeError, ValueError):
                    fail(f"{label}: {path} line {line} has no power: {row}")
    except OSError as error:
        fail(f"{label}: cannot read {path}: {error}")
    if not power:
        fail(f"{label}: {path} holds no instances")
    print(f"unit_power: {label}: {path}: {len(power)} instances, {1000 * sum(power.values()):.3f} mW")
    return power, cells


def unit_of_name(name):
    if "." not in name:
        return None
    return name.split(".")[0]


def attribute(instances, library):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in library[cell]["outputs"]:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # Walk back from every clock pin through buffers, inverters, muxes and clock gates
    units = {}
    clock_nets = deque(net for name, (cell, pins) in instances.items()
                       for pin, net in pins.items() if pin in library[cell]["clocks"])
    seen = set()
    while clock_nets:
        net = clock_nets.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver in units:
            continue
        cell, pins = instances[driver]
        kind = library[cell]
        if kind["gate"]:
            follow = kind["clocks"]
        elif kind["sequential"]:
            continue
        elif len(kind["inputs"]) == 1 or cell.startswith("sg13g2_mux2"):
            follow = {pin for pin in kind["inputs"] if pin != "S"}
        else:
            continue
        units[driver] = "clock tree"
        clock_nets.extend(pins[pin] for pin in follow if pin in pins)
    for name, (cell, pins) in instances.items():
        if name.startswith(CLOCK_NAMES) or library[cell]["gate"]:
            units[name] = "clock tree"
    print(f"unit_power: clock tree: {sum(1 for unit in units.values() if unit == 'clock tree')} cells")

    # Name the registers, macros and tie cells
    anchors = {}
    for name, (cell, pins) in instances.items():
        if name in units:
            continue
        named = unit_of_name(name)
        if named:
            units[name] = named
            if library[cell]["sequential"]:
                anchors[name] = named
        elif library[cell]["sequential"]:
            units[name] = "rest"
            anchors[name] = "rest"
    print(f"unit_power: {len(anchors)} registers and macros anchor the vote")

    # Vote forward: walk back from each anchor's data inputs through unnamed combinational cells
    votes = {}
    for anchor, unit in anchors.items():
        cell, pins = instances[anchor]
        stack = [net for pin, net in pins.items() if pin in library[cell]["inputs"] and pin not in library[cell]["clocks"]]
        reached = set()
        while stack:
            driver = drivers.get(stack.pop())
            if driver is None or driver in reached or driver in units:
                continue
            reached.add(driver)
            votes.setdefault(driver, Counter())[unit] += 1
            driver_cell, driver_pins = instances[driver]
            stack.extend(net for pin, net in driver_pins.items() if pin in library[driver_cell]["inputs"])
    forward = 0
    for name, counter in votes.items():
        units[name] = max(sorted(counter), key=lambda unit: counter[unit])
        forward += 1

    # Vote backward for cells that reach no anchor, such as output buffers
    backward = 0
    for name, (cell, pins) in instances.items():
        if name in units:
            continue
        counter = Counter()
        stack = [net for pin, net in pins.items() if pin in library[cell]["inputs"]]
        reached = {name}
        while stack:
            driver = drivers.get(stack.pop())
            if driver is None or driver in reached:
                continue
            reached.add(driver)
            if driver in anchors:
                counter[anchors[driver]] += 1
            elif driver not in units or units[driver] != "clock tree":
                driver_cell, driver_pins = instances[driver]
                if not library[driver_cell]["sequential"]:
                    stack.extend(net for pin, net in driver_pins.items() if pin in library[driver_cell]["inputs"])
        if counter:
            units[name] = max(sorted(counter), key=lambda unit: counter[unit])
            backward += 1
        else:
            units[name] = "rest"
    print(f"unit_power: {forward} cells placed by the registers they drive, {backward} by the registers that"
          f" drive them")
    return units


def main():
    parser = argparse.ArgumentParser(description="Share standard-cell power among the units.")
    parser.add_argument("--virus", required=True, help="instance power table of the virus run")
    parser.add_argument("--sustained", required=True, help="instance power table of the sustained run")
    parser.add_argument("--netlist", required=True, help="final flat Verilog netlist of the same layout")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: the kit's typical cells and SRAMs)")
    parser.add_argument("--rst", help="reStructuredText table to write")
    parser.add_argument("--json", help="table to write as JSON, in mW, for other reports")
    args = parser.parse_args()

    print(f"unit_power: method: {METHOD}")
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = args.liberty or (
        glob.glob(os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
        + sorted(glob.glob(os.path.join(root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib"))))
    if not liberty:
        fail("no Liberty file found; give --liberty")
    library = read_liberty(liberty)
    instances = read_netlist(args.netlist, library)
    units = attribute(instances, library)

    # Sum each run by unit
    runs = {}
    for label, path in (("virus", args.virus), ("sustained", args.sustained)):
        power, power_cells = read_power(path, label)
        totals = Counter()
        srams = 0.0
        missing = 0.0
        physical = 0.0
        for name, watts in power.items():
            cell = instances.get(name, (None,))[0]
            if cell is None:
                # The netlist leaves out the cells without a signal output (decap, filler and antenna cells)
                if PHYSICAL_CELLS.match(power_cells.get(name, "")):
                    physical += watts
                else:
                    missing += watts
                continue
            if cell.startswith(SRAM_PREFIX):
                srams += watts
            else:
                totals[units[name]] += watts
        listed = {unit for unit, _ in UNITS}
        others = {unit: watts for unit, watts in totals.items() if unit not in listed}
        for unit, watts in others.items():
            totals["rest"] += watts
            del totals[unit]
        unknown = [name for name in instances if name not in power]
        if abs(missing) > 0.001 * sum(power.values()):
            fail(f"{label}: {1000 * missing:.3f} mW of {path} is on instances that the netlist lacks")
        if len(unknown) > 0.001 * len(instances):
            fail(f"{label}: {len(unknown)} netlist instances have no power in {path}")
        print(f"unit_power: {label}: standard cells {1000 * sum(totals.values()):.3f} mW, SRAMs {1000 * srams:.3f} mW,"
              f" {1000 * physical:.4f} mW on decap, filler and antenna cells outside the netlist,"
              f" {1000 * missing:.4f} mW on other instances outside it")
        print(f"unit_power: {label}: the rest holds "
              + ", ".join(f"{unit} {1000 * watts:.3f}" for unit, watts in sorted(others.items(), key=lambda item: -item[1]))
              + " mW")
        runs[label] = (totals, srams)

    # Print the table
    rows = []
    listed = {unit for unit, _ in UNITS}
    counts = Counter(unit if unit in listed else "rest" for name, unit in units.items()
                     if not instances[name][0].startswith(SRAM_PREFIX))
    for unit, label in UNITS:
        rows.append((label, 1000 * runs["virus"][0][unit], 1000 * runs["sustained"][0][unit], counts[unit]))
    rows.append(("standard cells", 1000 * sum(runs["virus"][0].values()), 1000 * sum(runs["sustained"][0].values()),
                 sum(1 for name in units if not instances[name][0].startswith(SRAM_PREFIX))))
    rows.append(("SRAMs (macro power, apart)", 1000 * runs["virus"][1], 1000 * runs["sustained"][1],
                 sum(1 for name in instances if instances[name][0].startswith(SRAM_PREFIX))))
    ratio = lambda virus, sustained: f"{virus / sustained:.2f}" if sustained > 0 else "-"
    print()
    print(f"{'unit':<30} {'cells':>7} {'virus mW':>10} {'sustained mW':>13} {'ratio':>6}")
    for label, virus, sustained, count in rows:
        print(f"{label:<30} {count:>7} {virus:10.3f} {sustained:13.3f} {ratio(virus, sustained):>6}")
    print()
    if sum(runs["virus"][0].values()) <= 0 or sum(runs["sustained"][0].values()) <= 0:
        fail("a run gives no standard-cell power")

    # Write the table for the run records
    if args.rst:
        lines = [".. list-table:: Standard-cell power per unit",
                 "   :header-rows: 1", "",
                 "   * - Unit", "     - Cells", "     - Virus (mW)", "     - Sustained (mW)", "     - Ratio"]
        for label, virus, sustained, count in rows:
            lines += [f"   * - {label}", f"     - {count}", f"     - {virus:.2f}", f"     - {sustained:.2f}",
                      f"     - {ratio(virus, sustained)}"]
        try:
            with open(args.rst, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            fail(f"cannot write {args.rst}: {error}")
        print(f"unit_power: wrote {args.rst}")

    # Write the same table as JSON
    if args.json:
        table = {"method": METHOD, "virus": args.virus, "sustained": args.sustained,
                 "rows": [{"unit": label, "cells": count, "virus_mw": virus, "sustained_mw": sustained}
                          for label, virus, sustained, count in rows]}
        try:
            with open(args.json + ".part", "w") as handle:
                json.dump(table, handle, indent=1)
            os.replace(args.json + ".part", args.json)
        except OSError as error:
            fail(f"cannot write {args.json}: {error}")
        print(f"unit_power: wrote {args.json}")


if __name__ == "__main__":
    main()
