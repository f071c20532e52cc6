#!/usr/bin/env python3
# Causes of the timing-check violations of a timed run

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from unit_power import read_liberty, read_netlist  # noqa: E402

# Explained classes, tried in order
# Times are of the check's reference edge, in ns. The testbench asserts both resets at 2 ns and
# holds them for 200 ns, and the second rising edge of clk is at 1.5 periods (10.935 ns).
CLASSES = [
    {
        "name": "first clock edge during reset",
        "checks": ("$setup", "$hold"),
        "cells": r"sg13g2_(sdfrbpq|slgcp)_\d+",
        "instances": r".+",
        "from_ns": 2.0,
        "to_ns": 10.935,
        "cause": "The first rising edge of clk (3.645 ns, 4.96 to 5.16 ns at the flops) comes while the core reset,"
                 " asserted at 2 ns, is still spreading through its synchronizer and tree (RESET_B falls from 3.7 to"
                 " 5.3 ns). The flops' outputs go from X to their reset values, so the D or SCD of the next flop"
                 " moves inside its setup window, and the clock gates, whose enables are still X, pass an edge from 0"
                 " to X. A clock gate's enable comes from such flops, so its setup check at that edge can fire too. Each flop is in reset at that edge or enters it at most 0.25 ns later, but for one without"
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
        # Filled from the netlist, since the chains are stitched by placement and cross between the
        # clocks at other flops in each layout. A flop is listed where its SCD comes from a flop of
        # the other clock, directly or through buffers and hold delay cells.
        "instances": None,
        "from_ns": 0.0,
        "to_ns": None,
        "cause": "The cell model checks SCD against CLK whatever SCE is. In the functional mode scan_en is low, so SCD"
                 " is never selected, but it follows a flop of the other clock (mostly the forward interpolator's line"
                 " registers, which sit next to the APB flops in the chains), and its changes fall near this flop's"
                 " clock edge at random. Q is not affected.",
    },
]

SCAN_FLOP = r"sg13g2_sdfrbpq_\d+"
CLOCK_PORTS = ("clk", "apb_pclk")
TIE_CELL = r"sg13g2_tie(hi|lo)"
BUFFER_CELL = r"sg13g2_(buf|inv)_\d+"
DELAY_CELL = r"sg13g2_dlygate4sd\d_\d+"
GATE_CELL = r"sg13g2_slgcp_\d+"
MUX_CELL = r"sg13g2_mux2_\d+"
SELECT_PORT = "test_mode"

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


def input_ports(path):
    with open(path) as handle:
        text = handle.read()
    return set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?\\?(\S+)\s*;", text, re.M))


class Netlist:
    def __init__(self, path, liberty):
        library = read_liberty(liberty)
        self.instances = read_netlist(path, library)
        self.ports = input_ports(path)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in library[cell]["outputs"]:
                    self.drivers[net] = (name, pin)

    def port_of(self, net):
        base = net.split("[")[0]
        return base if base in self.ports else None

    # Walk back from a net through cells of one input to the first other driver
    def source(self, net, through):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in self.drivers:
                return None, net
            name, _ = self.drivers[net]
            cell, pins = self.instances[name]
            if not re.fullmatch(through, cell):
                return name, net
            net = pins.get("A")
            if net is None:
                fail(f"{name} ({cell}) has no input A")
        fail(f"loop of buffers through {net}")

    # Find the clock port that reaches a flop's CLK in the functional mode
    def domain(self, flop):
        net = self.instances[flop][1].get("CLK")
        path = [flop]
        while net is not None:
            driver, net = self.source(net, BUFFER_CELL)
            if driver is None:
                port = self.port_of(net)
                if port in CLOCK_PORTS:
                    return port
                break
            cell, pins = self.instances[driver]
            path.append(driver)
            if re.fullmatch(GATE_CELL, cell):
                net = pins.get("CLK")
            elif re.fullmatch(MUX_CELL, cell):
                # Take A0, the input selected while test_mode is low. A mux with any other select is
                # no clock mux of this design, so it fails the check.
                select, select_net = self.source(pins.get("S"), BUFFER_CELL)
                if select is not None or self.port_of(select_net) != SELECT_PORT:
                    fail(f"clock mux {driver} is not selected by {SELECT_PORT}")
                net = pins.get("A0")
            else:
                break
        fail(f"no clock port found for {flop}, walk ended at {net} ({' <- '.join(path)})")

    # Find the flop that drives a flop's SCD, or None for a port or a tie
    def scan_driver(self, flop):
        net = self.instances[flop][1].get("SCD")
        if net is None:
            fail(f"{flop} has no SCD")
        driver, net = self.source(net, f"{BUFFER_CELL}|{DELAY_CELL}")
        if driver is None:
            if self.port_of(net) is None:
                fail(f"SCD of {flop} comes from {net}, which has no driver")
            return None
        cell = self.instances[driver][0]
        if re.fullmatch(TIE_CELL, cell):
            return None
        if not re.fullmatch(SCAN_FLOP, cell):
            fail(f"SCD of {flop} comes from {driver} ({cell}), not from a flop, port or tie")
        return driver


# List the scan flops whose SCD follows a flop of the other clock
def crossing_flops(netlist):
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if re.fullmatch(SCAN_FLOP, cell))
    if not flops:
        fail("the netlist holds no scan flops")
    domains = {flop: netlist.domain(flop) for flop in flops}
    counts = collections.Counter(domains.values())
    print(f"timed-violations: {len(flops)} scan flops, "
          + ", ".join(f"{counts[port]} on {port}" for port in CLOCK_PORTS))
    crossing = set()
    for flop in flops:
        driver = netlist.scan_driver(flop)
        if driver is not None and domains[driver] != domains[flop]:
            crossing.add(flop)
            print(f"timed-violations:   scan data crossing: {flop} ({domains[flop]}) from {driver}"
                  f" ({domains[driver]})")
    print(f"timed-violations: {len(crossing)} flops take scan data from the other clock")
    return crossing


def explain(row):
    for number, entry in enumerate(CLASSES):
        if row["check"] not in entry["checks"]:
            continue
        if not re.fullmatch(entry["cells"], row["cell"]):
            continue
        if isinstance(entry["instances"], set):
            if row["name"] not in entry["instances"]:
                continue
        elif not re.fullmatch(entry["instances"], row["name"]):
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
    parser.add_argument("--netlist", required=True, help="the flat netlist of the timed run")
    parser.add_argument("--liberty", action="append", required=True,
                        help="a Liberty file of the netlist's cells, once a file")
    parser.add_argument("--scope", default="abakan_fme_tb.dut")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    for entry in CLASSES:
        if entry["instances"] is None:
            entry["instances"] = crossing_flops(netlist)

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
