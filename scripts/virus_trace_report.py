#!/usr/bin/env python3
# Virus trace power and drop against sign-off

import argparse
import csv
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="Compare the power and static drop of the virus trace with those of a sign-off run, "
                                 "after checking that the drop at sign-off's own power is found again.")
parser.add_argument("--run", required=True, help="sign-off run folder with report.json")
parser.add_argument("--power", required=True, help="power.json of the trace")
parser.add_argument("--corner", required=True, help="corner of the trace's power, which must be sign-off's")
parser.add_argument("--signoff-drop", required=True, help="drop.tsv at sign-off's instance power")
parser.add_argument("--trace-drop", required=True, help="drop.tsv at the trace's instance power")
parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct at virus power")
parser.add_argument("--supply-v", type=float, required=True)
parser.add_argument("--margin", type=float, default=1.25, help="factor on virus power at which the limit is set")
parser.add_argument("--tolerance-pct", type=float, default=3.0, help="allowed difference from sign-off's drop")
parser.add_argument("--output", required=True, help="table in reStructuredText")
args = parser.parse_args()


def fail(message):
    print(f"virus-trace: FAIL, {message}")
    sys.exit(1)


def read_drop(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
        drops = {row["net"]: (float(row["power_mw"]), float(row["drop_mv"]), float(row["drop_pct"])) for row in rows}
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no rail")
    return drops


# Read sign-off's figures
try:
    with open(f"{args.run}/report.json") as report_file:
        report = json.load(report_file)
    figures = report["figures"]
    signoff_power = {group: figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational", "macro")}
    signoff_power["total"] = figures["power_mw"]
    power_items = [item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"]
    signoff_drop_pct = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        number = re.match(r"([0-9.]+) %", item["text"])
        if match and number:
            signoff_drop_pct[match.group(1)] = float(number.group(1))
except (OSError, KeyError, ValueError, TypeError) as error:
    fail(f"cannot read sign-off's power and drop from {args.run}/report.json: {error}")
if not signoff_drop_pct:
    fail(f"{args.run}/report.json gives no drop per rail")
if not power_items or not re.search(rf"\bcorner {re.escape(args.corner)}\b", power_items[0]):
    fail(f"sign-off's power in {args.run} is not at the corner {args.corner}: {power_items[:1]}")
print(f"virus-trace: sign-off's power {power_items[0]}")

# Read the trace's power
try:
    with open(args.power) as power_file:
        groups = json.load(power_file)
    trace_power = {group.lower(): 1e3 * groups[group]["total"] for group in ("Clock", "Sequential", "Combinational", "Macro", "Total")}
except (OSError, KeyError, ValueError, TypeError) as error:
    fail(f"cannot read the power groups from {args.power}: {error}")
if trace_power["total"] <= 0:
    fail(f"{args.power} gives no power")

try:
    with open(args.limits, "rb") as limits_file:
        limit_pct = tomllib.load(limits_file)["limits"]["ir_drop_pct"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read ir_drop_pct from {args.limits}: {error}")

own = read_drop(args.signoff_drop)
trace = read_drop(args.trace_drop)
status = 0

# Check the drop at sign-off's power against sign-off's own
rails = sorted(signoff_drop_pct)
for rail in rails:
    if rail not in own or rail not in trace:
        fail(f"no drop of {rail} in {args.signoff_drop} or {args.trace_drop}")
    power_mw, drop_mv, drop_pct = own[rail]
    if abs(power_mw - signoff_power["total"]) > 1e-3 * signoff_power["total"]:
        fail(f"the IR run on sign-off's power took {power_mw:.3f} mW, sign-off {signoff_power['total']:.3f} mW")
    difference = 100 * (drop_pct - signoff_drop_pct[rail]) / signoff_drop_pct[rail]
    verdict = "found again" if abs(difference) <= args.tolerance_pct else "NOT found again"
    print(f"virus-trace: {rail} at sign-off's power {drop_mv:.3f} mV ({drop_pct:.4f}%), sign-off {signoff_drop_pct[rail]:.4f}%, "
          f"{difference:+.2f}%, {verdict} (within {args.tolerance_pct:g}%)")
    if verdict != "found again":
        status = 1

# Judge the trace's drop at the margin on its power
limit_at_margin = limit_pct * args.margin
for rail in rails:
    power_mw, drop_mv, drop_pct = trace[rail]
    if abs(power_mw - trace_power["total"]) > 1e-3 * trace_power["total"]:
        fail(f"the IR run on the trace took {power_mw:.3f} mW, the trace {trace_power['total']:.3f} mW")
    over = drop_pct * args.margin > limit_at_margin
    print(f"virus-trace: {rail} at the trace's power {drop_mv:.3f} mV ({drop_pct:.4f}%), at {args.margin:g} times "
          f"{drop_mv * args.margin:.3f} mV ({drop_pct * args.margin:.4f}%), limit {limit_at_margin:g}%"
          f"{', OVER the limit' if over else ''}")
    if over:
        status = 1

# Write the tables
groups = ("clock", "sequential", "combinational", "macro", "total")
print(f"{'power (mW)':16s}{'sign-off':>10s}{'trace':>10s}")
for group in groups:
    print(f"{group:16s}{signoff_power[group]:10.2f}{trace_power[group]:10.2f}")
columns = ("sign-off", "own, sign-off's power", "own, trace's power", f"own, {args.margin:g} times trace's power")
headings = ("sign-off", "own, sign-off power", "own, trace power", f"own, {args.margin:g} x trace")
print(f"{'drop, mV (%)':14s}" + "".join(f"{heading:>22s}" for heading in headings))
cells = {}
for rail in rails:
    signoff_mv = signoff_drop_pct[rail] * args.supply_v * 10
    cells[rail] = [f"{signoff_mv:.2f} ({signoff_drop_pct[rail]:.3f}%)",
                   f"{own[rail][1]:.2f} ({own[rail][2]:.3f}%)",
                   f"{trace[rail][1]:.2f} ({trace[rail][2]:.3f}%)",
                   f"{trace[rail][1] * args.margin:.2f} ({trace[rail][2] * args.margin:.3f}%)"]
    print(f"{rail:14s}" + "".join(f"{cell:>22s}" for cell in cells[rail]))

lines = [".. list-table:: Power (mW)", "   :header-rows: 1", "", "   * - group", "     - sign-off", "     - trace"]
for group in groups:
    lines += [f"   * - {group}", f"     - {signoff_power[group]:.2f}", f"     - {trace_power[group]:.2f}"]
lines += ["", ".. list-table:: Worst static drop, mV (% of the supply)", "   :header-rows: 1", "", "   * - rail"]
lines += [f"     - {column}" for column in columns]
for rail in rails:
    lines += [f"   * - {rail}"] + [f"     - {cell}" for cell in cells[rail]]
with open(args.output, "w") as table:
    table.write("\n".join(lines) + "\n")
print(f"virus-trace: wrote {args.output}")
if status:
    print("virus-trace: FAIL")
sys.exit(status)
