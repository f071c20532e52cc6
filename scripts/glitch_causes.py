#!/usr/bin/env python3
# Causes of the glitch power per unit

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import glitch_netlist  # noqa: E402
from glitch_netlist import AnalysisError, UNIT_NAMES, describe_registers, function_of, register_of, unit_of  # noqa: E402
import unit_power  # noqa: E402

TOP = 20
FUNCTION_NAMES = [name for name, _ in glitch_netlist.FUNCTIONS] + ["other"]
LEVEL_BUCKETS = [(1, 4), (5, 8), (9, 12), (13, 16), (17, 20), (21, 24), (25, 28), (29, 99)]
STA_UNITS = ("u_interp_fwd", "u_interp_bwd", "u_cost_0", "u_cost_1")

# A glitch origin gains at least a tenth of a toggle per cycle at its output while its inputs gain at most a
# quarter of that together.
ORIGIN_PER_CYCLE = 0.1
ORIGIN_INPUT_SHARE = 0.25


def fail(message):
    print(f"glitch_causes: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"glitch_causes: {message}", flush=True)


def read_toggles(path):
    """Toggles and toggles in cycles without capture, per net, from glitch_toggles.py."""
    counts = {}
    header = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if number == 1:
                    match = re.match(r"# window_ns (\S+) (\S+) offset_ns (\S+) edges (\d+) after_last_edge (\d+)$", line.strip())
                    if not match:
                        raise AnalysisError(f"{path}:1: cannot read the window line")
                    header = {"start_ns": float(match.group(1)), "end_ns": float(match.group(2)),
                              "offset_ns": float(match.group(3)), "edges": int(match.group(4))}
                    continue
                if number == 2:
                    if line.strip() != "net\ttoggles\tunused_cycle_toggles":
                        raise AnalysisError(f"{path}:2: unexpected columns")
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise AnalysisError(f"{path}:{number}: cannot read this line")
                try:
                    counts[fields[0]] = (int(fields[1]), int(fields[2]))
                except ValueError:
                    raise AnalysisError(f"{path}:{number}: cannot read this line") from None
    except OSError as error:
        raise AnalysisError(f"cannot read {path}: {error}")
    if not counts:
        raise AnalysisError(f"{path} lists no nets")
    return header, counts


def stage_name(mask, names, unit):
    """Register groups of a mask, without the unit's own prefix."""
    words = []
    index = 0
    while mask:
        if mask & 1:
            words.append(names[index])
        mask >>= 1
        index += 1
    short = []
    for word in sorted(words):
        if unit in UNIT_NAMES and word.startswith(unit + "."):
            word = word[len(unit) + 1:]
        short.append(word)
    # Join the two halves of the cost arrays' kept rows
    merged = []
    for word in short:
        match = re.fullmatch(r"keep_halves\[(\d+)\]\.(\w+)", word)
        key = f"keep_halves[*].{match.group(2)}" if match else word
        if key not in merged:
            merged.append(key)
    return " + ".join(merged) if merged else "-"


def bucket_of(level):
    for low, high in LEVEL_BUCKETS:
        if low <= level <= high:
            return f"{low}-{high}" if high < 99 else f"{low}+"
    return "0"


class Analysis:
    def __init__(self, design):
        self.design = design
        self.names, self.sources, self.captures, self.capture_gates = design.group_masks()
        self.group_bit = {name: 1 << index for index, name in enumerate(self.names)}
        self.memo = {}

    def registers_near(self, name):
        """Full and short names of the nearest registers that feed a cell and that it feeds."""
        if name not in self.memo:
            design = self.design
            if design.kind[name] == "sequential":
                group, bit = register_of(name)
                text = f"{group}[{bit}]" if bit is not None else group
                self.memo[name] = (text, text, text, text)
            else:
                source = design.nearest_registers(name, False)
                target = design.nearest_registers(name, True)
                unit = unit_of(name, design.units)
                self.memo[name] = (describe_registers(source), describe_registers(target),
                                   describe_registers(source, short=unit), describe_registers(target, short=unit))
        return self.memo[name]

    def stage_of(self, name):
        design = self.design
        kind = design.kind[name]
        if kind == "logic":
            return self.captures[name]
        if kind == "sequential":
            # A flop joins the stage of the logic in front of its data pin, whose glitches it sees
            source = design.driver.get(design.instances[name][1].get("D"))
            if source and design.kind[source[0]] == "logic" and self.captures[source[0]]:
                return self.captures[source[0]]
            group, _ = register_of(name)
            return self.group_bit.get(group, 0)
        return 0

    def run(self, label, timed_toggles, zero_toggles, timed_power, zero_power):
        design = self.design
        timed_header, timed = read_toggles(timed_toggles)
        zero_header, zero = read_toggles(zero_toggles)
        if (timed_header["start_ns"], timed_header["end_ns"]) != (zero_header["start_ns"], zero_header["end_ns"]):
            raise AnalysisError(f"{label}: {timed_toggles} and {zero_toggles} cover other windows")
        cycles = zero_header["edges"]
        missing = [net for net in design.driver if net not in timed or net not in zero]
        if missing:
            raise AnalysisError(f"{label}: {len(missing)} driven nets are not in the traces, such as {missing[0]}")
        power_timed = unit_power.read_power(timed_power, f"{label} timed")[0]
        power_zero = unit_power.read_power(zero_power, f"{label} zero-delay")[0]
        absent = [name for name in design.instances if name not in power_timed or name not in power_zero]
        if len(absent) > 0.001 * len(design.instances):
            raise AnalysisError(f"{label}: {len(absent)} instances have no power, such as {absent[0]}")

        def added(net):
            return timed[net][0] - zero[net][0]

        # Gather every instance
        cells = {}
        for name, (cell, pins) in design.instances.items():
            net = design.output_net.get(name)
            record = {
                "name": name, "cell": cell, "unit": unit_of(name, design.units), "function": function_of(cell),
                "kind": design.kind[name], "zero_w": power_zero.get(name, 0.0), "timed_w": power_timed.get(name, 0.0),
                "net": net, "level": design.level.get(name, 0), "gate_level": design.gate_level.get(name, 0),
                "stage": self.stage_of(name),
            }
            record["added_w"] = record["timed_w"] - record["zero_w"]
            if net is not None and net in timed:
                record["zero_toggles"] = zero[net][0]
                record["timed_toggles"] = timed[net][0]
                record["added_toggles"] = added(net)
                record["added_unused"] = timed[net][1] - zero[net][1]
                record["zero_unused"] = zero[net][1]
            cells[name] = record

        # Compare the data that the two traces carry, flop by flop and port by port
        agreement = defaultdict(Counter)
        for name, record in cells.items():
            if record["kind"] != "sequential" or record["function"] != "flops" or "zero_toggles" not in record:
                continue
            entry = agreement[record["unit"]]
            entry["flops"] += 1
            entry["zero"] += record["zero_toggles"]
            entry["timed"] += record["timed_toggles"]
            entry["difference"] += abs(record["added_toggles"])
            entry["differing"] += abs(record["added_toggles"]) > 1
        for net in design.input_ports:
            if net.split("[")[0] in glitch_netlist.QUIET_PORTS or net not in timed:
                continue
            entry = agreement["input ports"]
            entry["flops"] += 1
            entry["zero"] += zero[net][0]
            entry["timed"] += timed[net][0]
            entry["difference"] += abs(added(net))
            entry["differing"] += abs(added(net)) > 1

        # Break the added power down by cell function
        functions = defaultdict(lambda: defaultdict(Counter))
        for record in cells.values():
            entry = functions[record["unit"]][record["function"]]
            entry["cells"] += 1
            entry["zero_mw"] += 1000 * record["zero_w"]
            entry["timed_mw"] += 1000 * record["timed_w"]
            entry["added_mw"] += 1000 * record["added_w"]

        # Find the glitch origins
        threshold = max(1, math.ceil(ORIGIN_PER_CYCLE * cycles))
        origins = []
        for name in design.order:
            record = cells[name]
            if record.get("added_toggles", 0) < threshold:
                continue
            inputs = []
            gained = 0
            for pin, net in design.input_nets(name):
                if net not in timed:
                    continue
                inputs.append((pin, zero[net][0], timed[net][0]))
                gained += max(0, added(net))
            if gained <= ORIGIN_INPUT_SHARE * record["added_toggles"]:
                origins.append({"name": name, "inputs": inputs, "inputs_added": gained})
                record["origin"] = True

        # Sum the stages of each unit
        stages = defaultdict(lambda: defaultdict(Counter))
        for record in cells.values():
            if record["kind"] not in ("logic", "sequential"):
                continue
            key = record["stage"]
            entry = stages[record["unit"]][key]
            entry["added_mw"] += 1000 * record["added_w"]
            entry["zero_mw"] += 1000 * record["zero_w"]
            if record["kind"] == "sequential":
                entry["registers"] += 1
                entry["register_added_mw"] += 1000 * record["added_w"]
                continue
            entry["cells"] += 1
            entry["logic_added_mw"] += 1000 * record["added_w"]
            entry["zero_toggles"] += record.get("zero_toggles", 0)
            entry["added_toggles"] += record.get("added_toggles", 0)
            entry["added_unused"] += record.get("added_unused", 0)
            entry["zero_unused"] += record.get("zero_unused", 0)
            entry["depth"] = max(entry["depth"], record["level"])
            entry["gate_depth"] = max(entry["gate_depth"], record["gate_level"])
            entry["level " + bucket_of(record["level"])] += record.get("added_toggles", 0)
            entry["sources"] |= self.sources[record["name"]]
            if record.get("origin"):
                entry["origins"] += 1
                entry["origin_toggles"] += record["added_toggles"]

        # Rank nets, cells and origins per unit
        result = {"label": label, "cycles": cycles, "window_ns": [zero_header["start_ns"], zero_header["end_ns"]],
                  "offset_ns": timed_header["offset_ns"], "threshold": threshold, "units": {},
                  "agreement": {unit: dict(entry) for unit, entry in agreement.items()}}
        by_unit = defaultdict(list)
        for record in cells.values():
            by_unit[record["unit"]].append(record)
        origin_names = {origin["name"]: origin for origin in origins}
        for unit in UNIT_NAMES:
            members = by_unit.get(unit, [])
            if not members:
                raise AnalysisError(f"{label}: unit {unit} has no cells")
            with_net = [record for record in members if "added_toggles" in record and record["kind"] != "physical"]
            top_nets = sorted(with_net, key=lambda record: (-record["added_toggles"], record["name"]))[:TOP]
            top_cells = sorted(members, key=lambda record: (-record["added_w"], record["name"]))[:TOP]
            unit_origins = sorted((record for record in members if record.get("origin")),
                                  key=lambda record: (-record["added_toggles"], record["name"]))
            summary = {
                "cells": len(members),
                "zero_mw": 1000 * sum(record["zero_w"] for record in members if record["function"] != "SRAMs"),
                "timed_mw": 1000 * sum(record["timed_w"] for record in members if record["function"] != "SRAMs"),
                "zero_toggles": sum(record.get("zero_toggles", 0) for record in with_net),
                "added_toggles": sum(record.get("added_toggles", 0) for record in with_net),
                "added_unused": sum(record.get("added_unused", 0) for record in with_net),
                "zero_unused": sum(record.get("zero_unused", 0) for record in with_net),
                "origins": len(unit_origins),
                "origin_toggles": sum(record["added_toggles"] for record in unit_origins),
            }
            summary["added_mw"] = summary["timed_mw"] - summary["zero_mw"]
            if summary["zero_toggles"] == 0 and unit != "clock tree":
                raise AnalysisError(f"{label}: unit {unit} has no toggles")

            def entry_of(record):
                source, target, source_short, target_short = self.registers_near(record["name"])
                row = {key: record.get(key) for key in ("name", "cell", "function", "net", "level", "zero_toggles",
                                                          "timed_toggles", "added_toggles", "added_unused")}
                row.update({"zero_uw": 1e6 * record["zero_w"], "timed_uw": 1e6 * record["timed_w"],
                            "added_uw": 1e6 * record["added_w"], "from": source, "to": target,
                            "from_short": source_short, "to_short": target_short,
                            "stage": stage_name(record["stage"], self.names, unit)})
                return row

            origin_rows = []
            for record in unit_origins:
                row = entry_of(record)
                origin = origin_names[record["name"]]
                row["inputs"] = [{"pin": pin, "zero": before, "timed": after} for pin, before, after in origin["inputs"]]
                row["inputs_added"] = origin["inputs_added"]
                origin_rows.append(row)
            stage_rows = []
            for key, entry in stages[unit].items():
                row = {name: value for name, value in entry.items() if name != "sources"}
                row["capture"] = stage_name(key, self.names, unit) if key else "scan path only"
                row["sources"] = stage_name(entry["sources"], self.names, unit)
                stage_rows.append(row)
            stage_rows.sort(key=lambda row: -row["added_mw"])
            result["units"][unit] = {
                "summary": summary,
                "functions": {name: dict(entry) for name, entry in functions[unit].items()},
                "stages": stage_rows,
                "nets": [entry_of(record) for record in top_nets],
                "cells": [entry_of(record) for record in top_cells],
                "origins": origin_rows[:TOP],
                "origins_for_sta": [row["name"] for row in origin_rows[:TOP]] if unit in STA_UNITS else [],
            }
        total_added = sum(entry["summary"]["added_toggles"] for entry in result["units"].values())
        if total_added <= 0:
            raise AnalysisError(f"{label}: the timed trace adds no toggles")
        say(f"{label}: {cycles} cycles, {total_added} toggles added by the delays, {len(origins)} glitch origins"
            f" (at least {threshold} added toggles at the output, inputs gaining at most"
            f" {100 * ORIGIN_INPUT_SHARE:.0f}% of that)")
        return result


def write_tables(result, folder):
    """Write one run's ranked lists as tab-separated tables."""
    label = result["label"]
    columns = ["unit", "rank", "name", "cell", "function", "net", "level", "stage", "zero_toggles", "timed_toggles",
               "added_toggles", "added_unused", "zero_uw", "timed_uw", "added_uw", "from", "to"]
    for table in ("nets", "cells", "origins"):
        with open(os.path.join(folder, f"{label}_{table}.tsv"), "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(columns + (["inputs"] if table == "origins" else []))
            for unit, entry in result["units"].items():
                for rank, row in enumerate(entry[table], 1):
                    values = [unit, rank] + [row.get(name) for name in columns[2:]]
                    values = [f"{value:.3f}" if isinstance(value, float) else value for value in values]
                    if table == "origins":
                        values.append(" ".join(f"{item['pin']}:{item['zero']}>{item['timed']}" for item in row["inputs"]))
                    writer.writerow(values)
    with open(os.path.join(folder, f"{label}_functions.tsv"), "w") as handle:
        handle.write("unit\tfunction\tcells\tzero_mw\ttimed_mw\tadded_mw\n")
        for unit, entry in result["units"].items():
            for function in FUNCTION_NAMES:
                values = entry["functions"].get(function)
                if values:
                    handle.write(f"{unit}\t{function}\t{values['cells']}\t{values['zero_mw']:.4f}\t{values['timed_mw']:.4f}"
                                 f"\t{values['added_mw']:.4f}\n")
    buckets = ["level " + bucket_of(low) for low, _ in LEVEL_BUCKETS]
    with open(os.path.join(folder, f"{label}_stages.tsv"), "w") as handle:
        names = ["capture", "sources", "cells", "registers", "depth", "gate_depth", "zero_mw", "added_mw",
                 "logic_added_mw", "register_added_mw", "zero_toggles", "added_toggles", "added_unused", "zero_unused",
                 "origins", "origin_toggles"] + buckets
        handle.write("unit\t" + "\t".join(names) + "\n")
        for unit, entry in result["units"].items():
            for row in entry["stages"]:
                values = [row.get(name, 0) for name in names]
                handle.write(unit + "\t" + "\t".join(f"{value:.4f}" if isinstance(value, float) else str(value)
                                                    for value in values) + "\n")


def analyse(args):
    try:
        design = glitch_netlist.Design(args.netlist, args.liberty)
        analysis = Analysis(design)
        results = []
        for item in args.run:
            parts = item.split(":")
            if len(parts) != 5:
                raise AnalysisError(f"--run {item} is not LABEL:TIMED_TOGGLES:ZERO_TOGGLES:TIMED_POWER:ZERO_POWER")
            results.append(analysis.run(*parts))
    except (AnalysisError, OSError) as error:
        fail(error)

    # Name the input pins of the origins that timing reports
    os.makedirs(args.output, exist_ok=True)
    pins = []
    origin_cells = {}
    for result in results:
        for unit, entry in result["units"].items():
            for name in entry["origins_for_sta"]:
                if name not in origin_cells:
                    origin_cells[name] = unit
                    pins.extend(f"{name}/{pin}" for pin, _ in design.input_nets(name))
    if not pins:
        fail("no glitch origin in the interpolators and cost arrays to time")
    for result in results:
        write_tables(result, args.output)

    # Measure the buffer trees behind registers of large fanout
    fanout = {}
    for name, kind in design.kind.items():
        net = design.output_net.get(name)
        if kind != "sequential" or net is None:
            continue
        buffers = depth = loads = 0
        stack = [(net, 0)]
        while stack:
            current, level = stack.pop()
            depth = max(depth, level)
            for load, _ in design.loads.get(current, []):
                if design.kind[load] == "logic" and glitch_netlist.PASS_THROUGH.match(design.instances[load][0]):
                    buffers += 1
                    stack.append((design.output_net[load], level + 1))
                else:
                    loads += 1
        if loads > 16:
            fanout[name] = [buffers, depth, loads]
    with open(os.path.join(args.output, "origin_pins.txt"), "w") as handle:
        handle.write("\n".join(pins) + "\n")
    target = os.path.join(args.output, "analysis.json")
    with open(target + ".part", "w") as handle:
        json.dump({"runs": results, "origin_cells": origin_cells, "fanout": fanout}, handle, indent=1)
    os.replace(target + ".part", target)
    say(f"{len(pins)} input pins of {len(origin_cells)} origins to time, in {args.output}/origin_pins.txt")
    say(f"wrote {target}")


def table(headers, rows):
    """Rows as an aligned text table, numbers to the right."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    numeric = [all(re.fullmatch(r"[-+]?[\d.,%]+|-", row[index]) for row in cells) if cells else False
               for index in range(len(headers))]
    lines = ["  ".join(header.rjust(width) if numeric[index] else header.ljust(width)
                       for index, (header, width) in enumerate(zip(headers, widths))).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in cells:
        lines.append("  ".join(value.rjust(width) if numeric[index] else value.ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(lines)


def fixed(value, digits=3):
    """A figure to the digits given, without a negative zero."""
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def share(part, whole):
    if not whole:
        return "-"
    value = round(100 * part / whole)
    return f"{value if value else 0}%"


def read_arrivals(path):
    arrivals = {}
    try:
        with open(path) as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != ["pin", "early_ns", "late_ns", "early_start", "early_path_ns", "late_start", "late_path_ns"]:
                raise AnalysisError(f"{path}: unexpected columns {header}")
            for number, fields in enumerate(reader, 2):
                if len(fields) != 7:
                    raise AnalysisError(f"{path}:{number}: cannot read this line")
                try:
                    arrivals[fields[0]] = {"early": float(fields[1]), "late": float(fields[2]),
                                           "early_start": fields[3], "early_path": fields[4],
                                           "late_start": fields[5], "late_path": fields[6]}
                except ValueError:
                    raise AnalysisError(f"{path}:{number}: cannot read this line") from None
    except OSError as error:
        raise AnalysisError(f"cannot read {path}: {error}")
    if not arrivals:
        raise AnalysisError(f"{path} lists no pins")
    return arrivals


def start_group(pin_name):
    """Register group of a path's start pin, such as u_cost_0.half_1."""
    instance = pin_name.rsplit("/", 1)[0]
    group, _ = register_of(instance)
    return group if pin_name != "-" else "-"


def merge_stages(rows):
    """Join stage rows that read alike, such as the two halves of a kept row."""
    merged = {}
    for row in rows:
        key = (row["capture"], row["sources"])
        if key not in merged:
            merged[key] = dict(row)
            continue
        target = merged[key]
        for name, value in row.items():
            if name in ("capture", "sources"):
                continue
            if name in ("depth", "gate_depth"):
                target[name] = max(target.get(name, 0), value)
            else:
                target[name] = target.get(name, 0) + value
    return sorted(merged.values(), key=lambda row: -row.get("added_mw", 0))


def origin_arrivals(row, arrivals):
    """Arrival window, input skew and launching registers of one origin's timed pins."""
    pins = [f"{row['name']}/{item['pin']}" for item in row["inputs"]]
    timed = [pin for pin in pins if pin in arrivals]
    if not timed:
        return None
    latest = max(timed, key=lambda pin: arrivals[pin]["late"])
    earliest = min(timed, key=lambda pin: arrivals[pin]["early"])
    lates = [arrivals[pin]["late"] for pin in timed]
    return {"early": arrivals[earliest]["early"], "late": arrivals[latest]["late"], "skew": max(lates) - min(lates),
            "early_start": arrivals[earliest]["early_start"], "late_start": arrivals[latest]["late_start"]}


def fanout_text(start, fanout):
    instance = start.rsplit("/", 1)[0]
    entry = fanout.get(instance)
    if not entry:
        return ""
    return f", {entry[2]} loads through {entry[0]} buffers and inverters, {entry[1]} deep"


def summarize(label, run, arrivals, fanout, add, heading):
    """Main causes per unit, in a few lines each."""
    heading(f"Main causes, {label}")
    for unit in UNIT_NAMES:
        entry = run["units"][unit]
        summary = entry["summary"]
        if summary["added_mw"] < 0.05:
            continue
        functions = sorted(entry["functions"].items(), key=lambda item: -item[1]["added_mw"])
        stages = [row for row in merge_stages(entry["stages"]) if abs(row.get("added_mw", 0)) >= 0.005][:3]
        add(f"{unit}: {summary['added_mw']:+.2f} mW ({share(summary['added_mw'], summary['timed_mw'])} of its timed"
            f" {summary['timed_mw']:.2f} mW), {summary['added_toggles']:+d} toggles ({share(summary['added_toggles'], summary['zero_toggles'])}"
            " of the zero-delay ones).")
        add("  by function: " + ", ".join(f"{name} {values['added_mw']:.2f}" for name, values in functions[:4]
                                            if values["added_mw"] > 0.005) + " mW")
        for row in stages:
            add(f"  stage {row['capture']} <- {row['sources']}: {row.get('added_mw', 0):.2f} mW (logic"
                f" {row.get('logic_added_mw', 0):.2f}, flops {row.get('register_added_mw', 0):.2f}),"
                f" {row.get('added_toggles', 0)} toggles, depth {row.get('depth', 0)} cells ({row.get('gate_depth', 0)} gates),"
                f" {share(row.get('added_unused', 0), row.get('added_toggles', 0))} of the added toggles in cycles without capture")
        timed = [origin_arrivals(row, arrivals) for row in entry["origins"]]
        timed = [item for item in timed if item]
        if timed:
            lates = Counter(start_group(item["late_start"]) for item in timed)
            group, count = lates.most_common(1)[0]
            example = next(item["late_start"] for item in timed if start_group(item["late_start"]) == group)
            skews = sorted(item["skew"] for item in timed)
            add(f"  origins: {summary['origins']}, the first {len(timed)} timed: median input skew {skews[len(skews) // 2]:.3f} ns,"
                f" latest input from {group} in {count}{fanout_text(example, fanout)}")
        elif entry["origins"]:
            add(f"  origins: {summary['origins']}, not timed")
        add("")


def report(args):
    try:
        with open(args.analysis) as handle:
            analysis = json.load(handle)
        arrivals = read_arrivals(args.arrivals)
        gate_use = {}
        for item in args.gate_use:
            label, _, path = item.partition("=")
            if not path:
                raise AnalysisError(f"--gate-use {item} is not LABEL=FILE")
            with open(path) as handle:
                gate_use[label] = json.load(handle)
        runs = {run["label"]: run for run in analysis["runs"]}
        for label, use in gate_use.items():
            if label not in runs:
                raise AnalysisError(f"no analysed run {label} for {args.gate_use}")
            if use["window_ns"] != runs[label]["window_ns"]:
                raise AnalysisError(f"{label}: the clock gate use covers {use['window_ns']}, the analysis {runs[label]['window_ns']}")
        for name in analysis["origin_cells"]:
            if not any(pin.startswith(name + "/") for pin in arrivals):
                raise AnalysisError(f"{args.arrivals} has no pin of the origin {name}")
    except (AnalysisError, OSError, KeyError, json.JSONDecodeError) as error:
        fail(error)

    fanout = analysis["fanout"]
    text = []
    add = text.append

    def heading(title, mark="-"):
        add(title)
        add(mark * len(title))
        add("")

    heading("Glitch causes per unit", "=")
    for label, run in runs.items():
        add(f"{label}: {run['window_ns'][0]:g} to {run['window_ns'][1]:g} ns, {run['cycles']} edges of clk; timed trace"
            f" with SDF delays at the typical corner against the zero-delay trace of the same window")
    add("")
    add("Added toggles and power are the timed figures less the zero-delay ones, per net and per instance. A cycle")
    add("without capture is one at whose closing edge no clock gate in front of the registers that a net reaches")
    add("opens, so that nothing takes its toggles. Stages are named by the registers their logic feeds (capture) and")
    add("is fed by (sources); depth counts cells from register to register, gates leave out buffers, inverters and")
    add("hold delay cells. A glitch origin is a cell whose output gains toggles while its inputs gain few.")
    add("")

    # Compare the data of the two traces
    heading("Data of the timed and zero-delay traces")
    add("Flops toggle alike in both traces when they carry the same data, whatever the glitches; the count of a")
    add("flop may differ by one at the window's edges, where the clock insertion delay moves its change across them.")
    add("")
    rows = []
    for label, run in runs.items():
        for unit in UNIT_NAMES + ["input ports"]:
            entry = run["agreement"].get(unit)
            if entry:
                rows.append([label, unit, entry["flops"], entry["zero"], entry["timed"], entry["difference"],
                             share(entry["difference"], entry["zero"]), entry["differing"]])
    add(table(["run", "unit", "flops or port bits", "zero toggles", "timed toggles", "sum of differences", "of zero",
               "differing by more than one"], rows))
    add("")
    for label, run in runs.items():
        total = sum(entry["zero"] for unit, entry in run["agreement"].items() if unit != "input ports")
        moved = sum(entry["difference"] for unit, entry in run["agreement"].items() if unit != "input ports")
        if total and moved > 0.02 * total:
            add(f"The {label} traces carry different data: their flops' toggles differ by {share(moved, total)} of the")
            add("zero-delay count. In this run the added toggles and power of a net or cell hold data differences as well")
            add("as glitches, so only the unit totals and the larger stage figures can be read as glitch power.")
            add("")

    # Summarize each unit
    for label, run in runs.items():
        summarize(label, run, arrivals, fanout, add, heading)

    # Added power and toggles per unit
    for label, run in runs.items():
        heading(f"Added power and toggles per unit, {label}")
        rows = []
        for unit in UNIT_NAMES:
            entry = run["units"][unit]["summary"]
            timed_toggles = entry["zero_toggles"] + entry["added_toggles"]
            rows.append([unit, f"{entry['zero_mw']:.2f}", f"{entry['timed_mw']:.2f}", f"{entry['added_mw']:.2f}",
                         share(entry["added_mw"], entry["timed_mw"]), entry["zero_toggles"], entry["added_toggles"],
                         share(entry["added_toggles"], entry["zero_toggles"]),
                         share(entry["zero_unused"], entry["zero_toggles"]),
                         share(entry["zero_unused"] + entry["added_unused"], timed_toggles), entry["origins"]])
        add(table(["unit", "zero mW", "timed mW", "added mW", "of timed", "zero toggles", "added toggles", "of zero",
                   "no capture, zero", "no capture, timed", "origins"], rows))
        add("")

    # Added power by cell function
    for label, run in runs.items():
        heading(f"Added power by cell function (mW), {label}")
        asked = ("full adders", "XOR/XNOR", "AND-OR", "muxes", "inverters/buffers", "flops", "clock gates")
        used = [name for name in FUNCTION_NAMES if name in asked or
                any(abs(run["units"][unit]["functions"].get(name, {}).get("added_mw", 0)) >= 0.0005 for unit in UNIT_NAMES)]
        rows = []
        for unit in UNIT_NAMES:
            functions = run["units"][unit]["functions"]
            rows.append([unit] + [fixed(functions.get(name, {}).get("added_mw", 0)) for name in used])
        add(table(["unit"] + used, rows))
        add("")
    add("The kit has no full-adder cell, so the adders are built from XOR/XNOR and AND-OR cells. The flops' share is")
    add("internal power of their data pins, which see the glitches of the logic in front of them.")
    add("")

    # Stages
    buckets = ["level " + bucket_of(low) for low, _ in LEVEL_BUCKETS]
    for label, run in runs.items():
        heading(f"Stages by added power, {label}")
        for unit in UNIT_NAMES:
            stages = [row for row in merge_stages(run["units"][unit]["stages"]) if row.get("added_mw", 0) >= 0.01]
            if not stages:
                continue
            add(f"{unit}:")
            rows = []
            for row in stages[:8]:
                timed_toggles = row.get("zero_toggles", 0) + row.get("added_toggles", 0)
                growth = " ".join(share(row.get(bucket, 0), row.get("added_toggles", 0)) for bucket in buckets)
                rows.append([row["capture"][:60], row["sources"][:90], row.get("cells", 0), row.get("depth", 0),
                             row.get("gate_depth", 0), fixed(row.get("added_mw", 0)), fixed(row.get("logic_added_mw", 0)),
                             fixed(row.get("register_added_mw", 0)), row.get("added_toggles", 0),
                             share(row.get("zero_unused", 0), row.get("zero_toggles", 0)),
                             share(row.get("zero_unused", 0) + row.get("added_unused", 0), timed_toggles),
                             share(row.get("added_unused", 0), row.get("added_toggles", 0)), growth])
            add(table(["capture", "sources", "cells", "depth", "gates", "added mW", "logic", "flops", "added toggles",
                       "no capture, zero", "timed", "added", "added toggles by level " + " ".join(b[6:] for b in buckets)], rows))
            add("")

    # Origins with their arrival windows
    for label, run in runs.items():
        heading(f"Glitch origins, {label}: the output gains at least {run['threshold']} toggles, the inputs together at most"
                " a quarter of that")
        for unit in UNIT_NAMES:
            origins = run["units"][unit]["origins"]
            if not origins:
                continue
            summary = run["units"][unit]["summary"]
            add(f"{unit}: {summary['origins']} origins add {summary['origin_toggles']} toggles at their outputs, of"
                f" {summary['added_toggles']} added in the unit")
            rows = []
            for row in origins[:TOP if unit in STA_UNITS else 5]:
                timing = origin_arrivals(row, arrivals)
                inputs = " ".join(f"{item['pin']}:{item['zero']}>{item['timed']}" for item in row["inputs"])
                if timing:
                    window = f"{timing['early']:.3f}-{timing['late']:.3f}"
                    skew = f"{timing['skew']:.3f}"
                    starts = f"{start_group(timing['early_start'])} / {start_group(timing['late_start'])}"
                else:
                    window = skew = starts = "-"
                rows.append([row["name"], row["cell"][7:], row["level"], row["stage"][:40], row["zero_toggles"],
                             row["timed_toggles"], inputs, window, skew, starts])
            add(table(["cell", "type", "level", "stage", "zero", "timed", "inputs zero>timed", "arrival ns", "skew ns",
                       "earliest / latest start"], rows))
            add("")

    # Arrivals pin by pin
    heading("Arrival windows at the inputs of the timed origins (typical corner, propagated clocks, ns)")
    rows = []
    for name, unit in sorted(analysis["origin_cells"].items(), key=lambda item: (item[1], item[0])):
        for pin in sorted(pin for pin in arrivals if pin.startswith(name + "/")):
            entry = arrivals[pin]
            note = []
            for side in ("early", "late"):
                path = entry[f"{side}_path"]
                if path != "-" and abs(float(path) - entry[side]) > 0.005:
                    note.append(f"{side} path at {float(path):.3f}")
            rows.append([unit, pin, f"{entry['early']:.3f}", f"{entry['late']:.3f}", f"{entry['late'] - entry['early']:.3f}",
                         entry["early_start"].rsplit("/", 1)[0], entry["late_start"].rsplit("/", 1)[0],
                         ", ".join(note) or "-"])
    add(table(["unit", "pin", "earliest", "latest", "spread", "earliest start", "latest start", "worst path elsewhere"], rows))
    add("")
    add("The starts are those of the worst hold and setup paths through each pin; where such a path does not reach the")
    add("pin at the window's edge, its own arrival is given.")
    add("")

    # Top nets and cells
    run = runs.get("sustained") or next(iter(runs.values()))
    for kind, title in (("nets", "Nets by added toggles"), ("cells", "Cells by added power")):
        heading(f"{title}, {run['label']} (top {TOP} per unit; the other run's lists are in the tables)")
        for unit in UNIT_NAMES:
            rows = []
            for row in run["units"][unit][kind]:
                cell = row["cell"][7:] if row["cell"].startswith("sg13g2_") else row["cell"]
                rows.append([row["net"] if kind == "nets" else row["name"], cell, row["level"], row["zero_toggles"],
                             row["timed_toggles"], row["added_toggles"], f"{row['added_uw']:.2f}", row["from_short"],
                             row["to_short"]])
            add(f"{unit}:")
            add(table(["net" if kind == "nets" else "cell", "type", "level", "zero", "timed", "added", "added uW",
                       "fed by (register, or nearest registers)", "feeds"], rows))
            add("")

    # Clock gates
    for label, use in gate_use.items():
        heading(f"Clock gates, {label} (zero-delay trace, {use['cycles']} edges of clk)")
        rows = []
        for unit in UNIT_NAMES:
            entry = use["gate_units"].get(unit)
            if not entry:
                continue
            branch = sum(row.get("branch_zero_mw", 0) for row in use["gates"] if row["unit"] == unit)
            rows.append([unit, entry["gates"], entry["registers"], entry["pulses"], entry["idle_pulses"],
                         share(entry["idle_pulses"], entry["pulses"]), f"{branch:.3f}",
                         f"{use['idle_branch_mw'].get(unit, {}).get('zero', 0):.3f}"])
        add(table(["unit", "gates", "registers", "pulses", "without new data", "share", "branch mW",
                   "branch mW on pulses without new data"], rows))
        add("")
        rows = []
        for row in sorted(use["gates"], key=lambda row: (-row["idle_pulses"], row["gate"])):
            if row["idle_pulses"]:
                rows.append([row["gate"], row["registers"], row["pulses"], row["idle_pulses"], f"{row.get('branch_zero_mw', 0):.3f}"])
        add(table(["gate with pulses without new data", "registers", "pulses", "without new data", "branch mW"], rows))
        add("")
        rows = []
        for row in use["ungated_units"]:
            rows.append([row["unit"], row["root"], row["registers"], row["edges"], row["edges_with_change"],
                         row["bit_changes"], share(row["bit_changes"], row["registers"] * row["edges"])])
        add(table(["ungated sinks", "clock", "sinks", "edges", "edges with a change", "bit changes", "of sink edges"], rows))
        add("")

    # Clock tree split
    for label, use in gate_use.items():
        heading(f"Clock tree split, {label} (mW)")
        names = sorted(use["clock_tree_total_mw"])
        rows = []
        for part, entry in sorted(use["clock_tree_mw"].items()):
            rows.append([part, use["clock_tree_cells"][part]] + [f"{entry[name]:.3f}" for name in names])
        rows.append(["total", sum(use["clock_tree_cells"].values())] + [f"{use['clock_tree_total_mw'][name]:.3f}" for name in names])
        add(table(["part", "cells"] + [f"{name} run" for name in names], rows))
        add("")
        rows = []
        for unit in UNIT_NAMES:
            gated = use["gated_tree_mw"].get(unit, {})
            ungated = use["ungated_tree_mw"].get(unit, {})
            if gated or ungated:
                rows.append([unit, use["ungated_sinks"].get(unit, 0)] + [f"{gated.get(name, 0):.3f}" for name in names]
                            + [f"{ungated.get(name, 0):.3f}" for name in names])
        add(table(["unit", "ungated sinks"] + [f"gated, {name}" for name in names] + [f"ungated, {name}" for name in names], rows))
        add("")
    add("Buffers that feed both gates and ungated sinks are shared out by sink count. The buffer without functional")
    add("sinks carries clk to the APB clock mux for scan. The flops' own clock pin power is in the flops, not the tree.")
    add("")

    target = os.path.join(args.output, "glitch_causes.txt")
    with open(target + ".part", "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(target + ".part", target)
    say(f"wrote {target}, {len(text)} lines")


def main():
    parser = argparse.ArgumentParser(description="Rank the toggles and power that the delays add, per unit and stage.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("analyse", help="rank nets, cells, stages and glitch origins")
    first.add_argument("--netlist", required=True)
    first.add_argument("--liberty", action="append", required=True)
    first.add_argument("--run", action="append", required=True,
                       help="LABEL:TIMED_TOGGLES:ZERO_TOGGLES:TIMED_POWER:ZERO_POWER")
    first.add_argument("--output", required=True)
    second = commands.add_parser("report", help="join the analysis, the arrivals and the clock gate use")
    second.add_argument("--analysis", required=True)
    second.add_argument("--arrivals", required=True)
    second.add_argument("--gate-use", action="append", required=True, help="LABEL=clock_gate_use.json")
    second.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.command == "analyse":
        analyse(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
