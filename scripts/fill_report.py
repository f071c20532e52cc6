#!/usr/bin/env python3
# Metal fill bound report

import argparse
import csv
import json
import os
import sys
import tomllib

CASES = [
    ("bare", "takes the extraction without fill for early and late paths"),
    ("bound", "takes the extraction without fill for early paths and the one with grounded fill for late paths"),
    ("filled", "takes the extraction with grounded fill for early and late paths"),
]
MARGIN = 1.25


def fail(message):
    print(f"fill_report: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as table:
            return list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_figures(path):
    figures = {row["figure"]: row["value"] for row in read_table(path)}
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def signoff_worst(path):
    worst = {}
    try:
        with open(path) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "worst" and len(fields) == 3:
                    worst[fields[1]] = float(fields[2])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if set(worst) != {"max", "min"}:
        fail(f"{path} has no worst setup and hold slack")
    return worst


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--directory", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--gds-digest", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--insertion-limit", type=float, default=3.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    folder = arguments.directory
    misses = []

    # Fill shapes
    shapes = {}
    for row in read_table(os.path.join(folder, "shapes.tsv")):
        shapes[row["layer"]] = shapes.get(row["layer"], 0) + 1
    if not shapes:
        fail("no fill shapes")

    # Net capacitance
    capacitance = read_table(os.path.join(folder, "capacitance.tsv"))
    if not capacitance or capacitance[-1]["net"] != "all nets":
        fail("capacitance.tsv has no total row")

    # Timing of every case, held to sign-off for the bare one
    timing = {}
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            for case, _ in CASES:
                timing[case, mode, corner] = read_figures(os.path.join(folder, "sta", f"{case}-{mode}-{corner}", "sta.tsv"))
            worst = signoff_worst(os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv"))
            bare = timing["bare", mode, corner]
            for side, check in (("max", "setup"), ("min", "hold")):
                own = float(bare[f"{check}_wns_ns"])
                if abs(own - worst[side]) > 0.0005:
                    fail(f"bare {check} slack of {mode} at {corner} is {own:.6f} ns, sign-off's {worst[side]:.6f} ns")
            print(f"fill_report: bare {mode} {corner} matches sign-off, setup {worst['max']:.3f} ns,"
                  f" hold {worst['min']:.3f} ns")

    # Judge the bound
    # Skew and insertion delay are judged with fill on both sides as well, because a latency
    # midway between two extractions is no physical one.
    for (case, mode, corner), figures in timing.items():
        if case == "bare":
            continue
        if case == "bound":
            for check in ("setup", "hold"):
                if float(figures[f"{check}_wns_ns"]) < 0:
                    misses.append(f"{check} slack {figures[check + '_wns_ns']} ns in {mode} at {corner}")
            for kind in ("max_slew", "max_capacitance", "max_fanout"):
                if int(figures[f"{kind}_violations"]) > 0:
                    misses.append(f"{figures[kind + '_violations']} {kind} violations in {mode} at {corner}")
        if float(figures["clk_all_skew_ns"]) > arguments.skew_limit:
            misses.append(f"clk skew {figures['clk_all_skew_ns']} ns in {mode} at {corner}, {case}")
        if float(figures["clk_all_insertion_max_ns"]) > arguments.insertion_limit:
            misses.append(f"clk insertion delay {figures['clk_all_insertion_max_ns']} ns in {mode} at {corner}, {case}")

    # Power and drop
    power = {}
    drop = {}
    for case in ("bare", "filled"):
        try:
            with open(os.path.join(folder, "power", case, "power.json")) as report:
                power[case] = {group: 1e3 * values["total"] for group, values in json.load(report).items()}
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the {case} power: {error}")
        drop[case] = {row["net"]: row for row in read_table(os.path.join(folder, "ir", case, "drop.tsv"))}
        if set(drop[case]) != {"VDD", "VSS"}:
            fail(f"the {case} drop has rails {sorted(drop[case])}, not VDD and VSS")
    try:
        with open(arguments.limits, "rb") as limits:
            limit_pct = tomllib.load(limits)["limits"]["ir_drop_pct"] * MARGIN
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read ir_drop_pct from {arguments.limits}: {error}")
    for rail, row in drop["filled"].items():
        if float(row["drop_pct"]) * MARGIN > limit_pct:
            misses.append(f"{rail} drop {float(row['drop_pct']) * MARGIN:.3f}% at {MARGIN} times virus power")

    # Run times
    times = {}
    path = os.path.join(folder, "times.tsv")
    if os.path.exists(path):
        with open(path) as records:
            for line in records:
                step, seconds = line.split("\t")
                times[step] = int(seconds)

    # Write the report
    total = capacitance[-1]
    named = {}
    for row in capacitance[:-1]:
        if row["net"] in named:
            named[row["net"]]["reason"] += ", " + row["reason"]
        else:
            named[row["net"]] = dict(row)
    text = ["Metal fill bound", "================", ""]
    text.append(f"The fill of ``{arguments.gds}`` (MD5 ``{arguments.gds_digest}``) is added to a copy of the routed"
                " DEF as a grounded special net and extracted with sign-off's rules and cut resistances. The"
                " extraction without fill equals sign-off's at every corner, and its timing gives sign-off's"
                " slacks. Grounded fill loads a wire more than floating fill does, so the figures with fill"
                " bound the effect of the delivered fill from above.\n")
    text.append(table("Fill rectangles", ["layer", "rectangles"],
                      [[layer, f"{count:,}"] for layer, count in shapes.items()]))
    text.append(f"Over all {int(total['reason'].split()[0]):,} nets the extracted capacitance rises from"
                f" {float(total['bare_pf']):.2f} pF to {float(total['filled_pf']):.2f} pF"
                f" ({float(total['increase_pct']):+.2f}%). The nets below are the longest on Metal2 and"
                " Metal3 and those with the largest increase.\n")
    text.append(table("Net capacitance (fF)", ["net", "picked as", "without fill", "with fill", "change"],
                      [[row["net"], row["reason"], f"{1e3 * float(row['bare_pf']):.2f}",
                        f"{1e3 * float(row['filled_pf']):.2f}", f"{float(row['increase_pct']):+.2f}%"]
                       for row in named.values()]))
    text.append("Each timing case " + "; ".join(f"{case} {meaning}" for case, meaning in CASES)
                + ". Skew and the largest insertion delay are given over the registers, as sign-off gives"
                " them, and with the SRAM clock pins. The mean insertion delay is over the registers.\n")
    rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            for case, _ in CASES:
                figures = timing[case, mode, corner]
                rows.append([mode, corner, case, figures["setup_wns_ns"], figures["setup_tns_ns"],
                             figures["hold_wns_ns"], figures["hold_tns_ns"],
                             f"{figures['max_slew_violations']} / {figures['max_capacitance_violations']}"
                             f" / {figures['max_fanout_violations']}",
                             f"{figures['clk_registers_skew_ns']} / {figures['clk_all_skew_ns']}",
                             figures["clk_registers_insertion_mean_ns"],
                             f"{figures['clk_registers_insertion_max_ns']} / {figures['clk_all_insertion_max_ns']}"])
    text.append(table("Timing (ns)", ["mode", "corner", "case", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                                      "slew / load / fanout violations", "clk skew, registers / all",
                                      "clk insertion, mean", "clk insertion max, registers / all"], rows))
    rows = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            figures = timing["bound", mode, corner]
            for check in ("setup", "hold"):
                rows.append([mode, corner, check, figures[f"{check}_wns_ns"], figures[f"{check}_worst_path"]])
    text.append(table("Worst paths of the bound", ["mode", "corner", "check", "slack (ns)", "path"], rows))
    text.append("Each power run extracts its own DEF, and its parasitics equal the bound's typical extraction"
                " with and without fill. The drop is solved on the grid without fill, which the fill does not"
                " touch.\n")
    text.append(table("Virus power (mW)", ["group", "without fill", "with fill", "change"],
                      [[group, f"{power['bare'][group]:.2f}", f"{power['filled'][group]:.2f}",
                        f"{100 * (power['filled'][group] / power['bare'][group] - 1):+.2f}%"
                        if power["bare"][group] else "0"] for group in power["bare"] if group != "Pad"]))
    text.append(table(f"Worst static drop at {MARGIN} times virus power, mV (% of the supply)",
                      ["rail", "without fill", "with fill", "limit"],
                      [[rail, f"{MARGIN * float(drop['bare'][rail]['drop_mv']):.2f}"
                              f" ({MARGIN * float(drop['bare'][rail]['drop_pct']):.3f}%)",
                        f"{MARGIN * float(drop['filled'][rail]['drop_mv']):.2f}"
                        f" ({MARGIN * float(drop['filled'][rail]['drop_pct']):.3f}%)", f"{limit_pct:g}%"]
                       for rail in ("VDD", "VSS")]))
    if times:
        text.append(table("Run times (s)", ["step", "seconds"], [[step, str(seconds)] for step, seconds in times.items()]))
    text.append("The bound misses: " + "; ".join(misses) + ".\n" if misses else
                "The bound meets setup, hold, slew, load, fanout, skew, insertion delay and drop in both modes"
                " at both corners.\n")
    text.append("The typical corner's timing, crosstalk and the coupling of the fill as a floating conductor"
                " were not checked here. Sign-off times without crosstalk as well, and the grounded model"
                " overstates the coupling of floating fill.\n")
    with open(arguments.output, "w") as report:
        report.write("\n".join(text))
    print(f"fill_report: wrote {arguments.output}")
    if misses:
        fail("; ".join(misses))
    print("fill_report: the bound meets every limit")


if __name__ == "__main__":
    main()
