#!/usr/bin/env python3
"""Worst timing paths"""

import argparse
import re
import sys

TOLERANCE_NS = 0.001

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+([\^v])\s+(\S+)\s+\(([^()]+)\)$")
PLAIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)*{NUMBER})\s+(?:[\^v]\s+)?([a-z_][a-z_ ]*[a-z])"
                        rf"(?:\s+\(([^()]*)\))?$")
EDGE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")

CLOCK_LABELS = {"clock source latency", "clock network delay"}
CHECK_LABELS = {
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time",
}
FIELDS = ["slack", "start", "end", "start_unit", "end_unit", "depth", "buffers", "cell", "wire", "external", "period",
          "launch", "capture", "crpr", "skew", "uncertainty", "check_time", "slowest"]
TIMES = {"slack", "cell", "wire", "external", "period", "launch", "capture", "crpr", "skew", "uncertainty",
         "check_time"}


class ReportError(Exception):
    pass


def unit_of(name, is_port):
    if is_port:
        return "port"
    return name.split(".", 1)[0] if "." in name else "top"


def numbers(text):
    return [float(value) for value in text.split()]


def follow(time, values, report, index, line):
    """Check that a line's time is the previous time plus its delay."""
    delay, now = values[-2], values[-1]
    if time is not None and abs(time + delay - now) > TOLERANCE_NS:
        raise ReportError(f"{report}:{index}: the time {now:.6f} ns is not {time:.6f} ns plus the delay "
                          f"{delay:.6f} ns: {line.strip()}")
    return now


