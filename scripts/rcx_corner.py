#!/usr/bin/env python3
# Extraction rules for one RC corner

import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of an extraction rules file with every capacitance scaled.")
parser.add_argument("--rules", required=True, help="nominal rules file")
parser.add_argument("--scale", type=float, required=True, help="capacitance factor, e.g. 1.12 for maximum RC")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Scale the two capacitance columns of each pattern line
# Lines under a RESOVER heading hold two spacings and a resistance, so they stay as they are.
scaled = 0
section = ""
lines = []
try:
    with open(args.rules) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["Metal"]:
                section = fields[2] if len(fields) > 2 else ""
            if len(fields) == 4 and section != "RESOVER":
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    values = None
                if values is not None:
                    values[1] *= args.scale
                    values[2] *= args.scale
                    line = f"{fields[0]} {values[1]:.6g} {values[2]:.6g} {fields[3]}\n"
                    scaled += 1
            lines.append(line)
except OSError as error:
    sys.exit(f"rcx_corner: cannot read {args.rules}: {error}")

if scaled == 0:
    sys.exit(f"rcx_corner: no capacitance line found in {args.rules}")
with open(args.output, "w") as handle:
    handle.writelines(lines)
print(f"rcx_corner: {scaled} pattern lines scaled by {args.scale} into {args.output}")
