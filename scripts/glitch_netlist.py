#!/usr/bin/env python3
# Netlist graph for the glitch and clock gate reports

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_power  # noqa: E402
import vcd_activity  # noqa: E402

UNIT_NAMES = [unit for unit, _ in unit_power.UNITS]
FUNCTIONS = [
    ("full adders", re.compile(r"^sg13g2_(fa|ha)_")),
    ("XOR/XNOR", re.compile(r"^sg13g2_xn?or\d")),
    ("AND-OR", re.compile(r"^sg13g2_(a\d+oi?|o\d+ai?)_")),
    ("NAND/NOR/AND/OR", re.compile(r"^sg13g2_(nand|nor|and|or)\d")),
    ("muxes", re.compile(r"^sg13g2_mux")),
    ("inverters/buffers", re.compile(r"^sg13g2_(inv|buf)_")),
    ("hold delay cells", re.compile(r"^sg13g2_dlygate")),
    ("flops", re.compile(r"^sg13g2_(s?dfr|sdfb|dl[hl])")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("tie cells", re.compile(r"^sg13g2_tie")),
    ("SRAMs", re.compile(r"^RM_IHPSG13_")),
]
PASS_THROUGH = re.compile(r"^sg13g2_(inv|buf|dlygate)")

# Mode, scan and reset nets hold still in the functional mode, so they are left out of the stages
QUIET_PORTS = {"scan_en", "test_mode", "rst_n", "apb_presetn", "scan_in"}
QUIET_REGISTERS = re.compile(r"^(u_core_reset_sync|u_apb_reset_sync|spare_)")
TEST_PINS = {"SCD", "SCE", "RESET_B", "SET_B"}


class AnalysisError(Exception):
    pass


def function_of(cell):
    for name, pattern in FUNCTIONS:
        if pattern.match(cell):
            return name
    return "other"


def register_of(name):
    """Register group and bit of a register or macro instance name."""
    base = re.sub(r"\$.*$", "", name)
    match = re.fullmatch(r"(.*?)\[(\d+)\]", base)
    if match:
        return match.group(1), int(match.group(2))
    return base, None


def unit_of(name, units):
    unit = units.get(name, "rest")
    return unit if unit in UNIT_NAMES else "rest"


def owner_unit(name):
    """Unit in a hierarchical name, or the rest."""
    unit = unit_power.unit_of_name(name)
    return unit if unit in UNIT_NAMES else "rest"


def compress_bits(bits):
    """Bits as ranges, such as 3-6,9."""
    bits = sorted(bit for bit in bits if bit is not None)
    parts = []
    for bit in bits:
        if parts and bit == parts[-1][1] + 1:
            parts[-1][1] = bit
        else:
            parts.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in parts)


def describe_registers(found, limit=5, short=None):
    """Name register groups with their bits, the most bits first.

    A short text leaves out the prefix of the unit given and cuts long bit lists.
    """
    groups = defaultdict(set)
    for group, bit in found:
        groups[group].add(bit)
    ordered = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    words = []
    for group, bits in ordered[:limit]:
        text = compress_bits(bits)
        if short:
            if group.startswith(short + "."):
                group = group[len(short) + 1:]
            if len(text) > 12:
                text = text[:text.rfind(",", 0, 12) + 1 or 12] + ".."
        words.append(f"{group}[{text}]" if text else group)
    if len(ordered) > limit:
        words.append(f"and {len(ordered) - limit} more")
    return " ".join(words) if words else "-"