def parse_path(lines, first, report):
    """Read one path from its Startpoint line; return the path and the index after it."""
    path = {}
    index = first

    # Header
    header = {}
    while index < len(lines) and not lines[index].startswith("Fanout") and not lines[index].startswith("---"):
        line = lines[index]
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)(?: \((.*)\))?", line)
        if match:
            header[match.group(1)] = (match.group(2), match.group(3) or "")
        elif line.strip().startswith("(") and header:
            key = list(header)[-1]
            header[key] = (header[key][0], line.strip()[1:-1])
        elif line.strip():
            raise ReportError(f"{report}:{index + 1}: cannot parse the path header line: {line.strip()}")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ReportError(f"{report}:{first + 1}: path without {key}")
    path["start"], start_kind = header["Startpoint"]
    path["end"], end_kind = header["Endpoint"]
    path["group"] = header["Path Group"][0]
    path["type"] = header["Path Type"][0]
    if path["type"] not in ("max", "min"):
        raise ReportError(f"{report}:{first + 1}: path type {path['type']} is neither max nor min")
    start_is_port = "input port" in start_kind
    end_is_port = "output port" in end_kind
    path["start_unit"] = unit_of(path["start"], start_is_port)
    path["end_unit"] = unit_of(path["end"], end_is_port)

    # Skip the column titles
    while index < len(lines) and not lines[index].startswith("---"):
        index += 1
    index += 1

    # Launch clock and data path
    launch_edge = 0.0
    launch_time = 0.0
    in_data = False
    cell = wire = external_in = 0.0
    depth = buffers = 0
    slowest = None
    arrival = None
    end_pin = None
    time = None
    while index < len(lines):
        line = lines[index].rstrip()
        index += 1
        if not line.strip():
            continue
        match = EDGE_LINE.match(line)
        if match and not in_data:
            launch_edge = time = float(match.group(2))
            launch_time = launch_edge
            continue
        match = PIN_LINE.match(line)
        if match:
            values = numbers(match.group(1))
            pin, kind = match.group(3), match.group(4)
            driver = len(values) == 5
            if len(values) not in (3, 5):
                raise ReportError(f"{report}:{index}: cannot parse the path line: {line.strip()}")
            delay = values[-2]
            time = follow(time, values, report, index, line)
            instance = pin.rsplit("/", 1)[0]
            if not in_data:
                launch_time = time
                if instance == path["start"] and not driver:
                    in_data = True
                continue
            if driver or kind == "in":
                cell += delay
                if kind != "in" and instance != path["start"]:
                    depth += 1
                    if re.match(r"sg13g2_(buf|inv|dlygate)", kind):
                        buffers += 1
                if slowest is None or delay > slowest[0]:
                    slowest = (delay, f"{instance} ({kind})")
            else:
                wire += delay
            end_pin = pin
            continue
        match = PLAIN_LINE.match(line)
        if match:
            values = numbers(match.group(1))
            label = match.group(2)
            if label == "data arrival time" and len(values) == 1:
                arrival = values[0]
                break
            if len(values) != 2:
                raise ReportError(f"{report}:{index}: cannot parse the path line: {line.strip()}")
            if label in CLOCK_LABELS and not in_data:
                launch_time = time = follow(time, values, report, index, line)
                continue
            if label == "input external delay" and not in_data:
                in_data = True
                external_in += values[0]
                time = follow(time, values, report, index, line)
                continue
        raise ReportError(f"{report}:{index}: cannot parse the path line: {line.strip()}")
    if arrival is None:
        raise ReportError(f"{report}:{first + 1}: path without a data arrival time")
    if not in_data or end_pin is None:
        raise ReportError(f"{report}:{first + 1}: no launch point of {path['start']} in the path")
    path["end"] = end_pin

    # Capture clock and required time
    capture_edge = None
    capture_time = None
    adjustments = {"crpr": 0.0, "uncertainty": 0.0, "check": 0.0, "external": 0.0}
    required = None
    while index < len(lines):
        line = lines[index].rstrip()
        index += 1
        if not line.strip():
            continue
        match = EDGE_LINE.match(line)
        if match and capture_edge is None:
            capture_edge = time = float(match.group(2))
            capture_time = capture_edge
            continue
        match = PIN_LINE.match(line)
        if match and capture_edge is not None:
            values = numbers(match.group(1))
            if len(values) not in (3, 5):
                raise ReportError(f"{report}:{index}: cannot parse the path line: {line.strip()}")
            capture_time = time = follow(time, values, report, index, line)
            continue
        match = PLAIN_LINE.match(line)
        if match:
            values = numbers(match.group(1))
            label = match.group(2)
            if label == "data required time" and len(values) == 1:
                required = values[0]
                break
            if len(values) != 2:
                raise ReportError(f"{report}:{index}: cannot parse the path line: {line.strip()}")
            if label in ("max_delay", "min_delay") and capture_edge is None:
                capture_edge = capture_time = time = values[1]
                continue
            if capture_edge is not None:
                if label in CLOCK_LABELS:
                    capture_time = time = follow(time, values, report, index, line)
                    continue
                key = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "crpr",
                       "output external delay": "external"}.get(label, "check" if label in CHECK_LABELS else None)
                if key:
                    adjustments[key] += values[0]
                    time = follow(time, values, report, index, line)
                    continue
        raise ReportError(f"{report}:{index}: cannot parse the path line: {line.strip()}")
    if required is None or capture_edge is None:
        raise ReportError(f"{report}:{first + 1}: path without a capture clock or a data required time")

    # Slack
    slack = None
    while index < len(lines):
        line = lines[index].rstrip()
        index += 1
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match.group(1))
            break
        if not (line.startswith("---") or re.match(rf"^\s*{NUMBER}\s+data (required|arrival) time$", line)):
            raise ReportError(f"{report}:{index}: cannot parse the path line: {line.strip()}")
    if slack is None:
        raise ReportError(f"{report}:{first + 1}: path without a slack")

    # Split the slack
    # Every required-side line adds to the required time as printed, so setup shows the
    # uncertainty and setup time negative and hold shows them positive.
    setup = path["type"] == "max"
    launch = launch_time - launch_edge
    capture = capture_time - capture_edge
    sign = -1.0 if setup else 1.0
    path.update({
        "slack": slack, "depth": depth, "buffers": buffers, "cell": cell, "wire": wire,
        "external": external_in - adjustments["external"], "period": capture_edge - launch_edge,
        "launch": launch, "capture": capture, "crpr": adjustments["crpr"],
        "skew": capture - launch + adjustments["crpr"],
        "uncertainty": sign * adjustments["uncertainty"], "check_time": sign * adjustments["check"],
        "slowest": f"{slowest[1]} {slowest[0]:.3f}" if slowest else "",
    })
    computed_arrival = launch_time + external_in + cell + wire
    computed_required = capture_time + sum(adjustments.values())
    if setup:
        split = (path["period"] + path["skew"] - path["uncertainty"] - path["check_time"]
                 - path["external"] - cell - wire)
    else:
        split = (path["external"] + cell + wire - path["period"] - path["skew"] - path["uncertainty"]
                 - path["check_time"])
    for name, computed, reported in (("arrival", computed_arrival, arrival),
                                     ("required time", computed_required, required),
                                     ("slack", split, slack)):
        if abs(computed - reported) > TOLERANCE_NS:
            raise ReportError(f"{report}:{first + 1}: the split gives {computed:.6f} ns for the {name}, "
                              f"the report {reported:.6f} ns")
    return path, index


