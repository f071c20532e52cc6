#!/usr/bin/env python3
"""Current through the rail via stacks, from a sign-off IR run's segment currents.

Each rail crossing under a TopMetal1 strap holds one via stack from Metal1 to TopMetal1. The
current of a stack is the sum of its Metal1 to Metal2 cut currents: cuts on one rail that lie
within --cluster um of each other belong to one stack. For each rail the script prints the
number of stacks and the largest, 99th-percentile and median stack current, and, for the cut
counts given, the stack resistance and its drop at the largest current.

Stack resistance with n cuts on each of Via1 to Via4 and m on TopVia1 is
4 * r_via / n + r_topvia1 / m, with the kit's cut resistances (20 and 4 ohm).

It fails if a file is missing, a line does not parse, or a rail has no Metal1 to Metal2 cut.
"""
import argparse
import csv
import sys

R_VIA = 20.0       # ohm per cut, Via1 to Via4 (technology LEF)
R_TOPVIA1 = 4.0    # ohm per cut, TopVia1


def stacks(path, cluster):
    cuts = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[0] != "Node0 Layer":
            sys.exit(f"rail_stack_current: {path}: not a segment current file")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                sys.exit(f"rail_stack_current: {path}:{number}: cannot parse {row}")
            layers = {row[0], row[3]}
            if layers != {"Metal1", "Metal2"}:
                continue
            try:
                x = float(row[1])
                y = float(row[2])
                current = abs(float(row[6]))
            except ValueError:
                sys.exit(f"rail_stack_current: {path}:{number}: cannot parse {row}")
            cuts.append((round(y, 3), x, current))
    if not cuts:
        sys.exit(f"rail_stack_current: {path}: no Metal1 to Metal2 cut")
    cuts.sort()
    result = []
    last_y = None
    last_x = None
    for y, x, current in cuts:
        if y != last_y or x - last_x > cluster:
            result.append(0.0)
        result[-1] += current
        last_y = y
        last_x = x
    return len(cuts), sorted(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vdd", required=True, help="VDD segment currents (CSV)")
    parser.add_argument("--vss", required=True, help="VSS segment currents (CSV)")
    parser.add_argument("--cluster", type=float, default=6.0, help="cuts within this many um form one stack")
    parser.add_argument("--cuts", default="10,24", help="cut counts on Via1 to Via4 (and TopVia1) to evaluate")
    args = parser.parse_args()
    counts = [int(n) for n in args.cuts.split(",")]
    for rail, path in (("VDD", args.vdd), ("VSS", args.vss)):
        cuts, currents = stacks(path, args.cluster)
        worst = currents[-1]
        p99 = currents[int(0.99 * (len(currents) - 1))]
        median = currents[len(currents) // 2]
        print(f"rail_stack_current: {rail}: {cuts} Metal1-Metal2 cuts in {len(currents)} stacks; "
              f"largest {worst * 1e3:.3f} mA, 99th percentile {p99 * 1e3:.3f} mA, median {median * 1e3:.3f} mA")
        for n in counts:
            resistance = 4 * R_VIA / n + R_TOPVIA1 / n
            print(f"rail_stack_current: {rail}: {n} cuts a level: {resistance:.2f} ohm, "
                  f"{resistance * worst * 1e3:.2f} mV at the largest, {resistance * median * 1e3:.2f} mV at the median")


if __name__ == "__main__":
    main()
