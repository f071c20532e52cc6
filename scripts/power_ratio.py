#!/usr/bin/env python3
# Virus to sustained power ratio

import json
import sys

PARTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro", "pad"]


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


# Read one report's power figures
# Standard-cell power is the total less the SRAMs (power_mw - macro_power_mw). The block has no
# pads, so pad_power_mw is only printed.
def read_power(label, path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"{label}: cannot read {path}: {error}")

    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{label}: {path} has no power check")
    if check.get("status") != "pass":
        fail(f"{label}: the power check in {path} is '{check.get('status')}', not 'pass'")

    figures = report.get("figures", {})
    power = {}
    for name in ["power_mw", "macro_power_mw", "workload_ns"]:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            fail(f"{label}: {path} has no figure {name}")
        power[name] = float(value)
    power["cell_power_mw"] = power["power_mw"] - power["macro_power_mw"]
    if power["cell_power_mw"] <= 0.0:
        fail(f"{label}: standard-cell power is {power['cell_power_mw']:.3f} mW")

    parts = ", ".join(f"{part} {figures[part + '_power_mw']:.3f}" for part in PARTS
                      if isinstance(figures.get(part + "_power_mw"), (int, float)))
    print(f"power: {label}: {path} ({report.get('name', '?')}, {power['workload_ns']:.0f} ns)")
    print(f"power: {label}: total {power['power_mw']:.3f} mW, SRAMs {power['macro_power_mw']:.3f} mW,"
          f" standard cells {power['cell_power_mw']:.3f} mW")
    print(f"power: {label}: parts in mW: {parts or 'none given'}")
    return power


def main():
    if len(sys.argv) != 3:
        print("usage: power_ratio.py VIRUS_REPORT SUSTAINED_REPORT")
        sys.exit(2)

    virus = read_power("virus", sys.argv[1])
    sustained = read_power("sustained", sys.argv[2])

    # The virus must draw more standard-cell power than the sustained workload
    ratio = virus["cell_power_mw"] / sustained["cell_power_mw"]
    print(f"power: standard-cell power, virus {virus['cell_power_mw']:.3f} mW over sustained"
          f" {sustained['cell_power_mw']:.3f} mW: ratio {ratio:.3f}")
    if ratio <= 1.0:
        fail(f"the virus draws no more standard-cell power than the sustained workload (ratio {ratio:.3f})")
    print("POWER RATIO PASS")


if __name__ == "__main__":
    main()