class Design:
    def __init__(self, netlist, liberty):
        self.library = unit_power.read_liberty(liberty)
        self.instances = unit_power.read_netlist(netlist, self.library)
        self.units = unit_power.attribute(self.instances, self.library)
        self.read_ports(netlist)
        self.read_macro_buses(netlist)
        self.connect()
        self.trace_clocks()
        self.order_logic()

    # Read the module's ports, with one name per bit
    def read_ports(self, netlist):
        with open(netlist) as handle:
            text = handle.read()
        self.input_ports = set()
        self.output_ports = set()
        for direction, low_high, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", text, re.M):
            target = self.input_ports if direction == "input" else self.output_ports
            if low_high:
                left, right = (int(value) for value in re.findall(r"\d+", low_high))
                for bit in range(min(left, right), max(left, right) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)
        if not self.input_ports or not self.output_ports:
            raise AnalysisError(f"{netlist}: no ports found")
        self.text = text

    # Add the macros' bus pins, which the cell reader leaves out
    def read_macro_buses(self, netlist):
        body_pattern = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
        bus_pattern = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
        macros = 0
        for cell, name, body in body_pattern.findall(self.text):
            name = name.lstrip("\\")
            if name not in self.instances:
                raise AnalysisError(f"{netlist}: macro {name} is not among the instances")
            pins = self.instances[name][1]
            for bus, members in bus_pattern.findall(body):
                nets = [net.strip().lstrip("\\") for net in members.split(",")]
                for index, net in enumerate(nets):
                    if net:
                        pins[f"{bus}[{len(nets) - 1 - index}]"] = net
            macros += 1
        del self.text
        print(f"glitch_netlist: {macros} macros with bus pins")

    def kind_of(self, name):
        cell = self.instances[name][0]
        entry = self.library[cell]
        if entry["gate"]:
            return "gate"
        if entry["sequential"]:
            return "sequential"
        if self.units.get(name) == "clock tree":
            return "clock"
        if not entry["inputs"]:
            return "tie"
        if not entry["outputs"]:
            return "physical"
        return "logic"

    def is_output(self, cell, pin):
        entry = self.library[cell]
        return pin.split("[")[0] in entry["outputs"]

    # Index drivers and loads of every net
    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (cell, pins) in self.instances.items():
            self.kind[name] = self.kind_of(name)
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_net = {}
        for name, (cell, pins) in self.instances.items():
            outputs = [net for pin, net in pins.items() if self.is_output(cell, pin)]
            if len(outputs) == 1:
                self.output_net[name] = outputs[0]

    def input_nets(self, name):
        cell, pins = self.instances[name]
        entry = self.library[cell]
        return [(pin, net) for pin, net in pins.items()
                if not self.is_output(cell, pin) and pin.split("[")[0] in entry["inputs"]]

    def clock_pins(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if pin in self.library[cell]["clocks"]]

    def clock_inputs(self, name):
        """Clock inputs of a clock tree cell in the functional mode."""
        # A clock mux passes A0 with its select (test_mode) low, so only that input is followed.
        if self.instances[name][0].startswith("sg13g2_mux2"):
            return [(pin, net) for pin, net in self.input_nets(name) if pin == "A0"]
        return self.input_nets(name)

    # Find the gate and root port of every clock sink
    def trace_clocks(self):
        self.sink_gate = {}
        self.sink_root = {}
        self.gates = sorted(name for name, kind in self.kind.items() if kind == "gate")
        self.gate_index = {name: index for index, name in enumerate(self.gates)}
        self.ungated_bit = len(self.gates)

        def walk(net):
            gate = None
            roots = set()
            stack = [net]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                source = self.driver.get(net)
                if source is None:
                    if net in self.input_ports:
                        roots.add(net)
                    continue
                name, _ = source
                kind = self.kind[name]
                if kind == "gate":
                    gate = gate or name
                    continue
                if kind != "clock":
                    continue
                for pin, upstream in self.clock_inputs(name):
                    stack.append(upstream)
            return gate, roots

        for name, kind in self.kind.items():
            if kind not in ("sequential", "gate"):
                continue
            for pin, net in self.clock_pins(name):
                gate, roots = walk(net)
                if gate is None and not roots:
                    continue
                if name in self.sink_gate and self.sink_gate[name] != gate:
                    raise AnalysisError(f"{name}: clock pins behind different gates")
                self.sink_gate[name] = gate
                self.sink_root[name] = sorted(roots)[0] if roots else self.sink_root.get(gate, "")
        for gate in self.gates:
            if gate not in self.sink_gate:
                raise AnalysisError(f"clock gate {gate} has no clock from a port")
        for name, gate in self.sink_gate.items():
            if gate and not self.sink_root[name]:
                self.sink_root[name] = self.sink_root[gate]
        self.sinks_of_gate = defaultdict(list)
        for name, gate in self.sink_gate.items():
            if self.kind[name] == "sequential" and gate:
                self.sinks_of_gate[gate].append(name)
        gated = sum(1 for name, gate in self.sink_gate.items() if gate and self.kind[name] == "sequential")
        ungated = sum(1 for name, gate in self.sink_gate.items() if not gate and self.kind[name] == "sequential")
        print(f"glitch_netlist: {len(self.gates)} clock gates, {gated} sinks behind them, {ungated} ungated sinks")

    def functional_load(self, load, pin):
        """A data pin that the functional mode captures: D of a flop, a macro's own inputs, a gate's enable."""
        kind = self.kind[load]
        if kind == "sequential":
            cell = self.instances[load][0]
            if pin in self.library[cell]["clocks"] or pin in TEST_PINS or pin.startswith("A_BIST"):
                return False
            return True
        if kind == "gate":
            return pin == "GATE"
        return False

    def quiet_net(self, net):
        """A net that holds still in the functional mode, or a constant."""
        source = self.driver.get(net)
        if source is None:
            return net.split("[")[0] in QUIET_PORTS or net not in self.input_ports
        name = source[0]
        kind = self.kind[name]
        if kind == "logic":
            return self.quiet[name]
        if kind == "sequential":
            return bool(QUIET_REGISTERS.match(name))
        return True

    # Order the logic cells from registers to registers
    def order_logic(self):
        logic = [name for name, kind in self.kind.items() if kind == "logic"]
        self.level = {}
        self.gate_level = {}
        self.quiet = {}
        order = []
        state = {}
        for start in logic:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    # Count the depth along functional inputs only
                    depth = 0
                    gates = 0
                    quiet = True
                    for _, net in self.input_nets(name):
                        if self.quiet_net(net):
                            continue
                        quiet = False
                        source = self.driver.get(net)
                        if source and self.kind[source[0]] == "logic":
                            depth = max(depth, self.level[source[0]])
                            gates = max(gates, self.gate_level[source[0]])
                    self.quiet[name] = quiet
                    self.level[name] = depth + 1
                    self.gate_level[name] = gates + (0 if PASS_THROUGH.match(self.instances[name][0]) else 1)
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise AnalysisError(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                for _, net in self.input_nets(name):
                    source = self.driver.get(net)
                    if source and self.kind[source[0]] == "logic" and state.get(source[0]) != 2:
                        if state.get(source[0]) == 1:
                            raise AnalysisError(f"combinational loop through {source[0]}")
                        stack.append((source[0], False))
        self.order = order
        active = [name for name in order if not self.quiet[name]]
        print(f"glitch_netlist: {len(order)} logic cells, {len(order) - len(active)} of them on mode, scan and reset"
              f" nets only, deepest {max(self.level[name] for name in active)} cells")

    # Register groups as bits of a mask
    def group_masks(self):
        """Source groups, capture groups and capture gates of each logic cell, as integer masks."""
        groups = {}
        names = []

        def bit(group):
            if group not in groups:
                groups[group] = len(names)
                names.append(group)
            return 1 << groups[group]

        def source_group(net):
            source = self.driver.get(net)
            if source is None:
                return bit("port " + net.split("[")[0])
            name, pin = source
            if self.kind[name] == "sequential":
                group, _ = register_of(name)
                return bit(group)
            return 0

        sources = {}
        for name in self.order:
            mask = 0
            for _, net in self.input_nets(name):
                if self.quiet_net(net):
                    continue
                source = self.driver.get(net)
                if source and self.kind[source[0]] == "logic":
                    mask |= sources[source[0]]
                else:
                    mask |= source_group(net)
            sources[name] = mask

        captures = {}
        capture_gates = {}
        ungated = 1 << self.ungated_bit
        for name in reversed(self.order):
            mask = 0
            gates = 0
            net = self.output_net.get(name)
            if net is None:
                captures[name] = 0
                capture_gates[name] = ungated
                continue
            if net in self.output_ports:
                mask |= bit("port " + net.split("[")[0])
                gates |= ungated
            for load, pin in self.loads.get(net, []):
                kind = self.kind[load]
                if kind == "logic":
                    mask |= captures[load]
                    gates |= capture_gates[load]
                elif not self.functional_load(load, pin):
                    continue
                elif kind == "sequential":
                    group, _ = register_of(load)
                    mask |= bit(group)
                    gate = self.sink_gate.get(load)
                    gates |= (1 << self.gate_index[gate]) if gate else ungated
                elif kind == "gate":
                    mask |= bit(load + " enable")
                    gates |= ungated
            captures[name] = mask
            capture_gates[name] = gates or ungated
        return names, sources, captures, capture_gates

    def net_capture_gates(self, net, capture_gates):
        """Capture gates of a net as a mask, from its loads."""
        ungated = 1 << self.ungated_bit
        source = self.driver.get(net)
        if source and self.kind[source[0]] == "logic":
            return capture_gates[source[0]]
        if source and self.kind[source[0]] in ("clock", "gate"):
            return ungated
        mask = ungated if net in self.output_ports else 0
        for load, pin in self.loads.get(net, []):
            kind = self.kind[load]
            if kind == "logic":
                mask |= capture_gates[load]
            elif kind == "sequential" and self.functional_load(load, pin):
                gate = self.sink_gate.get(load)
                mask |= (1 << self.gate_index[gate]) if gate else ungated
            else:
                mask |= ungated
        return mask or ungated

    # Nearest registers on either side of one cell
    def nearest_registers(self, name, forward, limit=20000):
        found = set()
        seen = {name}
        stack = [name]
        while stack and len(seen) < limit:
            current = stack.pop()
            if forward:
                net = self.output_net.get(current)
                if net is None:
                    continue
                if net in self.output_ports:
                    found.add(("port " + net.split("[")[0], None))
                for load, pin in self.loads.get(net, []):
                    kind = self.kind[load]
                    if kind == "logic" and load not in seen:
                        seen.add(load)
                        stack.append(load)
                    elif kind == "logic" or not self.functional_load(load, pin):
                        continue
                    elif kind == "sequential":
                        found.add(register_of(load))
                    elif kind == "gate":
                        found.add((load + " enable", None))
            else:
                for _, net in self.input_nets(current):
                    if self.quiet_net(net):
                        continue
                    source = self.driver.get(net)
                    if source is None:
                        if net in self.input_ports:
                            found.add(("port " + net.split("[")[0], None))
                        continue
                    driver = source[0]
                    kind = self.kind[driver]
                    if kind == "logic" and driver not in seen:
                        seen.add(driver)
                        stack.append(driver)
                    elif kind == "sequential":
                        group, bit = register_of(driver)
                        if source[1].startswith("A_DOUT["):
                            bit = int(source[1][7:-1])
                        found.add((group, bit))
        return found


def window_from_log(path):
    """Window of a trace from the bench's trace lines."""
    start = end = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"trace: \S+ from ([\d.]+) ns", line)
                if match:
                    start = float(match.group(1))
                match = re.match(r"trace: window ends at ([\d.]+) ns", line)
                if match:
                    end = float(match.group(1))
    except OSError as error:
        raise AnalysisError(f"cannot read {path}: {error}")
    if start is None or end is None or end <= start:
        raise AnalysisError(f"{path} gives no trace window")
    return start, end


