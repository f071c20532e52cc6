#!/usr/bin/env python3
# Net activity from a VCD trace

import argparse
import os
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class TraceError(Exception):
    pass


class Signal:
    """One value-change code, which may stand for several nets of the same waveform."""

    def __init__(self, width):
        self.width = width
        self.names = []
        self.value = None
        self.since = 0.0
        self.toggles = [0] * width
        self.high_ns = [0.0] * width


def bits_of(text, width):
    """Extend a vector value to its width, most significant bit first."""
    text = text.lower()
    if len(text) > width:
        raise TraceError(f"value {text} is wider than {width} bits")
    fill = text[0] if text[0] in "xz" else "0"
    return fill * (width - len(text)) + text


def bit_names(reference, width):
    """Net names of a variable's bits: name[3], or the name alone for one bit."""
    words = reference.split()
    # Some simulators keep the backslash of an escaped identifier, which the netlist's tools drop
    name = words[0][1:] if words[0].startswith("\\") else words[0]
    if width == 1 and len(words) == 1:
        return [name]
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", "".join(words[1:]))
    if not match:
        raise TraceError(f"cannot read the range of {reference}")
    left = int(match.group(1))
    right = int(match.group(2)) if match.group(2) is not None else left
    if abs(left - right) + 1 != width:
        raise TraceError(f"range of {reference} does not hold {width} bits")
    step = -1 if left >= right else 1
    return [f"{name}[{index}]" for index in range(left, right + step, step)]


def read_trace(path, scope, start_ns, end_ns):
    signals = {}
    stack = []
    scope_found = False
    outside_vars = 0
    unit_ns = None
    time_ns = None
    first_ns = None
    changes = 0
    in_header = True
    depth = len(scope.split("."))

    def settle(signal, now_ns):
        # Add the time spent high, clipped to the window
        old = signal.value
        low = min(max(signal.since, start_ns), end_ns)
        high = min(max(now_ns, start_ns), end_ns)
        if old is not None:
            for bit, level in enumerate(old):
                if level == "1":
                    signal.high_ns[bit] += high - low
        signal.since = now_ns

    with open(path) as trace:
        tokens = []
        for number, line in enumerate(trace, 1):
            text = line.strip()
            if not text:
                continue
            try:
                if in_header:
                    tokens.extend(text.split())
                    if tokens[-1] != "$end":
                        continue
                    words, tokens = tokens, []
                    keyword = words[0]
                    if keyword == "$timescale":
                        match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(words[1:-1]))
                        if not match or match.group(1) not in ("1", "10", "100"):
                            raise TraceError(f"cannot read the time scale {' '.join(words[1:-1])}")
                        unit_ns = int(match.group(1)) * UNITS[match.group(2)]
                    elif keyword == "$scope":
                        stack.append(words[2])
                        if ".".join(stack) == scope:
                            scope_found = True
                    elif keyword == "$upscope":
                        if not stack:
                            raise TraceError("$upscope without a scope")
                        stack.pop()
                    elif keyword == "$var":
                        if len(words) < 6:
                            raise TraceError("short $var")
                        width = int(words[2])
                        code = words[3]
                        # Take the block's nets, and the ports of the cells that the simulator kept
                        # as scopes of their own. Deeper scopes are the cells' insides, and values
                        # that are not logic are left out.
                        where = ".".join(stack)
                        if words[1] in ("real", "realtime", "event", "string"):
                            outside_vars += 1
                            signals.setdefault(code, None)
                            continue
                        if where == scope:
                            prefix = ("net", "")
                        elif len(stack) == depth + 1 and where.startswith(scope + "."):
                            prefix = ("pin", stack[-1] + "/")
                        else:
                            outside_vars += 1
                            signals.setdefault(code, None)
                            continue
                        signal = signals.get(code)
                        if signal is None:
                            signal = Signal(width)
                            signals[code] = signal
                        elif signal.width != width:
                            raise TraceError(f"code {code} is used with widths {signal.width} and {width}")
                        names = bit_names(" ".join(words[4:-1]), width)
                        signal.names.append([(prefix[0], prefix[1] + name) for name in names])
                    elif keyword == "$enddefinitions":
                        in_header = False
                        if unit_ns is None:
                            raise TraceError("no $timescale")
                        if not scope_found:
                            raise TraceError(f"no scope {scope} in the trace")
                    elif keyword not in ("$date", "$version", "$comment"):
                        raise TraceError(f"unexpected {keyword} in the header")
                    continue

                if text.startswith("#"):
                    time_ns = int(text[1:]) * unit_ns
                    if first_ns is None:
                        first_ns = time_ns
                    continue
                if text in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end") or text.startswith("$comment"):
                    continue
                if time_ns is None:
                    raise TraceError("a value before the first time step")
                if text[0] in "01xzXZ":
                    value, code = text[0].lower(), text[1:]
                elif text[0] in "bB":
                    word, code = text[1:].split()
                    value = word
                elif text[0] in "rR":
                    continue
                else:
                    raise TraceError("cannot read this line")
                if code not in signals:
                    raise TraceError(f"unknown code {code}")
                signal = signals[code]
                if signal is None:
                    continue
                value = bits_of(value, signal.width)
                if value == signal.value:
                    continue
                settle(signal, time_ns)
                if signal.value is not None and start_ns < time_ns <= end_ns:
                    for bit, (old, new) in enumerate(zip(signal.value, value)):
                        if old != new and old in "01" and new in "01":
                            signal.toggles[bit] += 1
                signal.value = value
                changes += 1
            except (TraceError, ValueError, IndexError) as error:
                raise TraceError(f"{path}:{number}: {error}: {text[:80]}") from None

    if in_header:
        raise TraceError(f"{path}: the trace ends in its header")
    if first_ns is None or time_ns is None:
        raise TraceError(f"{path}: the trace has no time step")
    if first_ns > start_ns or time_ns < end_ns:
        raise TraceError(f"{path}: the trace runs from {first_ns:.1f} to {time_ns:.1f} ns, "
                         f"which does not cover {start_ns:.1f} to {end_ns:.1f} ns")
    for signal in signals.values():
        if signal is not None:
            settle(signal, end_ns)
    return [signal for signal in signals.values() if signal is not None], outside_vars, changes