def read_report(report):
    try:
        with open(report) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {report}: {error.strerror}")
    paths = []
    index = 0
    while index < len(lines):
        if lines[index].startswith("Startpoint: "):
            path, index = parse_path(lines, index, report)
            paths.append(path)
        else:
            index += 1
    if not paths:
        raise ReportError(f"{report} holds no path")
    return paths


def write_tsv(paths, output):
    with open(output, "w") as file:
        file.write("\t".join(["rank"] + [key + ("_ns" if key in TIMES else "") for key in FIELDS] + ["group"]) + "\n")
        for rank, path in enumerate(paths, 1):
            values = [f"{path[key]:.6f}" if key in TIMES else str(path[key]) for key in FIELDS]
            file.write("\t".join([str(rank)] + values + [path["group"]]) + "\n")


def write_rst(paths, output, title):
    check = "setup" if paths[0]["type"] == "max" else "hold"
    headings = ["#", "slack", "start point", "end point", "unit", "depth (buf/inv)", "cell", "wire", "external",
                "period", "launch clock", "capture clock", "CRPR", "skew", "uncertainty", check, "slowest cell"]
    with open(output, "w") as file:
        file.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
        file.write("   * - " + "\n     - ".join(headings) + "\n")
        for rank, path in enumerate(paths, 1):
            units = path["start_unit"]
            if path["end_unit"] != units:
                units += f" to {path['end_unit']}"
            cells = [str(rank), f"{path['slack']:+.3f}", f"``{path['start']}``", f"``{path['end']}``", units,
                     f"{path['depth']} ({path['buffers']})"]
            cells += [f"{path[key]:+.3f}" if key in ("crpr", "skew") else f"{path[key]:.3f}"
                      for key in ("cell", "wire", "external", "period", "launch", "capture", "crpr", "skew",
                                  "uncertainty", "check_time")]
            cells.append(f"``{path['slowest']}``" if path["slowest"] else "")
            file.write("   * - " + "\n     - ".join(cells) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Split the worst paths of an OpenSTA report")
    parser.add_argument("--report", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--title", default="Worst paths (ns)")
    args = parser.parse_args()

    print(f"worst_paths: reading {args.report}")
    try:
        paths = read_report(args.report)
        if len(paths) < args.count:
            raise ReportError(f"{args.report} holds {len(paths)} paths, {args.count} asked for")
    except ReportError as error:
        print(f"worst_paths: FAIL {error}")
        return 1
    types = {path["type"] for path in paths}
    if len(types) != 1:
        print(f"worst_paths: FAIL {args.report} mixes max and min paths")
        return 1
    paths = sorted(paths, key=lambda path: path["slack"])[:args.count]
    ends = [path["end"] for path in paths]
    if len(set(ends)) != len(ends):
        print(f"worst_paths: FAIL {args.report} holds two paths to one end point")
        return 1

    write_tsv(paths, args.tsv)
    write_rst(paths, args.rst, args.title)
    for rank, path in enumerate(paths, 1):
        print(f"worst_paths: {rank} {path['slack']:+.3f} ns {path['start']} -> {path['end']} "
              f"({path['start_unit']} -> {path['end_unit']}, depth {path['depth']}, cell {path['cell']:.3f}, "
              f"wire {path['wire']:.3f}, skew {path['skew']:+.3f})")
    print(f"worst_paths: wrote {args.tsv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
