#!/usr/bin/env python3
# Checks of the timed gate-level run

import argparse
import re
import sys

from timed_sdf_checks import Failure, model_checks, sdf_port, sdf_tokens, sdf_tree

SRAM_PREFIX = "RM_IHPSG13_"
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")

ANNOTATION = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<matched>\d+)/(?P<cells>\d+) matched \((?P<not_found>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath>\d+) \((?P<iopath_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<wires_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+); .*"
    r"coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated "
    r"\((?P<partial>\d+) partial, (?P<none>\d+) not, (?P<default_rows>\d+) path rows at default\)$")


def fail(message):
    print(f"timed-check: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Count the netlist's instances by cell
def netlist_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*((?:sg13g2_|RM_IHPSG13_)\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for cell, name in pattern.findall(read(path)):
        instances[name.lstrip("\\")] = cell
    if not instances:
        fail(f"{path} holds no cell instances")
    return instances


# Find the cell models that hold at least one timing path
def timed_models(paths):
    timed = set()
    seen = set()
    for path in paths:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", read(path), re.M | re.S):
            seen.add(name)
            for block in re.findall(r"\bspecify\b(.*?)\bendspecify\b", body, re.S):
                if re.search(r"[=*]>", block):
                    timed.add(name)
    return seen, timed


# Read an SRAM's timing checks as (check, data event, reference event), each event with its condition
def sram_entries(instance, body):
    entries = []
    for line in re.findall(r"^\s*\((?:SETUP|HOLD|SETUPHOLD|WIDTH|PERIOD|RECOVERY|REMOVAL|RECREM)\s.*$", body, re.M):
        try:
            entry = sdf_tree(sdf_tokens(line))[0]
            if entry[0] in ("WIDTH", "PERIOD"):
                events = (None, sdf_port(entry[1]))
            else:
                events = (sdf_port(entry[1]), sdf_port(entry[2]))
        except (Failure, IndexError) as error:
            fail(f"cannot read the check of {instance}: {line.strip()} ({error})")
        entries.append((entry[0], *events))
    return entries


# Read the SDF's cells, the delays that are empty by design and the checks on the SRAMs
def read_sdf(path):
    text = read(path)
    cells = {}
    sram_checks = {}
    tie_wires = 0
    for match in re.finditer(r"\(CELL\s*\(CELLTYPE\s+\"(\w+)\"\)\s*\(INSTANCE\s*([^)]*)\)(.*?)(?=\(CELL\s*\(CELLTYPE|\Z)",
                             text, re.S):
        cell, instance, body = match.group(1), match.group(2).strip(), match.group(3)
        cells[instance.replace("\\", "")] = cell
        if cell.startswith(SRAM_PREFIX):
            sram_checks[instance.replace("\\", "")] = sram_entries(instance, body)
            if re.search(r"\(IOPATH\s+\(?\w*\s*A_BIST_CLK", body):
                fail(f"{path}: {instance} has a path from A_BIST_CLK, which the SRAM's Liberty is taken to lack")
        if instance == "":
            # Wires from tie cells carry a constant, so their delay never acts
            tie_wires = len(re.findall(r"\(INTERCONNECT\s+\S+\.L_(?:LO|HI)\s", body))
    empty = len(re.findall(r"\(\s*\)", text))
    if not cells:
        fail(f"{path} holds no CELL")
    return cells, empty, sram_checks, tie_wires


def event_text(event):
    edge, port, bit, condition = event
    text = f"{edge} {port}" + (f"[{bit}]" if bit is not None else "")
    return text + (f" if {condition}" if condition else "")


def event_matches(entry, model):
    if entry is None or model is None:
        return entry is None and model is None
    edge, port, bit, condition = entry
    return (edge, port) == model[:2] and bit is None and condition in (None, model[2])


# Hold the SRAMs' checks in the SDF to their models' checks
# The simulator applies an SDF check only to a model check on the same port, bus bit or whole bus,
# whose conditions equal the SDF's, where the SDF gives any, and leaves every model check that no
# entry reaches at its default limit.
def sram_coverage(instances, sram_checks, model_paths):
    try:
        models = model_checks(model_paths)
    except Failure as error:
        fail(str(error))
    missing, extra, srams = [], [], 0
    for instance, cell in sorted(instances.items()):
        if not cell.startswith(SRAM_PREFIX):
            continue
        if cell not in models:
            fail(f"no model with the checks of {cell}")
        srams += 1
        limits = [(kind, check) for check in models[cell].values() for kind in check["kinds"]]
        entries = sram_checks.get(instance, [])
        reached = set()
        for kind, data, reference in entries:
            matches = [index for index, (limit_kind, check) in enumerate(limits)
                       if kind in (limit_kind, "SETUPHOLD") and event_matches(data, check["data"])
                       and event_matches(reference, check["reference"])]
            if not matches:
                extra.append(f"{instance}: {kind} {event_text(data) + ' at ' if data else ''}{event_text(reference)}")
            reached.update(matches)
        for index, (kind, check) in enumerate(limits):
            if index not in reached:
                data = f"{' '.join(check['data'][:2])} at " if check["data"] else ""
                missing.append(f"{instance}: {kind} {data}{' '.join(check['reference'][:2])}")
    problems = []
    if missing:
        problems.append(f"{len(missing)} of the SRAM models' checks on {srams} SRAMs have no SDF entry and keep the"
                        f" models' default limits, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} of the SDF checks on the SRAMs reach no check of their models, such as {extra[0]}")
    return problems


def check_annotation(args):
    log = read(args.log)
    lines = [line for line in log.splitlines() if line.startswith("[sdf] ")]
    if not lines:
        fail(f"{args.log} has no annotation report")
    if len(lines) != 1:
        fail(f"{args.log} has {len(lines)} annotation reports, one expected")
    match = ANNOTATION.match(lines[0])
    if not match:
        fail(f"cannot read the annotation report: {lines[0][:200]}")
    figures = {key: (int(value) if value.isdigit() else value) for key, value in match.groupdict().items()}
    print(f"timed-check: {lines[0]}")

    instances = netlist_instances(args.netlist)
    seen, timed = timed_models(args.models)
    missing_models = sorted({cell for cell in instances.values() if cell not in seen})
    if missing_models:
        fail(f"no model of {', '.join(missing_models[:5])}")
    cells, empty, sram_checks, tie_wires = read_sdf(args.sdf)
    annotatable = [name for name, cell in instances.items() if cell in timed]
    srams = [name for name, cell in instances.items() if cell.startswith(SRAM_PREFIX)]
    untimed = sorted({cell for cell in instances.values() if cell not in timed})
    print(f"timed-check: {len(instances)} instances in {args.netlist}, {len(annotatable)} with timing paths in their"
          f" models, {len(srams)} SRAMs; cells without paths: {', '.join(untimed) or 'none'}")

    problems = []
    if figures["corner"].lower() != args.corner:
        problems.append(f"delays taken from the {figures['corner']} field, {args.corner} expected")
    if figures["scope"] != args.scope:
        problems.append(f"annotated scope {figures['scope']}, {args.scope} expected")
    if figures["not_found"] or figures["mismatch"] or figures["matched"] != figures["cells"]:
        problems.append(f"{figures['not_found']} SDF cells not found and {figures['mismatch']} of another cell type")
    without_delays = [name for name in annotatable if name not in cells]
    if without_delays:
        problems.append(f"{len(without_delays)} instances with timing paths have no CELL in the SDF, such as"
                        f" {', '.join(without_delays[:3])}")
    if figures["iopath"] != figures["iopath_applied"]:
        problems.append(f"{figures['iopath'] - figures['iopath_applied']} IOPATH entries not applied")
    if figures["wires_unresolved"] or figures["wires"] - figures["wires_applied"] > tie_wires:
        problems.append(f"{figures['wires'] - figures['wires_applied']} INTERCONNECT entries not applied and"
                        f" {figures['wires_unresolved']} unresolved, at most {tie_wires} wires from tie cells allowed")
    if figures["checks"] != figures["checks_applied"]:
        problems.append(f"{figures['checks'] - figures['checks_applied']} of the {figures['checks']} timing checks not"
                        f" applied")
    problems += sram_coverage(instances, sram_checks, args.models)
    if figures["empty"] != empty:
        problems.append(f"{figures['empty']} selected delay fields are empty, the SDF has {empty} empty ones")
    if figures["parse_errors"] or figures["skipped"]:
        problems.append(f"{figures['parse_errors']} parse errors and {figures['skipped']} skipped constructs")
    if figures["annotatable"] != len(annotatable):
        problems.append(f"{figures['annotatable']} annotatable instances, the netlist has {len(annotatable)}")
    # Each SRAM model holds a path from its BIST clock, which the SRAM's Liberty has no arc for.
    # The BIST clock is tied off in the functional mode, so exactly that one row per SRAM may stay
    # at the model's default.
    if figures["none"] or figures["partial"] > len(srams) or figures["default_rows"] > len(srams) \
            or figures["full"] + figures["partial"] != figures["annotatable"]:
        problems.append(f"{figures['partial']} instances partly and {figures['none']} not annotated, with"
                        f" {figures['default_rows']} path rows at default; at most one row on each of the"
                        f" {len(srams)} SRAMs allowed")
    if problems:
        fail("; ".join(problems))
    sram_total = sum(len(entries) for entries in sram_checks.values())
    print(f"timed-check: every one of the {len(annotatable)} instances with timing paths takes its delays from"
          f" {args.sdf} ({figures['full']} fully, {figures['partial']} SRAMs without their BIST clock path);"
          f" {figures['wires'] - figures['wires_applied']} tie-cell wires not applied")
    print(f"timed-check: all {figures['checks']} timing checks applied, among them the {sram_total} on the"
          f" {len(srams)} SRAMs, which give every check of the SRAM models its value")


def figure(log, name):
    values = re.findall(rf"^FIGURE {name} (\S+)$", log, re.M)
    if len(values) != 1:
        fail(f"the run gives {len(values)} values of {name}, one expected")
    return float(values[0])


def check_run(args):
    log = read(args.log)
    starts = re.findall(r"^trace: \S+ from ([0-9.]+) ns$", log, re.M)
    ends = re.findall(r"^trace: window ends at ([0-9.]+) ns$", log, re.M)
    if len(starts) != 1 or abs(float(starts[0]) - args.start_ns) > 0.01:
        fail(f"the trace does not start at {args.start_ns} ns: {starts}")
    if len(ends) != 1 or float(ends[0]) < args.end_ns - 0.01:
        fail(f"the trace ends before {args.end_ns} ns: {ends or 'no end of the window'}")
    if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
        tail = "\n".join(log.splitlines()[-10:])
        fail(f"{args.log} does not end in BENCH PASS:\n{tail}")
    print(f"timed-check: BENCH PASS, trace from {starts[0]} to {ends[0]} ns")

    if args.phase:
        start = figure(log, f"{args.phase}_start_ns")
        end = figure(log, f"{args.phase}_end_ns")
        if args.start_ns < start or args.end_ns > end:
            fail(f"the window {args.start_ns} to {args.end_ns} ns is not inside the run's own {args.phase} window,"
                 f" {start:.0f} to {end:.0f} ns")
        print(f"timed-check: the window lies inside the run's own {args.phase} window, {start:.0f} to {end:.0f} ns")
    if args.result is not None:
        times = {int(number): float(time) for number, time in re.findall(r"^FIGURE result_ns (\d+) ([0-9.]+)$", log, re.M)}
        first, last = times.get(args.result), times.get(args.result + 1)
        if first is None or last is None:
            fail(f"the run gives no time of result {args.result} or {args.result + 1}")
        if abs(first - args.start_ns) > args.period_ns or abs(last - args.end_ns) > args.period_ns:
            fail(f"results {args.result} and {args.result + 1} are taken at {first:.1f} and {last:.1f} ns,"
                 f" not within a clock period of the window {args.start_ns} to {args.end_ns} ns")
        print(f"timed-check: results {args.result} and {args.result + 1} taken at {first:.1f} and {last:.1f} ns,"
              f" {(last - first) / args.period_ns:.0f} cycles apart")


def main():
    parser = argparse.ArgumentParser(description="Check the annotation and the outcome of a timed simulation.")
    commands = parser.add_subparsers(dest="command", required=True)
    annotation = commands.add_parser("annotation", help="every timed instance takes its delays from the SDF")
    annotation.add_argument("--log", required=True)
    annotation.add_argument("--sdf", required=True)
    annotation.add_argument("--netlist", required=True)
    annotation.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    annotation.add_argument("--scope", required=True)
    annotation.add_argument("--corner", default="typ", help="delay field of the SDF triples")
    run = commands.add_parser("run", help="the run passes and its trace covers the window")
    run.add_argument("--log", required=True)
    run.add_argument("--start-ns", type=float, required=True)
    run.add_argument("--end-ns", type=float, required=True)
    run.add_argument("--phase", help="FIGURE name of a window that must hold the trace, e.g. virus_half")
    run.add_argument("--result", type=int, help="number of the result that opens the window")
    run.add_argument("--period-ns", type=float, default=7.29)
    args = parser.parse_args()
    if args.command == "annotation":
        check_annotation(args)
    else:
        check_run(args)


if __name__ == "__main__":
    main()
