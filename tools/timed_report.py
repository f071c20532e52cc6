#!/usr/bin/env python3
# Timed power report

import argparse
import csv
import glob
import json
import os
import re
import sys
import tomllib

GROUPS = ("Clock", "Sequential", "Combinational", "Macro", "Total")


def fail(message):
    print(f"timed-report: FAIL, {message}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read a unit table and keep one of its columns
def units(path, column):
    table = read_json(path)
    try:
        return {row["unit"]: row[f"{column}_mw"] for row in table["rows"]}
    except (KeyError, TypeError) as error:
        fail(f"{path} has no {column} column: {error}")


def groups(path):
    table = read_json(path)
    try:
        return {group: 1e3 * table[group]["total"] for group in GROUPS}
    except (KeyError, TypeError) as error:
        fail(f"{path} has no power groups: {error}")


def read_drop(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        drops = {row["net"]: (float(row["power_mw"]), float(row["drop_mv"]), float(row["drop_pct"])) for row in rows}
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read {path}: {error}")
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{path} gives the rails {sorted(drops)}, VDD and VSS expected")
    return drops


# Count the toggles of the block's own nets in an activity table
def net_toggles(path):
    window_ns = None
    count = 0.0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("# window_ns "):
                    window_ns = float(line.split()[2])
                    continue
                kind, _, density, _ = line.rstrip("\n").split("\t")
                if kind == "net":
                    count += float(density)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if window_ns is None or count <= 0:
        fail(f"{path} has no window or no net toggles")
    return round(count * window_ns)


# Split the timing-check violations into the SRAMs' and the cells' by unit
def violations(path):
    srams = 0
    units = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"].startswith("RM_"):
                    srams += 1
                else:
                    name = row["instance"].split(".", 2)[-1]
                    unit = name.split(".")[0] if "." in name else re.sub(r"_\d+$", "", name.split("_flop")[0])
                    units[unit] = units.get(unit, 0) + 1
    except (OSError, KeyError) as error:
        fail(f"cannot read {path}: {error}")
    return srams, sorted(units.items(), key=lambda item: -item[1])


def share(timed, zero):
    return f"{100 * (timed - zero) / timed:.1f}" if timed > 0 else "-"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the timed power report from the runs in a folder.")
    parser.add_argument("--folder", required=True, help="timed power build folder")
    parser.add_argument("--signoff", required=True, help="sign-off run of the same layout, with its power and IR files")
    parser.add_argument("--zero-virus", required=True, help="power.json of the zero-delay virus trace")
    parser.add_argument("--zero-virus-activity", required=True, help="activity table of the zero-delay virus trace")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--supply-v", type=float, required=True)
    parser.add_argument("--virus-window", required=True, help="start and end in ns")
    parser.add_argument("--sustained-window", required=True, help="start and end in ns")
    parser.add_argument("--sustained-result", type=int, required=True, help="result that opens the sustained window")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    folder = args.folder

    # Power per unit
    timed_virus = units(f"{folder}/units/timed.json", "virus")
    timed_sustained = units(f"{folder}/units/timed.json", "sustained")
    zero_virus = units(f"{folder}/units/zero.json", "virus")
    zero_sustained = units(f"{folder}/units/zero.json", "sustained")
    signoff_virus = units(f"{folder}/units/signoff.json", "virus")
    labels = list(timed_virus)
    for name, column in (("zero-delay", zero_virus), ("sign-off", signoff_virus), ("sustained", timed_sustained)):
        if list(column) != labels:
            fail(f"the {name} unit table has other rows than the timed one")
    print("timed-report: unit tables read")

    # Power by group
    run_groups = {
        "trace, zero delay": groups(args.zero_virus),
        "timed": groups(f"{folder}/virus/timed_power/power.json"),
        "sustained, zero delay": groups(f"{folder}/sustained/zero_power/power.json"),
        "sustained, timed": groups(f"{folder}/sustained/timed_power/power.json"),
    }
    # Read sign-off's own power and drop of the same window
    corner = "typ_1p20V_25C"
    if corner not in read_text(f"{args.signoff}/power/power.tcl"):
        fail(f"sign-off's power in {args.signoff} is not at {corner}")
    try:
        with open(f"{args.signoff}/power/instances.tsv", newline="") as handle:
            signoff_total = 1e3 * sum(float(row["total_w"]) for row in csv.DictReader(handle, delimiter="\t"))
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read sign-off's instance power: {error}")
    signoff_drop = {}
    for rail in ("VDD", "VSS"):
        path = f"{args.signoff}/ir/{rail}.voltage.csv"
        try:
            with open(path, newline="") as handle:
                voltages = [float(row["Voltage"]) for row in csv.DictReader(handle)]
        except (OSError, KeyError, ValueError, TypeError) as error:
            fail(f"cannot read {path}: {error}")
        if not voltages:
            fail(f"{path} holds no pin")
        worst = args.supply_v - min(voltages) if rail == "VDD" else max(voltages)
        signoff_drop[rail] = (1e3 * worst, 100 * worst / args.supply_v)
    print(f"timed-report: sign-off's virus power {signoff_total:.2f} mW, drop VDD {signoff_drop['VDD'][0]:.2f} mV,"
          f" VSS {signoff_drop['VSS'][0]:.2f} mV")

    # Drop and its limit
    try:
        with open(args.limits, "rb") as handle:
            limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"] * args.margin
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read ir_drop_pct from {args.limits}: {error}")
    drop = read_drop(f"{folder}/ir/virus/drop.tsv")
    margin_drop = read_drop(f"{folder}/ir/margin/drop.tsv")
    for rail, (power_mw, drop_mv, drop_pct) in drop.items():
        scaled = margin_drop[rail]
        if abs(scaled[0] - args.margin * power_mw) > 1e-3 * power_mw:
            fail(f"{rail}: the margin run holds {scaled[0]:.3f} mW, not {args.margin} times {power_mw:.3f} mW")

    # Annotation, timing checks and toggles of the runs
    notes = {}
    for run in ("virus", "sustained"):
        log = read_text(f"{folder}/{run}/timed.log")
        coverage = re.search(r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not", log)
        checks = re.search(r"^\[tchk\] .*?: (\d+) violation\(s\) on (\d+) instance", log, re.M)
        if not coverage or not checks:
            fail(f"{folder}/{run}/timed.log has no annotation or timing-check summary")
        notes[run] = (coverage.groups(), checks.groups(), violations(f"{folder}/{run}/violations.tsv"))
    toggles = {}
    for run, zero_table in (("virus", args.zero_virus_activity), ("sustained", f"{folder}/sustained/zero_activity.tsv")):
        toggles[run] = (net_toggles(zero_table), net_toggles(f"{folder}/{run}/timed_activity.tsv"))

    # Run times
    times = []
    for path in sorted(glob.glob(f"{folder}/**/*.seconds", recursive=True), key=os.path.getmtime):
        for line in read_text(path).splitlines():
            step, _, seconds = line.partition("\t")
            if not seconds.strip().isdigit():
                fail(f"{path}: cannot read '{line}'")
            times.append((step, int(seconds)))
    if not times:
        fail(f"no run times in {folder}")
    build_log = f"{folder}/zero_delay/handoff-work/logs/bench_build.log"
    if os.path.exists(build_log):
        match = re.search(r"Walltime ([0-9.]+) s", read_text(build_log))
        if match:
            times.append(("zero-delay bench build", round(float(match.group(1)))))

    # Write the report
    virus_from, virus_to = args.virus_window.split()
    sustained_from, sustained_to = args.sustained_window.split()
    title = "Abakan-FME power with glitches"
    lines = [title, "=" * len(title), "",
             "The power of the changed layout of release 1.4 is computed here from a timed simulation of its final"
             " netlist, in which every net toggles as often as its cell and wire delays make it, glitches included."
             " The delays are those of the typical library at 1.2 V and 25 C with typical extraction, the corner of"
             " sign-off's power. Every toggle in the window is counted, and the power is computed per instance at"
             " the same corner and shared out among the units by the rules of the power table.", "",
             f"The virus window is the half-sample phase of the virus test, {virus_from} to {virus_to} ns, which"
             f" sign-off's power reads. The sustained window is one steady-state MB of the workload test. It starts"
             f" where sign-off's sustained window starts ({sustained_from} ns, after ten results), at the clock edge"
             f" that takes result {args.sustained_result}, and it ends at the edge that takes the next result"
             f" ({sustained_to} ns, 455 cycles later). The timed run prints the time of every result, and its"
             f" check holds both edges to the window within one clock period.", "",
             "The glitch share is the timed power less the zero-delay power, over the timed power.", "",
             "Virus power", "-----------", ""]
    rows = []
    for label in labels:
        rows.append([label, f"{signoff_virus[label]:.2f}", f"{zero_virus[label]:.2f}", f"{timed_virus[label]:.2f}",
                     share(timed_virus[label], signoff_virus[label]), share(timed_virus[label], zero_virus[label])])
    lines += table("Virus power per unit (mW)",
                   ["unit", "sign-off, zero delay", "trace, zero delay", "timed", "glitch share against sign-off (%)",
                    "glitch share against the trace (%)"], rows)
    lines += ["Sustained power", "---------------", ""]
    rows = [[label, f"{zero_sustained[label]:.2f}", f"{timed_sustained[label]:.2f}",
             share(timed_sustained[label], zero_sustained[label])] for label in labels]
    lines += table("Sustained power per unit, one MB (mW)", ["unit", "zero delay", "timed", "glitch share (%)"], rows)
    rows = [[group] + [f"{values[group]:.2f}" for values in run_groups.values()] for group in GROUPS]
    lines += ["The power groups are those of the power report. Sign-off's total for the virus window is"
              f" {signoff_total:.2f} mW.", ""]
    lines += table("Power by group (mW)", ["group"] + list(run_groups), rows)

    cells = "standard cells"
    ratio_zero = zero_virus[cells] / zero_sustained[cells]
    ratio_timed = timed_virus[cells] / timed_sustained[cells]
    lines += ["Power ratio", "-----------", "",
              "The ratio is of standard-cell power, without the SRAMs, as in the power table.", ""]
    lines += table("Virus to sustained standard-cell power",
                   ["delays", "virus (mW)", "sustained (mW)", "ratio"],
                   [["zero", f"{zero_virus[cells]:.2f}", f"{zero_sustained[cells]:.2f}", f"{ratio_zero:.2f}"],
                    ["timed", f"{timed_virus[cells]:.2f}", f"{timed_sustained[cells]:.2f}", f"{ratio_timed:.2f}"]])

    lines += ["Static drop", "-----------", "",
              f"The drop is solved with the grid and taps of sign-off at the timed virus power and again at"
              f" {args.margin} times that power, where the limit is {limit_pct:.1f}% of {args.supply_v} V.", ""]
    rows = []
    failed = []
    for rail in ("VDD", "VSS"):
        power_mw, drop_mv, drop_pct = drop[rail]
        _, scaled_mv, scaled_pct = margin_drop[rail]
        rows.append([rail, f"{signoff_drop[rail][0]:.2f} ({signoff_drop[rail][1]:.3f}%)", f"{drop_mv:.2f} ({drop_pct:.3f}%)",
                     f"{scaled_mv:.2f} ({scaled_pct:.3f}%)", f"{limit_pct:.1f}%", "met" if scaled_pct <= limit_pct else "missed"])
        if scaled_pct > limit_pct:
            failed.append(rail)
    lines += table("Worst static drop, mV (% of the supply)",
                   ["rail", "sign-off, zero-delay virus", "timed virus",
                    f"{args.margin} times timed virus", "limit", "result"], rows)

    lines += ["Runs", "----", ""]
    for run, ((full, annotatable, partial, none), (count, instances), (srams, spread)) in notes.items():
        lines.append(f"The timed {run} run annotated {full} of {annotatable} timed instances fully and {partial} SRAMs"
                     f" without their BIST clock path, and left {none} without delays. Its timing checks, which"
                     f" report only and leave the function alone, found {count} violations on {instances} instances."
                     f" Of these, {srams} are on the SRAMs, whose models keep their own 1 ns limits because the SDF's"
                     f" checks are given bit by bit and do not apply to the models' bus checks. The others fall on "
                     + ", ".join(f"{unit} ({number})" for unit, number in spread[:5])
                     + (" and more." if len(spread) > 5 else "."))
        lines.append("")
    lines += table("Toggles of the block's nets in the windows", ["window", "zero delay", "timed", "added by glitches (%)"],
                   [[run, zero, timed, f"{100 * (timed - zero) / zero:.1f}"] for run, (zero, timed) in toggles.items()])
    lines += table("Run times", ["step", "seconds"], [[step, seconds] for step, seconds in times])
    lines += ["Limits of the figures", "---------------------", "",
              "The figures are estimates. The delays are at one corner and without crosstalk, and the SRAM models"
              " have no internal timing, so SRAM power comes from their Liberty tables as in sign-off. The SRAMs come out about 1% lower in the"
              " timed runs, which was not traced further. The trace"
              " holds the block's own nets, whose toggles stand for every pin on the net. The antenna diodes of"
              " the layout are not in the netlist, so their pin capacitance is missing from the delays.", ""]

    with open(args.output + ".part", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(args.output + ".part", args.output)
    print(f"timed-report: virus standard cells {timed_virus[cells]:.2f} mW timed, {zero_virus[cells]:.2f} mW zero-delay;"
          f" ratio {ratio_timed:.2f} timed, {ratio_zero:.2f} zero-delay")
    print(f"timed-report: wrote {args.output}")
    if failed:
        fail(f"the drop at {args.margin} times the timed virus power is over {limit_pct:.1f}% on {', '.join(failed)}")


if __name__ == "__main__":
    main()
