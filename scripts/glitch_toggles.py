#!/usr/bin/env python3
# Net toggles by cycle use

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import glitch_netlist  # noqa: E402
from glitch_netlist import AnalysisError  # noqa: E402


def fail(message):
    print(f"glitch_toggles: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"glitch_toggles: {message}", flush=True)


def body_lines(handle, path, first_number):
    """Yield (line number, kind, time or code, value) for each change of the trace's body."""
    number = first_number
    line = "\n"
    for number, line in enumerate(handle, first_number + 1):
        head = line[:1]
        if head == "#":
            try:
                yield number, "#", int(line[1:]), None
            except ValueError:
                raise AnalysisError(f"{path}:{number}: cannot read the time {line.strip()[:40]}") from None
        elif head and head in "01xzXZ":
            yield number, "s", line[1:].rstrip("\n"), head.lower()
        else:
            text = line.strip()
            if not text or text in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end") or text.startswith("$comment"):
                continue
            words = text.split()
            if head in "bB" and len(words) == 2:
                yield number, "v", words[1], words[0][1:].lower()
            elif head in "rR" and len(words) == 2:
                continue
            else:
                raise AnalysisError(f"{path}:{number}: cannot read this line: {text[:60]}")
    if number > first_number and not line.endswith("\n"):
        raise AnalysisError(f"{path}:{number}: the last line is cut short")


def clock_offset(design, path, scope, start_ns, period_ns):
    """Delay from the clock port's rising edge to the earliest rise at a sink's clock pin."""
    with open(path) as handle:
        unit_ns, codes, defined, first_number = glitch_netlist.read_trace_header(handle, path, scope)
        where = glitch_netlist.net_codes(codes)
        if "clk" not in where:
            raise AnalysisError(f"{path}: no clk in the trace")
        port = where["clk"][0]
        sinks = set()
        for name, gate in design.sink_gate.items():
            for _, net in design.clock_pins(name):
                if net in where and design.sink_root.get(name) == "clk":
                    sinks.add(where[net][0])
        value = {}
        time = None
        edge = None
        for _, kind, key, level in body_lines(handle, path, first_number):
            if kind == "#":
                time = key * unit_ns
                if edge is not None and time > edge + period_ns:
                    break
                continue
            if kind != "s":
                continue
            old = value.get(key)
            value[key] = level
            if old == "0" and level == "1" and time is not None and time > start_ns:
                if key == port and edge is None:
                    edge = time
                if edge is not None and key in sinks:
                    return time - edge
    raise AnalysisError(f"{path}: no sink clock rises within a period after the first edge of clk")


def count_toggles(design, path, scope, start_ns, end_ns, offset_ns, gate_use):
    """Toggles of every net in the window, and those in cycles whose capturing gates stay shut."""
    capture_gates = design.group_masks()[3]
    times = gate_use["open_edges"]["times_ns"]
    if gate_use["open_edges"]["gates"] != design.gates:
        raise AnalysisError("the clock gate table lists other gates than the netlist")
    ungated = 1 << design.ungated_bit
    open_masks = []
    for opened in gate_use["open_edges"]["open"]:
        mask = ungated
        for index in opened:
            mask |= 1 << index
        open_masks.append(mask)

    with open(path) as handle:
        unit_ns, codes, defined, first_number = glitch_netlist.read_trace_header(handle, path, scope)
        order = sorted(codes)
        index_of = {code: index for index, code in enumerate(order)}
        widths = [codes[code][0] for code in order]
        masks = []
        for code in order:
            mask = 0
            for names in codes[code][1]:
                for name in names:
                    mask |= design.net_capture_gates(name, capture_gates)
            masks.append(mask or ungated)
        gclk = {}
        where = glitch_netlist.net_codes(codes)
        for gate in design.gates:
            net = design.instances[gate][1]["GCLK"]
            if net not in where:
                raise AnalysisError(f"{path}: gated clock {net} of {gate} is not in the trace")
            gclk[index_of[where[net][0]]] = gate
        port = index_of[where["clk"][0]] if "clk" in where else None
        if port is None:
            raise AnalysisError(f"{path}: no clk in the trace")

        value = [None] * len(order)
        toggles = [None if width == 1 else [0] * width for width in widths]
        scalar_toggles = [0] * len(order)
        unused = [0] * len(order)
        late = 0
        pulses = {}
        edges_seen = []
        start = start_ns
        end = end_ns
        boundary = 0
        next_boundary = times[0] + offset_ns if times else float("inf")
        capture_open = open_masks[0] if open_masks else ungated
        in_window = False
        time = None
        first = None
        for number, kind, key, level in body_lines(handle, path, first_number):
            if kind == "#":
                time = key * unit_ns
                if first is None:
                    first = time
                in_window = start < time <= end
                while time >= next_boundary - 1e-9:
                    boundary += 1
                    next_boundary = times[boundary] + offset_ns if boundary < len(times) else float("inf")
                    capture_open = open_masks[boundary] if boundary < len(open_masks) else None
                continue
            index = index_of.get(key)
            if index is None:
                if key not in defined:
                    raise AnalysisError(f"{path}:{number}: unknown code {key[:20]}")
                continue
            if time is None:
                raise AnalysisError(f"{path}:{number}: a value before the first time step")
            old = value[index]
            if kind == "s":
                if widths[index] != 1:
                    level = level * widths[index] if level in "xz" else "0" * (widths[index] - 1) + level
                    kind = "v"
                else:
                    value[index] = level
                    if old is None or old == level or not in_window or old not in "01" or level not in "01":
                        continue
                    scalar_toggles[index] += 1
                    if capture_open is None:
                        late += 1
                    elif not masks[index] & capture_open:
                        unused[index] += 1
                    if level == "1":
                        if index == port:
                            edges_seen.append(time)
                        elif index in gclk:
                            pulses[gclk[index]] = pulses.get(gclk[index], 0) + 1
                    continue
            width = widths[index]
            try:
                level = glitch_netlist.vcd_activity.bits_of(level, width)
            except glitch_netlist.vcd_activity.TraceError as error:
                raise AnalysisError(f"{path}:{number}: {error}") from None
            value[index] = level
            if old is None or not in_window:
                continue
            for bit, (before, after) in enumerate(zip(old, level)):
                if before != after and before in "01" and after in "01":
                    toggles[index][bit] += 1

    if first is None or time is None:
        raise AnalysisError(f"{path}: the trace has no time step")
    if first > start_ns or time < end_ns:
        raise AnalysisError(f"{path}: the trace runs from {first:.1f} to {time:.1f} ns, "
                            f"which does not cover {start_ns:.1f} to {end_ns:.1f} ns")

    # Check the clock edges and gate pulses against the zero-delay table
    if len(edges_seen) != len(times) or any(abs(seen - known) > 0.002 for seen, known in zip(edges_seen, times)):
        raise AnalysisError(f"{path}: {len(edges_seen)} rising edges of clk, the gate table has {len(times)} at other times")
    known_pulses = {row["gate"]: row["pulses"] for row in gate_use["gates"]}
    differing = [gate for gate in design.gates if abs(pulses.get(gate, 0) - known_pulses[gate]) > 1]
    if differing:
        gate = differing[0]
        raise AnalysisError(f"{path}: {len(differing)} gates pulse otherwise than in the zero-delay trace, such as {gate}"
                            f" with {pulses.get(gate, 0)} against {known_pulses[gate]}")

    rows = []
    for index, code in enumerate(order):
        for names in codes[code][1]:
            for bit, name in enumerate(names):
                if widths[index] == 1:
                    rows.append((name, scalar_toggles[index], unused[index]))
                else:
                    rows.append((name, toggles[index][bit], 0))
    return rows, late, len(times)


def compare_activity(rows, path):
    """Check the counts against an activity table of the same trace."""
    counts = {name: total for name, total, _ in rows}
    compared = 0
    window_ns = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# window_ns"):
                window_ns = float(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise AnalysisError(f"{path}:{number}: cannot read this line")
            if fields[0] != "net":
                continue
            if window_ns is None:
                raise AnalysisError(f"{path}: no window line")
            expected = round(float(fields[2]) * window_ns)
            if fields[1] not in counts:
                raise AnalysisError(f"{path}:{number}: net {fields[1]} is not in the trace")
            if counts[fields[1]] != expected:
                raise AnalysisError(f"{path}:{number}: net {fields[1]} has {counts[fields[1]]} toggles here and {expected} there")
            compared += 1
    if compared == 0:
        raise AnalysisError(f"{path} lists no nets")
    return compared


def main():
    parser = argparse.ArgumentParser(description="Count each net's toggles in a window, and those in cycles whose result is not captured.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--window-log")
    parser.add_argument("--window-note")
    parser.add_argument("--gate-use", required=True, help="clock_gate_use.json of the zero-delay trace of the window")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--activity", help="activity table of the same trace to check the counts against")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        if bool(args.window_log) == bool(args.window_note):
            raise AnalysisError("give exactly one of --window-log and --window-note")
        if args.window_log:
            start_ns, end_ns = glitch_netlist.window_from_log(args.window_log)
        else:
            start_ns, end_ns = glitch_netlist.window_from_note(args.window_note)
        with open(args.gate_use) as handle:
            gate_use = json.load(handle)
        if gate_use["window_ns"] != [start_ns, end_ns]:
            raise AnalysisError(f"{args.gate_use} is of the window {gate_use['window_ns']}, not {start_ns} to {end_ns} ns")
        design = glitch_netlist.Design(args.netlist, args.liberty)
        offset_ns = clock_offset(design, args.vcd, args.scope, start_ns, args.period_ns)
        say(f"{args.vcd}: earliest sink clock {offset_ns:.3f} ns after the port's edge, which starts each cycle")
        say(f"reading {args.vcd}, {start_ns} to {end_ns} ns")
        rows, late, edges = count_toggles(design, args.vcd, args.scope, start_ns, end_ns, offset_ns, gate_use)
        total = sum(count for _, count, _ in rows)
        if total == 0:
            raise AnalysisError(f"{args.vcd}: no toggle in the window")
        if args.activity:
            compared = compare_activity(rows, args.activity)
            say(f"{compared} nets agree with {args.activity}")
    except (AnalysisError, OSError, KeyError, json.JSONDecodeError) as error:
        fail(error)

    unused = sum(count for _, _, count in rows)
    say(f"{len(rows)} net bits, {total} toggles over {edges} edges, {unused} in cycles whose capturing gates stay"
        f" shut, {late} after the last edge")
    with open(args.output + ".part", "w") as handle:
        handle.write(f"# window_ns {start_ns} {end_ns} offset_ns {offset_ns:.4f} edges {edges} after_last_edge {late}\n")
        handle.write("net\ttoggles\tunused_cycle_toggles\n")
        for name, count, idle in rows:
            handle.write(f"{name}\t{count}\t{idle}\n")
    os.replace(args.output + ".part", args.output)
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
