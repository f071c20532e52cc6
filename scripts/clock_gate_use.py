#!/usr/bin/env python3
# Clock gate use and clock tree split

import argparse
import json
import os
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import glitch_netlist  # noqa: E402
from glitch_netlist import AnalysisError, owner_unit, register_of  # noqa: E402
import unit_power  # noqa: E402


def fail(message):
    print(f"clock_gate_use: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"clock_gate_use: {message}", flush=True)


def value_nets(design, name):
    """Value outputs of a sink: Q of a flop, the read data of a macro."""
    cell, pins = design.instances[name]
    return [net for pin, net in pins.items() if design.is_output(cell, pin)]


def scan_trace(design, path, scope, start_ns, end_ns):
    """Sample every gate's enable at its root clock's rising edges and see which sinks change there."""
    with open(path) as handle:
        unit_ns, codes, defined, line_number = glitch_netlist.read_trace_header(handle, path, scope)
        where = glitch_netlist.net_codes(codes)

        def code_of(net, role):
            if net not in where:
                raise AnalysisError(f"{path}: {role} net {net} is not in the trace")
            code, _ = where[net]
            if codes[code][0] != 1:
                raise AnalysisError(f"{path}: {role} net {net} is a bit of a vector")
            return code

        # Name the codes that matter
        roots = sorted({root for root in design.sink_root.values() if root})
        root_code = {root: code_of(root, "clock") for root in roots}
        gate_enable = {}
        gate_clock = {}
        for gate in design.gates:
            pins = design.instances[gate][1]
            gate_enable[gate] = [code_of(pins[pin], "enable") for pin in ("GATE", "SCE") if pin in pins]
            gate_clock[gate] = code_of(pins["GCLK"], "gated clock")
        sink_codes = {}
        no_output = []
        for name in design.sink_gate:
            if design.kind[name] != "sequential":
                continue
            nets = value_nets(design, name)
            if not nets:
                no_output.append(name)
                continue
            sink_codes[name] = [code_of(net, "register output") for net in nets]
        owner = defaultdict(list)
        for name, sink in sink_codes.items():
            for code in sink:
                owner[code].append(name)
        watched = set(root_code.values()) | set(gate_clock.values()) | set(owner)
        for enables in gate_enable.values():
            watched.update(enables)
        value = {code: None for code in watched}

        gates_of_root = {root: [gate for gate in design.gates if design.sink_root.get(gate) == root] for root in roots}
        ungated_of_root = {root: [name for name in sink_codes if not design.sink_gate[name]
                                  and design.sink_root.get(name) == root] for root in roots}
        sink_unit = {name: owner_unit(name) for name in sink_codes}
        start = start_ns / unit_ns
        end = end_ns / unit_ns
        edges = {root: [] for root in roots}
        pulses = Counter()
        enabled = Counter()
        idle_pulses = Counter()
        open_edges = []
        sink_changes = Counter()
        unit_edges_changed = Counter()
        state = {"time": None, "first": None}
        pending = {}

        def close_block():
            time = state["time"]
            if time is not None and start < time <= end:
                changed = {code for code, new in pending.items()
                           if value[code] in ("0", "1") and new in ("0", "1") and value[code] != new}
                rising = [root for root, code in root_code.items() if code in changed and pending[code] == "1"]
                changed_names = set()
                for code in changed:
                    changed_names.update(owner.get(code, ()))
                for root in rising:
                    edges[root].append(time * unit_ns)
                    opened = []
                    for gate in gates_of_root[root]:
                        if any(value[code] == "1" for code in gate_enable[gate]):
                            enabled[gate] += 1
                        clock = gate_clock[gate]
                        if clock in changed and pending[clock] == "1":
                            pulses[gate] += 1
                            opened.append(design.gate_index[gate])
                            if not any(name in changed_names for name in design.sinks_of_gate[gate]):
                                idle_pulses[gate] += 1
                    if root == "clk":
                        open_edges.append((time * unit_ns, opened))
                    moved_units = set()
                    for name in ungated_of_root[root]:
                        if name in changed_names:
                            sink_changes[name] += 1
                            moved_units.add(sink_unit[name])
                    for unit in moved_units:
                        unit_edges_changed[(unit, root)] += 1
            for code, new in pending.items():
                value[code] = new
            pending.clear()

        # Stream the value changes
        number = line_number
        line = "\n"
        for number, line in enumerate(handle, line_number + 1):
            head = line[:1]
            if head == "#":
                close_block()
                try:
                    state["time"] = int(line[1:])
                except ValueError:
                    raise AnalysisError(f"{path}:{number}: cannot read the time {line.strip()[:40]}") from None
                if state["first"] is None:
                    state["first"] = state["time"]
                continue
            if head and head in "01xzXZ":
                code = line[1:].rstrip("\n")
                if code in watched:
                    if state["time"] is None:
                        raise AnalysisError(f"{path}:{number}: a value before the first time step")
                    pending[code] = head.lower()
                elif code not in defined:
                    raise AnalysisError(f"{path}:{number}: unknown code in {line.strip()[:60]}")
                continue
            text = line.strip()
            if not text or text in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end") or text.startswith("$comment"):
                continue
            if head in "bBrR":
                words = text.split()
                if len(words) != 2 or words[1] not in defined:
                    raise AnalysisError(f"{path}:{number}: cannot read this line: {text[:60]}")
                continue
            raise AnalysisError(f"{path}:{number}: cannot read this line: {text[:60]}")
        if not line.endswith("\n") and number > line_number:
            raise AnalysisError(f"{path}:{number}: the last line is cut short")
        close_block()

    first, time = state["first"], state["time"]
    if first is None or time is None:
        raise AnalysisError(f"{path}: the trace has no time step")
    if first * unit_ns > start_ns or time * unit_ns < end_ns:
        raise AnalysisError(f"{path}: the trace runs from {first * unit_ns:.1f} to {time * unit_ns:.1f} ns, "
                            f"which does not cover {start_ns:.1f} to {end_ns:.1f} ns")
    if not edges.get("clk"):
        raise AnalysisError(f"{path}: no rising edge of clk in the window")
    mismatched = [gate for gate in design.gates if pulses[gate] != enabled[gate]]
    if mismatched:
        gate = mismatched[0]
        raise AnalysisError(f"{len(mismatched)} gates pulse at other edges than their enables ask, such as {gate}:"
                            f" {pulses[gate]} pulses, enable high at {enabled[gate]} edges")
    return {"edges": edges, "pulses": pulses, "idle": idle_pulses, "open_edges": open_edges,
            "sink_changes": sink_changes, "unit_edges_changed": unit_edges_changed, "no_output": no_output,
            "ungated_of_root": ungated_of_root}


def clock_tree_split(design):
    """Part of every clock tree cell, by the sinks it drives."""
    memo = {}

    def sinks_below(name):
        if name in memo:
            return memo[name]
        found = Counter()
        net = design.output_net.get(name)
        for load, pin in design.loads.get(net, []) if net else []:
            kind = design.kind[load]
            if kind == "clock":
                if pin in {input_pin for input_pin, _ in design.clock_inputs(load)}:
                    found.update(sinks_below(load))
            elif kind == "gate" and pin == "CLK":
                found[("gate", owner_unit(load))] += 1
            elif kind == "sequential" and pin in design.library[design.instances[load][0]]["clocks"]:
                found[("register", owner_unit(load))] += 1
        memo[name] = found
        return found

    # Mark the buffers behind each gate
    behind = {}
    for gate in design.gates:
        stack = [gate]
        while stack:
            net = design.output_net.get(stack.pop())
            for load, _ in design.loads.get(net, []) if net else []:
                if design.kind[load] == "clock" and load not in behind:
                    behind[load] = gate
                    stack.append(load)

    parts = {}
    for name, unit in design.units.items():
        if unit != "clock tree":
            continue
        if design.kind[name] == "gate":
            parts[name] = ("gates", Counter({("gate", owner_unit(name)): 1}))
            continue
        sinks = sinks_below(name)
        if name in behind:
            parts[name] = ("behind gates", sinks)
        elif not sinks:
            parts[name] = ("no functional sinks", sinks)
        elif all(kind == "gate" for kind, _ in sinks):
            parts[name] = ("feeding gates only", sinks)
        elif all(kind == "register" for kind, _ in sinks):
            parts[name] = ("feeding ungated sinks only", sinks)
        else:
            parts[name] = ("feeding gates and ungated sinks", sinks)
    return parts, behind


def main():
    parser = argparse.ArgumentParser(description="Count clock gate pulses without new data and split the clock tree.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--vcd", required=True, help="zero-delay trace")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--window-log", help="bench log whose trace lines give the window")
    parser.add_argument("--window-note", help="trace note that gives the window")
    parser.add_argument("--power", action="append", default=[], help="LABEL=instances.tsv of a run of the same window")
    parser.add_argument("--output", required=True, help="folder to write")
    args = parser.parse_args()

    try:
        if bool(args.window_log) == bool(args.window_note):
            raise AnalysisError("give exactly one of --window-log and --window-note")
        if args.window_log:
            start_ns, end_ns = glitch_netlist.window_from_log(args.window_log)
        else:
            start_ns, end_ns = glitch_netlist.window_from_note(args.window_note)
        say(f"window {start_ns} to {end_ns} ns of {args.vcd}")
        design = glitch_netlist.Design(args.netlist, args.liberty)
        powers = {}
        for item in args.power:
            label, _, path = item.partition("=")
            if not path:
                raise AnalysisError(f"--power {item} is not LABEL=FILE")
            powers[label] = unit_power.read_power(path, label)[0]
        if not powers:
            raise AnalysisError("no power table given")
        say(f"reading {args.vcd}")
        scan = scan_trace(design, args.vcd, args.scope, start_ns, end_ns)
    except (AnalysisError, OSError) as error:
        fail(error)

    os.makedirs(args.output, exist_ok=True)
    labels = sorted(powers)
    cycles = len(scan["edges"]["clk"])
    say(f"{cycles} rising edges of clk in the window, "
        + ", ".join(f"{len(times)} of {root}" for root, times in scan["edges"].items() if root != "clk"))
    if scan["no_output"]:
        say(f"{len(scan['no_output'])} sinks without a connected output left out, such as {scan['no_output'][0]}")

    # Sum the gates per unit
    gate_rows = []
    gate_units = defaultdict(Counter)
    for gate in design.gates:
        root = design.sink_root.get(gate, "")
        row = {"gate": gate, "unit": owner_unit(gate), "root": root, "registers": len(design.sinks_of_gate[gate]),
               "edges": len(scan["edges"].get(root, [])), "pulses": scan["pulses"][gate],
               "idle_pulses": scan["idle"][gate]}
        gate_rows.append(row)
        for key in ("registers", "edges", "pulses", "idle_pulses"):
            gate_units[row["unit"]][key] += row[key]
        gate_units[row["unit"]]["gates"] += 1
    if sum(row["pulses"] for row in gate_rows) == 0:
        fail("no clock gate pulses in the window")

    # Count the ungated sinks and the edges at which they change
    ungated_units = []
    ungated_groups = defaultdict(Counter)
    for root, names in scan["ungated_of_root"].items():
        by_unit = defaultdict(list)
        for name in names:
            by_unit[owner_unit(name)].append(name)
        for unit, members in sorted(by_unit.items()):
            ungated_units.append({"unit": unit, "root": root, "registers": len(members),
                                  "edges": len(scan["edges"][root]),
                                  "edges_with_change": scan["unit_edges_changed"][(unit, root)],
                                  "bit_changes": sum(scan["sink_changes"][name] for name in members)})
            for name in members:
                group, _ = register_of(name)
                ungated_groups[(unit, root, group)]["registers"] += 1
                ungated_groups[(unit, root, group)]["bit_changes"] += scan["sink_changes"][name]

    # Split the clock tree power
    parts, behind = clock_tree_split(design)
    split = defaultdict(Counter)
    tree_total = Counter()
    ungated_tree = defaultdict(Counter)
    gated_tree = defaultdict(Counter)
    branch = defaultdict(Counter)
    for name, (part, sinks) in parts.items():
        total_sinks = sum(sinks.values())
        for label, power in powers.items():
            watts = power.get(name)
            if watts is None:
                fail(f"{label}: clock tree cell {name} has no power")
            split[part][label] += watts
            tree_total[label] += watts
            if part in ("behind gates", "gates"):
                gate = behind.get(name, name)
                branch[gate][label] += watts
                gated_tree[owner_unit(gate)][label] += watts
            elif total_sinks:
                # Shared buffers are shared out by sink count
                for (kind, unit), count in sinks.items():
                    target = ungated_tree if kind == "register" else gated_tree
                    target[unit][label] += watts * count / total_sinks
    split_counts = Counter(part for part, _ in parts.values())
    ungated_sinks = Counter()
    for name, gate in design.sink_gate.items():
        if not gate and design.kind[name] == "sequential":
            ungated_sinks[owner_unit(name)] += 1

    # Charge each gate's branch with its pulses without new data
    idle_power = defaultdict(Counter)
    for row in gate_rows:
        share = row["idle_pulses"] / row["pulses"] if row["pulses"] else 0.0
        for label in labels:
            row[f"branch_{label}_mw"] = 1000 * branch[row["gate"]][label]
            idle_power[row["unit"]][label] += 1000 * branch[row["gate"]][label] * share

    # Write the tables
    with open(os.path.join(args.output, "clock_gates.tsv"), "w") as handle:
        handle.write("\t".join(["gate", "unit", "root", "registers", "edges", "pulses", "pulses_without_new_data"]
                               + [f"branch_{label}_mw" for label in labels]) + "\n")
        for row in gate_rows:
            handle.write("\t".join([row["gate"], row["unit"], row["root"], str(row["registers"]), str(row["edges"]),
                                    str(row["pulses"]), str(row["idle_pulses"])]
                                   + [f"{row[f'branch_{label}_mw']:.4f}" for label in labels]) + "\n")
    with open(os.path.join(args.output, "ungated_groups.tsv"), "w") as handle:
        handle.write("unit\troot\tgroup\tregisters\tedges\tbit_changes\n")
        for (unit, root, group), entry in sorted(ungated_groups.items(), key=lambda item: (item[0][0], -item[1]["registers"])):
            handle.write(f"{unit}\t{root}\t{group}\t{entry['registers']}\t{len(scan['edges'][root])}\t{entry['bit_changes']}\n")
    with open(os.path.join(args.output, "clock_tree.tsv"), "w") as handle:
        handle.write("\t".join(["part", "cells"] + [f"{label}_mw" for label in labels]) + "\n")
        for part in sorted(split):
            handle.write("\t".join([part, str(split_counts[part])] + [f"{1000 * split[part][label]:.4f}" for label in labels]) + "\n")
        handle.write("\t".join(["total", str(sum(split_counts.values()))] + [f"{1000 * tree_total[label]:.4f}" for label in labels]) + "\n")

    milliwatts = lambda table: {key: {label: 1000 * watts for label, watts in entry.items()} for key, entry in table.items()}
    summary = {
        "window_ns": [start_ns, end_ns], "trace": args.vcd, "cycles": cycles,
        "edges": {root: len(times) for root, times in scan["edges"].items()},
        "gates": gate_rows,
        "gate_units": {unit: dict(entry) for unit, entry in gate_units.items()},
        "ungated_units": ungated_units,
        "ungated_sinks": dict(ungated_sinks),
        "clock_tree_mw": milliwatts(split),
        "clock_tree_cells": dict(split_counts),
        "clock_tree_total_mw": {label: 1000 * watts for label, watts in tree_total.items()},
        "ungated_tree_mw": milliwatts(ungated_tree),
        "gated_tree_mw": milliwatts(gated_tree),
        "idle_branch_mw": {unit: dict(entry) for unit, entry in idle_power.items()},
        "no_output": scan["no_output"],
        "open_edges": {"gates": design.gates, "times_ns": [time for time, _ in scan["open_edges"]],
                       "open": [opened for _, opened in scan["open_edges"]]},
    }
    target = os.path.join(args.output, "clock_gate_use.json")
    with open(target + ".part", "w") as handle:
        json.dump(summary, handle, indent=1)
    os.replace(target + ".part", target)

    # Print the unit lines
    say(f"{'unit':<14} {'gates':>5} {'registers':>9} {'pulses':>7} {'no new data':>11}")
    for unit in glitch_netlist.UNIT_NAMES:
        entry = gate_units.get(unit)
        if entry:
            say(f"{unit:<14} {entry['gates']:>5} {entry['registers']:>9} {entry['pulses']:>7} {entry['idle_pulses']:>11}")
    for row in ungated_units:
        say(f"ungated {row['unit']} on {row['root']}: {row['registers']} sinks, {row['edges_with_change']} of "
            f"{row['edges']} edges with a change, {row['bit_changes']} bit changes")
    for label in labels:
        say(f"clock tree, {label}: " + ", ".join(f"{part} {1000 * entry[label]:.3f} mW ({split_counts[part]} cells)"
                                                 for part, entry in sorted(split.items()))
            + f"; total {1000 * tree_total[label]:.3f} mW")
    say(f"wrote {target}")


if __name__ == "__main__":
    main()
