#!/usr/bin/env python3
"""Tell for each tile of a hot-spot list what local fix the flow's rules give it.

The rules are those of flow/pdn_hotspots.tcl and flow/clock_spread.tcl: a hot tile takes a
TopMetal1 pair in the middle of the 65 um gap between the grid's straps that holds its centre,
unless the tile lies west of the first strap or east of the last one, an SRAM halo edge would
cross the pair, the pair would lie within 20 um of a bank stack's side, the tile lies in the
rows of the current-MB row, or the tile lies in a bank stack (at or above 15 um below the
stack's halo), where the pair's via stacks would stand in every channel row; a gap takes one
pair only; and the clock buffers of a clock-buffer tile are padded. The
committed lists are replayed in order to find the pairs and padded tiles that the layout
already has, and each tile of the list under study is then given its reason.
"""
import argparse
import re
import sys

CORE_LEFT = 20.16
CORE_WIDTH = 2400.48
STRAP_OFFSET = 22.5
SIZES = {"RM_IHPSG13_1P_256x64_c2_bm_bist": (784.48, 118.78), "RM_IHPSG13_1P_64x64_c2_bm_bist": (784.48, 64.36)}


def read_list(path):
    rows = []
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if fields[0] != "x0_um":
                    sys.exit(f"hotspot_reasons: {path} has no header line")
                header = fields
                continue
            if len(fields) < 10:
                sys.exit(f"hotspot_reasons: cannot parse '{line.strip()}' in {path}")
            rows.append(dict(zip(header, fields)))
    return rows


def read_srams(path):
    srams = []
    pattern = re.compile(r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master not in SIZES:
                    sys.exit(f"hotspot_reasons: unknown SRAM {master}")
                width, height = SIZES[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                srams.append((name, int(x) / 1000.0, int(y) / 1000.0, int(x) / 1000.0 + width, int(y) / 1000.0 + height))
    if not srams:
        sys.exit(f"hotspot_reasons: no SRAM in {path}")
    return srams


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="the hot-spot list under study")
    parser.add_argument("--committed", nargs="*", default=[], help="the committed lists the layout carries, in order")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the SRAMs")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    args = parser.parse_args()

    srams = read_srams(args.def_file)
    halo_edges = [edge for _, x0, _, x1, _ in srams for edge in (x0 - 5.0, x1 + 5.0)]
    stacks = [(x0 - 5.0, x1 + 5.0, y0 - 5.0) for name, x0, y0, x1, _ in srams if name.startswith("u_ref_")]
    stack_edges = [edge for left, right, _ in stacks for edge in (left, right)]
    row = [(y0 - 5.0, y1 + 5.0) for name, _, y0, _, y1 in srams if not name.startswith("u_ref_")]
    row_bottom, row_top = min(low for low, _ in row), max(high for _, high in row)

    def place(row):
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        gap = int((((x0 + x1) / 2.0) - CORE_LEFT - STRAP_OFFSET - 5.0) // 75.0)
        left = CORE_LEFT + STRAP_OFFSET + 30.0 + 75.0 * gap - 5.0
        if gap < 0:
            return gap, "no gap west of the first strap"
        if STRAP_OFFSET + 75.0 * (gap + 1) + 5.0 > CORE_WIDTH:
            return gap, "no full gap east of the last strap"
        if any(left - 2.0 < edge < left + 27.0 for edge in halo_edges):
            return gap, "an SRAM halo edge would cross its pair"
        if any(left - 20.0 < edge < left + 45.0 for edge in stack_edges):
            return gap, "its pair would lie within 20 um of a bank stack's side"
        if y1 > row_bottom and y0 < row_top:
            return gap, "in the current-MB row, which the buses cross"
        bottoms = [bottom for span_left, span_right, bottom in stacks if left + 25.0 > span_left and left < span_right]
        if bottoms and y0 > min(bottoms) - 15.0:
            return gap, "in a bank stack, where a pair would cross the channels"
        return gap, None

    pairs = {}
    padded = set()
    for round_number, path in enumerate(args.committed, start=1):
        for row in read_list(path):
            gap, refusal = place(row)
            if refusal is None and gap not in pairs:
                pairs[gap] = round_number
            if row["cause"] == "clock buffers":
                padded.add((row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"]))

    table = []
    counts = {}
    for row in read_list(args.list):
        gap, refusal = place(row)
        box = (row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"])
        if refusal:
            reason = f"no local pair: {refusal}"
            group = refusal
        elif gap in pairs:
            reason = f"its gap holds the pair of round {pairs[gap]}"
            group = "pair already in its gap"
        else:
            reason = "would take a pair in a further round"
            group = reason
        if row["cause"] == "clock buffers":
            reason += "; clock buffers padded already" if box in padded else "; clock buffers would be padded"
        counts[group] = counts.get(group, 0) + 1
        table.append((row, reason))
        print(f"hotspot_reasons: {row['x0_um']:>8} {row['y0_um']:>8} {row['rail']} {float(row['excess_mv']):5.2f} mV"
              f"  {row['cause']:<13} {reason}")
    for group, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"hotspot_reasons: {count} tiles: {group}")
    print(f"hotspot_reasons: {len(table)} tiles, {len(pairs)} pairs in the committed lists")

    if args.rst:
        with open(args.rst, "w") as out:
            out.write("Generated by scripts/hotspot_reasons.py.\n\n.. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - tile (um)\n     - rail\n     - above the fit (mV)\n     - cause\n     - local fix\n")
            for row, reason in table:
                out.write(f"   * - {float(row['x0_um']):.0f}, {float(row['y0_um']):.0f}\n     - {row['rail']}\n"
                          f"     - {float(row['excess_mv']):.2f}\n     - {row['cause']}\n     - {reason}\n")


if __name__ == "__main__":
    main()
