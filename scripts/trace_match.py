#!/usr/bin/env python3
# Same data in a timed and a zero-delay trace

import argparse
import sys


def fail(message):
    print(f"trace_match: FAIL {message}")
    sys.exit(1)


# Read the toggle rate of every net of an activity table
def read_activity(path):
    rates = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or fields[0] not in ("net", "pin"):
                    fail(f"{path} line {number} is not an activity row: {line.strip()}")
                if fields[0] == "net":
                    try:
                        rates[fields[1]] = float(fields[2])
                    except ValueError:
                        fail(f"{path} line {number} has no toggle rate: {line.strip()}")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rates:
        fail(f"{path} holds no nets")
    return rates


def main():
    parser = argparse.ArgumentParser(description="Check that two traces of one window carry the same register data.")
    parser.add_argument("--timed", required=True, help="activity of the timed trace")
    parser.add_argument("--zero", required=True, help="activity of the zero-delay trace")
    parser.add_argument("--window-ns", type=float, nargs=2, required=True, help="window start and end")
    parser.add_argument("--most-differing", type=float, default=0.001,
                        help="largest share of register nets whose toggle counts may differ by more than one")
    args = parser.parse_args()

    timed = read_activity(args.timed)
    zero = read_activity(args.zero)
    window = args.window_ns[1] - args.window_ns[0]
    if window <= 0:
        fail(f"empty window {args.window_ns}")

    # Registers keep hierarchical names, so compare the nets that carry one
    registers = sorted(name for name in timed if "." in name and not name.startswith("_"))
    if not registers:
        fail("no register nets in the timed trace")
    missing = [name for name in registers if name not in zero]
    if missing:
        fail(f"{len(missing)} register nets of the timed trace are not in the zero-delay one, such as {missing[0]}")
    differing = []
    for name in registers:
        count_timed = timed[name] * window
        count_zero = zero[name] * window
        if abs(count_timed - count_zero) > 1.5:
            differing.append((abs(count_timed - count_zero), name, count_timed, count_zero))
    share = len(differing) / len(registers)
    print(f"trace_match: {len(registers)} register nets over {window:.0f} ns, {len(differing)} differ by more than one toggle ({100 * share:.2f}%)")
    for _, name, count_timed, count_zero in sorted(differing, reverse=True)[:5]:
        print(f"trace_match:   {name}: timed {count_timed:.0f}, zero delay {count_zero:.0f}")
    if share > args.most_differing:
        fail(f"{100 * share:.2f}% of the register nets differ, over {100 * args.most_differing:.2f}%, so the traces carry different data")
    print("trace_match: pass, both traces carry the same register data")


if __name__ == "__main__":
    main()