def main():
    parser = argparse.ArgumentParser(description="Give the toggle density and duty of each net bit in one scope of a VCD trace, over a window.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="scope of the block, e.g. abakan_fme_tb.dut")
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    window_ns = args.end_ns - args.start_ns
    try:
        if window_ns <= 0:
            raise TraceError(f"empty window, {args.start_ns} to {args.end_ns} ns")
        print(f"activity: reading {args.vcd}, scope {args.scope}, {args.start_ns} to {args.end_ns} ns", flush=True)
        signals, outside_vars, changes = read_trace(args.vcd, args.scope, args.start_ns, args.end_ns)
        if not any(kind == "net" for signal in signals for names in signal.names for kind, name in names):
            raise TraceError(f"{args.vcd}: no net of its own in scope {args.scope}")
        toggles = sum(sum(signal.toggles) for signal in signals)
        if toggles == 0:
            raise TraceError(f"{args.vcd}: no signal in scope {args.scope} toggles inside the window")
    except (TraceError, OSError) as error:
        print(f"activity: FAIL, {error}")
        sys.exit(1)

    # Write every net bit and cell pin with its toggles per ns and its duty
    counts = {"net": 0, "pin": 0}
    with open(args.output + ".part", "w") as table:
        table.write(f"# window_ns {window_ns}\n")
        for signal in signals:
            for names in signal.names:
                for bit, (kind, name) in enumerate(names):
                    density = signal.toggles[bit] / window_ns
                    duty = signal.high_ns[bit] / window_ns
                    table.write(f"{kind}\t{name}\t{density:.6g}\t{duty:.6g}\n")
                    counts[kind] += 1
    print(f"activity: {counts['net']} net bits and {counts['pin']} cell pins from {len(signals)} codes, {changes} changes, {toggles} toggles in "
          f"{window_ns:g} ns; {outside_vars} variables outside the scope or not logic left out")
    os.replace(args.output + ".part", args.output)
    print(f"activity: wrote {args.output}")


if __name__ == "__main__":
    main()
