#!/usr/bin/env python3
# Causes of the timing-check violations of a timed run

import argparse
import collections
import re
import sys

# Explained classes, tried in order
# Times are of the check's reference edge, in ns. The testbench asserts both resets at 2 ns and
# holds them for 200 ns, and the second rising edge of clk is at 1.5 periods (10.935 ns).
CLASSES = [
    {
        "name": "first clock edge during reset",
        "checks": ("$setup", "$hold"),
        "cells": r"sg13g2_sdfrbpq_\d+",
        "instances": r".+",
        "from_ns": 2.0,
        "to_ns": 10.935,
        "cause": "The first rising edge of clk (3.645 ns, 4.96 to 5.16 ns at the flops) comes while the core reset,"
                 " asserted at 2 ns, is still spreading through its synchronizer and tree (RESET_B falls from 3.7 to"
                 " 5.3 ns). The flops' outputs go from X to their reset values, so the D or SCD of the next flop"
                 " moves inside its setup window, and the clock gates, whose enables are still X, pass an edge from 0"
                 " to X. Each flop is in reset at that edge or enters it at most 0.25 ns later, but for one without"
                 " a reset (u_registers.response_data_reg[9]), which is loaded before it is read.",
    },
    {
        "name": "synchronizer first stage",
        "checks": ("$setup", "$hold"),
        "cells": r"sg13g2_sdfrbpq_\d+",
        "instances": r"(u_registers\.u_request_sync|u_apb\.u_acknowledge_sync|u_apb\.u_core_sync)\.stage_1(\$\w+)?",
        "from_ns": 0.0,
        "to_ns": None,
        "cause": "The first stage of a two-flop synchronizer samples a level of the other clock (the APB request"
                 " in the core, the acknowledge and the core's running state on the APB side), which changes at"
                 " any phase of this clock. The second stage takes the resolved value, as the clock-domain"
                 " crossing is designed.",
    },
    {
        "name": "scan data from the other clock",
        "checks": ("$setup", "$hold"),
        "cells": r"sg13g2_sdfrbpq_\d+",
        # The scan chains of the final layout pass between the two clocks at these flops. Each takes
        # its SCD from a flop of the other clock, directly or through a hold buffer.
        "instances": r"(u_apb\.address_hold\[(0|4|9)\]|u_apb\.write_hold|u_apb\.read_reg\[4\]|u_apb_reset_sync\.stage_1"
                     r"|u_apb\.u_acknowledge_sync\.stage_1|spare_apb_0_flop_1|spare_apb_1_flop_[01]"
                     r"|u_interp_fwd\.line_0\[(34|37|49|97|113|115)\]|u_interp_fwd\.line_1\[(36|113)\]"
                     r"|u_interp_fwd\.main_1\[94\]|u_registers\.running)(\$\w+)?",
        "from_ns": 0.0,
        "to_ns": None,
        "cause": "The cell model checks SCD against CLK whatever SCE is. In the functional mode scan_en is low, so SCD"
                 " is never selected, but it follows a flop of the other clock (mostly the forward interpolator's line"
                 " registers, which sit next to the APB flops in the chains), and its changes fall near this flop's"
                 " clock edge at random. Q is not affected.",
    },
]

COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}


def fail(message):
    print(f"timed-violations: FAIL, {message}")
    sys.exit(1)


def unit_ns(text):
    match = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns)", text.strip())
    if not match:
        fail(f"cannot read the time unit '{text}'")
    return int(match.group(1)) * UNITS[match.group(2)]


# Take the time unit and the count of violations from the run's log
def read_log(path):
    try:
        with open(path) as handle:
            lines = [line for line in handle if line.startswith("[tchk] ")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) != 1:
        fail(f"{path} has {len(lines)} timing-check summaries, one expected")
    match = re.match(r"^\[tchk\] timing checks \([^,]*, unit (\w+)\): (\d+) violation\(s\) on (\d+) instance\(s\)$",
                     lines[0].strip())
    if not match:
        fail(f"cannot read the summary: {lines[0].strip()}")
    return unit_ns(match.group(1)), int(match.group(2))


def read_violations(path, unit, scope):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path} line {number} has {len(fields)} fields: {line[:120]}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("t", "t_ref", "t_event", "limit", "short_by"):
                row[key] = int(row[key]) * unit
        except ValueError:
            fail(f"{path} line {number} has a time that is not a number: {line[:120]}")
        if not row["instance"].startswith(scope + "."):
            fail(f"{path} line {number}: {row['instance']} is not inside {scope}")
        row["name"] = row["instance"][len(scope) + 1:]
        rows.append(row)
    return rows


def explain(row):
    for number, entry in enumerate(CLASSES):
        if row["check"] not in entry["checks"]:
            continue
        if not re.fullmatch(entry["cells"], row["cell"]) or not re.fullmatch(entry["instances"], row["name"]):
            continue
        if row["t_ref"] < entry["from_ns"] or (entry["to_ns"] is not None and row["t_ref"] >= entry["to_ns"]):
            continue
        return number
    return None


def group_of(name):
    return re.sub(r"_\d+_flop_\d+$", "", re.sub(r"[\[.$].*", "", name))


def main():
    parser = argparse.ArgumentParser(description="Give every timing-check violation of a timed run its cause.")
    parser.add_argument("--violations", required=True, help="the run's violation report")
    parser.add_argument("--log", help="the run's log, for the time unit and the count of violations")
    parser.add_argument("--unit", help="time unit of the report where no log is given, such as 1ps")
    parser.add_argument("--scope", default="abakan_fme_tb.dut")
    args = parser.parse_args()

    if args.log:
        unit, count = read_log(args.log)
    elif args.unit:
        unit, count = unit_ns(args.unit), None
    else:
        fail("give the run's log or the report's time unit")
    rows = read_violations(args.violations, unit, args.scope)
    if count is not None and count != len(rows):
        fail(f"{args.violations} holds {len(rows)} violations, the log counts {count}")
    print(f"timed-violations: {len(rows)} violations in {args.violations}")

    classes = collections.defaultdict(list)
    unexplained = []
    for row in rows:
        number = explain(row)
        (unexplained if number is None else classes[number]).append(row)

    for number, entry in enumerate(CLASSES):
        found = classes.get(number, [])
        if not found:
            print(f"timed-violations: {entry['name']}: none")
            continue
        checks = collections.Counter(row["check"] for row in found)
        groups = collections.Counter(group_of(row["name"]) for row in found)
        flops = len({row["name"] for row in found})
        first = min(row["t_ref"] for row in found)
        last = max(row["t_ref"] for row in found)
        print(f"timed-violations: {entry['name']}: {len(found)} violations"
              f" ({', '.join(f'{n} {check}' for check, n in sorted(checks.items()))})"
              f" on {flops} flop{'' if flops == 1 else 's'}, edges from {first:.3f} to {last:.3f} ns")
        print(f"timed-violations:   groups {', '.join(f'{group} {n}' for group, n in groups.most_common())}")
        print(f"timed-violations:   cause: {entry['cause']}")

    if unexplained:
        for row in unexplained[:5]:
            print(f"timed-violations: no cause for {row['check']} on {row['name']} ({row['cell']}), edge at"
                  f" {row['t_ref']:.3f} ns, data at {row['t_event']:.3f} ns, limit {row['limit']:.3f} ns")
        verb = "falls" if len(unexplained) == 1 else "fall"
        fail(f"{len(unexplained)} of the {len(rows)} violations {verb} in no explained class")
    print(f"timed-violations: every one of the {len(rows)} violations has a cause")


if __name__ == "__main__":
    main()
