#!/usr/bin/env python3
# Net capacitance with and without fill

import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def fail(message):
    print(f"fill_capacitance: FAIL {message}")
    sys.exit(1)


def read_spef(path):
    """Total capacitance of each net in pF."""
    names = {}
    totals = {}
    scale = None
    try:
        with open(path) as spef:
            in_map = False
            for line in spef:
                if line.startswith("*C_UNIT"):
                    fields = line.split()
                    if len(fields) != 3 or fields[2] not in UNITS:
                        fail(f"{path}: cannot read '{line.strip()}'")
                    scale = float(fields[1]) * UNITS[fields[2]]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map:
                    fields = line.split(maxsplit=1)
                    if len(fields) == 2 and fields[0][1:].isdigit():
                        names[fields[0]] = fields[1].strip()
                    elif fields:
                        in_map = False
                if line.startswith("*D_NET"):
                    fields = line.split()
                    if len(fields) != 3:
                        fail(f"{path}: cannot read '{line.strip()}'")
                    totals[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if scale is None:
        fail(f"{path}: no *C_UNIT")
    if not totals:
        fail(f"{path}: no *D_NET")
    return {name: value * scale for name, value in totals.items()}


def read_lengths(path, wanted):
    """Routed length in um of each net on the wanted layers, from the NETS section."""
    lengths = {}
    units = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    try:
        with open(path) as layout:
            section = False
            net = None
            text = []
            for line in layout:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if line.startswith("NETS "):
                    section = True
                    continue
                if not section:
                    continue
                if line.startswith("END NETS"):
                    break
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    text = []
                text.append(stripped)
                if stripped.endswith(";") and net is not None:
                    body = " ".join(text)
                    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", body)[1:]:
                        words = part.split()
                        if not words or words[0] not in wanted:
                            continue
                        coordinates = []
                        for x, y in point.findall(part):
                            previous = coordinates[-1] if coordinates else (0.0, 0.0)
                            coordinates.append((previous[0] if x == "*" else float(x),
                                                previous[1] if y == "*" else float(y)))
                        run = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(coordinates, coordinates[1:]))
                        lengths.setdefault(net, {}).setdefault(words[0], 0.0)
                        lengths[net][words[0]] += run
                    net = None
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if units is None or not section:
        fail(f"{path}: no UNITS or NETS section")
    return {net: {layer: run / units for layer, run in layers.items()} for net, layers in lengths.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bare", required=True, help="SPEF without fill")
    parser.add_argument("--filled", required=True, help="SPEF with grounded fill")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for wire lengths")
    parser.add_argument("--layers", default="Metal2,Metal3")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--min-increase-pct", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read both extractions
    bare = read_spef(arguments.bare)
    filled = read_spef(arguments.filled)
    signals = sorted(set(bare) & set(filled))
    only_filled = sorted(set(filled) - set(bare))
    only_bare = sorted(set(bare) - set(filled))
    if only_bare:
        fail(f"{len(only_bare)} nets of {arguments.bare} are missing with fill, first {only_bare[0]}")
    print(f"fill_capacitance: {len(signals)} nets in both, {len(only_filled)} only with fill {only_filled[:3]}")

    # Compare the totals
    bare_total = sum(bare[name] for name in signals)
    filled_total = sum(filled[name] for name in signals)
    increase_pct = 100.0 * (filled_total - bare_total) / bare_total
    raised = sum(1 for name in signals if filled[name] > bare[name] * (1 + 1e-6))
    lowered = sum(1 for name in signals if filled[name] < bare[name] * (1 - 1e-6))
    print(f"fill_capacitance: all nets {bare_total:.3f} pF without fill, {filled_total:.3f} pF with fill"
          f" ({increase_pct:+.3f}%), {raised} nets up, {lowered} down")

    # Pick named nets: the longest on each layer and the largest increases
    lengths = read_lengths(arguments.def_path, set(arguments.layers.split(",")))
    picked = []
    for layer in arguments.layers.split(","):
        ranked = sorted(signals, key=lambda name: -lengths.get(name, {}).get(layer, 0.0))
        picked += [(name, f"longest on {layer}") for name in ranked[:arguments.count]]
    ranked = sorted(signals, key=lambda name: bare[name] - filled[name])
    picked += [(name, "largest increase") for name in ranked[:arguments.count]]

    # Write the table
    with open(arguments.output, "w") as table:
        table.write("net\treason\t" + "\t".join(f"{layer}_um" for layer in arguments.layers.split(","))
                    + "\tbare_pf\tfilled_pf\tincrease_pct\n")
        for name, reason in picked:
            runs = "\t".join(f"{lengths.get(name, {}).get(layer, 0.0):.1f}" for layer in arguments.layers.split(","))
            change = 100.0 * (filled[name] - bare[name]) / bare[name] if bare[name] else 0.0
            table.write(f"{name}\t{reason}\t{runs}\t{bare[name]:.6f}\t{filled[name]:.6f}\t{change:.3f}\n")
            print(f"fill_capacitance: {name} ({reason}) {bare[name] * 1e3:.2f} fF -> {filled[name] * 1e3:.2f} fF"
                  f" ({change:+.2f}%)")
        table.write(f"all nets\t{len(signals)} nets\t" + "\t".join("" for _ in arguments.layers.split(","))
                    + f"\t{bare_total:.6f}\t{filled_total:.6f}\t{increase_pct:.3f}\n")

    # Hold the fill to a visible increase
    if increase_pct < arguments.min_increase_pct:
        fail(f"the fill raises the total capacitance by {increase_pct:.3f}%, less than"
             f" {arguments.min_increase_pct}%, so the extraction did not see it")
    print(f"fill_capacitance: wrote {arguments.output}")


if __name__ == "__main__":
    main()
