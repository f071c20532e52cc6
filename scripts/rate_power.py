#!/usr/bin/env python3
# Instance power at the MB rate

import argparse
import sys

parser = argparse.ArgumentParser(description="Average two instance power tables over the cycles of one MB slot.")
parser.add_argument("--busy", required=True, help="instance power of the busy cycles")
parser.add_argument("--idle", required=True, help="instance power of the idle cycles")
parser.add_argument("--busy-cycles", type=int, required=True)
parser.add_argument("--cycles", type=int, required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"rate_power: FAIL {message}")


# Read a table of instance, cell, internal, switching, leakage and total power in watts
def read(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    rows[fields[0]] = (fields[1], [float(value) for value in fields[2:6]])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                if len(fields) != 6:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" or not rows:
        fail(f"{path}: no instance table")
    return header, rows


if not 0 < args.busy_cycles <= args.cycles:
    fail(f"busy cycles {args.busy_cycles} out of 1 to {args.cycles}")
header, busy = read(args.busy)
_, idle = read(args.idle)
if busy.keys() != idle.keys():
    fail(f"{len(busy.keys() ^ idle.keys())} instances are in one table only")

# Weight each instance by its cycles
weight = args.busy_cycles / args.cycles
total = 0.0
with open(args.output, "w") as handle:
    handle.write(header + "\n")
    for name, (cell, values) in busy.items():
        if idle[name][0] != cell:
            fail(f"{name} is {cell} in {args.busy} and {idle[name][0]} in {args.idle}")
        mixed = [weight * a + (1 - weight) * b for a, b in zip(values, idle[name][1])]
        total += mixed[3]
        handle.write("\t".join([name, cell] + [f"{value:.6e}" for value in mixed]) + "\n")
print(f"rate_power: {len(busy)} instances, {args.busy_cycles} busy of {args.cycles} cycles, {1e3 * total:.2f} mW in all")
