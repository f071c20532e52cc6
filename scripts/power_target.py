#!/usr/bin/env python3
# Timed power against the power target

import argparse
import json
import sys

TOTAL = "standard cells"
SRAMS = "SRAMs (macro power, apart)"


def fail(message):
    print(f"power_target: FAIL {message}")
    sys.exit(1)


# Read one unit table and check that its units add up to its total
def read_units(path, label):
    try:
        with open(path) as handle:
            table = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{label}: cannot read {path}: {error}")
    rows = {}
    for row in table.get("rows", []):
        try:
            rows[row["unit"]] = (float(row["virus_mw"]), float(row["sustained_mw"]))
        except (KeyError, TypeError, ValueError):
            fail(f"{label}: {path} has a row without unit, virus_mw and sustained_mw: {row}")
    for name in (TOTAL, SRAMS):
        if name not in rows:
            fail(f"{label}: {path} has no row '{name}'")
    units = {name: power for name, power in rows.items() if name not in (TOTAL, SRAMS)}
    if len(units) < 2:
        fail(f"{label}: {path} holds {len(units)} units")
    for column, index in (("virus", 0), ("sustained", 1)):
        added = sum(power[index] for power in units.values())
        if abs(added - rows[TOTAL][index]) > 0.01:
            fail(f"{label}: the {column} units add up to {added:.3f} mW, the total says {rows[TOTAL][index]:.3f} mW")
    return units, rows[TOTAL], rows[SRAMS]


def main():
    parser = argparse.ArgumentParser(description="Check the timed standard-cell power of the sustained MB against its target.")
    parser.add_argument("--timed", required=True, help="unit table of the timed runs (JSON)")
    parser.add_argument("--zero", required=True, help="unit table of the zero-delay traces of the same windows (JSON)")
    parser.add_argument("--limit-mw", type=float, required=True, help="most timed standard-cell power of the sustained MB")
    parser.add_argument("--idle", help="unit table of a zero-delay trace of idle cycles (JSON), for the power at --mb-cycles")
    parser.add_argument("--busy-cycles", type=int, default=0, help="cycles of the sustained MB")
    parser.add_argument("--mb-cycles", type=int, default=0, help="cycles per MB at the encoder's rate")
    args = parser.parse_args()

    timed, timed_total, timed_srams = read_units(args.timed, "timed")
    zero, zero_total, zero_srams = read_units(args.zero, "zero delay")
    if set(timed) != set(zero):
        fail(f"the two tables name different units: {sorted(set(timed) ^ set(zero))}")

    # Report each unit
    print(f"power_target: {'unit':34} {'virus zero':>10} {'virus timed':>11} {'MB zero':>8} {'MB timed':>9}")
    for name in timed:
        print(f"power_target: {name:34} {zero[name][0]:10.2f} {timed[name][0]:11.2f} {zero[name][1]:8.2f} {timed[name][1]:9.2f}")
    print(f"power_target: {TOTAL:34} {zero_total[0]:10.2f} {timed_total[0]:11.2f} {zero_total[1]:8.2f} {timed_total[1]:9.2f}")
    print(f"power_target: {'SRAMs':34} {zero_srams[0]:10.2f} {timed_srams[0]:11.2f} {zero_srams[1]:8.2f} {timed_srams[1]:9.2f}")

    # Virus against the sustained MB
    ratio = timed_total[0] / timed_total[1]
    print(f"power_target: virus over sustained standard-cell power with glitches {ratio:.3f}, without {zero_total[0] / zero_total[1]:.3f}")
    if ratio <= 1.0:
        fail(f"the virus draws {ratio:.3f} times the sustained standard-cell power, not more")

    # Power at the encoder's rate
    if args.idle:
        if not 0 < args.busy_cycles <= args.mb_cycles:
            fail(f"give --busy-cycles and --mb-cycles with 0 < busy <= MB cycles, not {args.busy_cycles} and {args.mb_cycles}")
        idle, idle_total, idle_srams = read_units(args.idle, "idle")
        idle_cycles = args.mb_cycles - args.busy_cycles
        cells = (timed_total[1] * args.busy_cycles + idle_total[1] * idle_cycles) / args.mb_cycles
        srams = (timed_srams[1] * args.busy_cycles + idle_srams[1] * idle_cycles) / args.mb_cycles
        print(f"power_target: idle cycles: standard cells {idle_total[1]:.2f} mW, SRAMs {idle_srams[1]:.2f} mW")
        print(f"power_target: one MB per {args.mb_cycles} cycles ({args.busy_cycles} busy, {idle_cycles} idle):"
              f" standard cells {cells:.2f} mW, SRAMs {srams:.2f} mW, block {cells + srams:.2f} mW")

    # Target
    if timed_total[1] > args.limit_mw:
        fail(f"sustained MB with glitches {timed_total[1]:.2f} mW of standard-cell power, over {args.limit_mw:.2f} mW")
    print(f"power_target: pass, sustained MB with glitches {timed_total[1]:.2f} mW of standard-cell power,"
          f" {args.limit_mw - timed_total[1]:.2f} mW under {args.limit_mw:.2f} mW")


if __name__ == "__main__":
    main()