def window_from_note(path):
    """Window of the zero-delay virus trace from its note."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AnalysisError(f"cannot read {path}: {error}")
    match = re.search(r"window ([-\d.]+) to ([-\d.]+) ns", text)
    if not match:
        raise AnalysisError(f"{path} gives no window")
    return float(match.group(1)), float(match.group(2))


def read_trace_header(handle, path, scope):
    """Read a trace's header up to its definitions' end.

    Returns the time unit in ns, for each code of a net in the scope itself its bit names, every code
    the header defines, and the line number reached. Deeper scopes (the cells' own ports) are left out.
    """
    codes = {}
    defined = set()
    stack = []
    unit_ns = None
    scope_found = False
    tokens = []
    number = 0
    for number, line in enumerate(handle, 1):
        text = line.strip()
        if not text:
            continue
        tokens.extend(text.split())
        if tokens[-1] != "$end":
            continue
        words, tokens = tokens, []
        keyword = words[0]
        try:
            if keyword == "$timescale":
                match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(words[1:-1]))
                if not match or match.group(1) not in ("1", "10", "100"):
                    raise AnalysisError(f"cannot read the time scale {' '.join(words[1:-1])}")
                unit_ns = int(match.group(1)) * vcd_activity.UNITS[match.group(2)]
            elif keyword == "$scope":
                stack.append(words[2])
                if ".".join(stack) == scope:
                    scope_found = True
            elif keyword == "$upscope":
                if not stack:
                    raise AnalysisError("$upscope without a scope")
                stack.pop()
            elif keyword == "$var":
                if len(words) < 6:
                    raise AnalysisError("short $var")
                defined.add(words[3])
                if ".".join(stack) != scope or words[1] in ("real", "realtime", "event", "string"):
                    continue
                width = int(words[2])
                names = vcd_activity.bit_names(" ".join(words[4:-1]), width)
                entry = codes.setdefault(words[3], [width, []])
                if entry[0] != width:
                    raise AnalysisError(f"code {words[3]} is used with widths {entry[0]} and {width}")
                entry[1].append(names)
            elif keyword == "$enddefinitions":
                if unit_ns is None:
                    raise AnalysisError("no $timescale")
                if not scope_found:
                    raise AnalysisError(f"no scope {scope} in the trace")
                return unit_ns, codes, defined, number
            elif keyword not in ("$date", "$version", "$comment"):
                raise AnalysisError(f"unexpected {keyword} in the header")
        except (vcd_activity.TraceError, ValueError, IndexError) as error:
            raise AnalysisError(f"{path}:{number}: {error}") from None
    raise AnalysisError(f"{path}: the trace ends in its header")


def net_codes(codes):
    """Map each net bit to its code and bit position."""
    where = {}
    for code, (width, aliases) in codes.items():
        for names in aliases:
            for position, name in enumerate(names):
                where[name] = (code, position)
    return where
