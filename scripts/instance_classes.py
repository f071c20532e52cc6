#!/usr/bin/env python3
# Instance classes of the netlist and layouts

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

# Table rows: key, title, kind
# Kinds: synthesis (named in the synthesized netlist), flow (added by the layout flow), other (not
# a standard cell) and removed, the synthesized cells that a layout no longer holds, which is a
# note below the totals and no class of instances.
CLASSES = [
    ("logic", "Logic from synthesis", "synthesis"),
    ("registers", "Registers from synthesis", "synthesis"),
    ("clock_gates", "Clock gates from synthesis", "synthesis"),
    ("synthesis_buffers", "Buffers from synthesis", "synthesis"),
    ("synthesis_ties", "Tie cells from synthesis", "synthesis"),
    ("tie_cells", "Tie cells, one per tied pin (``LOAD_N``)", "flow"),
    ("port_buffers", "Port buffers (``input*``, ``output*``, ``port_buffer*``)", "flow"),
    ("scan", "Scan port buffers and gates (``scan_*``, ``test_mode_buffer``)", "flow"),
    ("clock_trunk", "Clock trunk repeaters (``clk_trunk_*``)", "flow"),
    ("clock_tree", "Clock tree buffers (``clkbuf_*``)", "flow"),
    ("sram_clock_delay", "SRAM clock delay buffers (``clk_sram_delay*``)", "flow"),
    ("hold", "Hold buffers and delay cells (``hold*``)", "flow"),
    ("rebuffer", "Rebuffering (``rebuffer*``, ``split*``)", "flow"),
    ("slew_load_fanout", "Slew, load and fanout repair (``load_slew*``, ``fanout*``, ``max_cap*``)", "flow"),
    ("remap", "Logic rebuilt by timing repair (``remap*``)", "flow"),
    ("spare_cells", "Spare gates and flip-flops (``spare_*``)", "flow"),
    ("spare_ties", "Spare-cell tie cells (``spare_*_tie_*``)", "flow"),
    ("antenna", "Antenna diodes (``ANTENNA_*``)", "flow"),
    ("srams", "SRAMs", "other"),
    ("decap", "Decap cells (``FILLER_*``)", "other"),
    ("filler", "Filler cells (``FILLER_*``)", "other"),
    ("removed", "Synthesized cells removed by the flow", "removed"),
]
TITLES = {key: title for key, title, _ in CLASSES}


def plain(text):
    return text.replace("``", "")
KINDS = {key: kind for key, _, kind in CLASSES}
STANDARD = [key for key, _, kind in CLASSES if kind in ("synthesis", "flow")]

# Names that the flow gives, with the masters each may have
# The hold repair may swap a port buffer for a delay cell (release 1.5 did so on scan_en), and the
# repairs may size any buffer.
BUFFER = r"sg13g2_buf_\d+"
DELAY = r"sg13g2_(buf|dlygate4sd[123])_\d+"
REPAIR = r"sg13g2_(buf|inv|dlygate4sd[123])_\d+"
FLOW_RULES = [(key, re.compile(name), re.compile(master)) for key, name, master in (
    ("port_buffers", r"(input|output|port_buffer)\d+", DELAY),
    ("scan", r"scan_(in|out)_buffer_\d+|(scan_en|test_mode)_buffer", DELAY),
    ("scan", r"scan_out_gate_\d+", r"sg13g2_and2_\d+"),
    ("clock_trunk", r"clk_trunk_\d+", BUFFER),
    ("sram_clock_delay", r"clk_sram_delay\d+", BUFFER),
    ("clock_tree", r"clkbuf_\w+|clkload\d+", r"sg13g2_(buf|inv)_\d+"),
    ("hold", r"hold\d+", DELAY),
    ("rebuffer", r"(rebuffer|split)\d+", REPAIR),
    ("slew_load_fanout", r"(load_slew|fanout|max_cap|max_length|wire|eco_buffer)\d+", REPAIR),
    ("remap", r"remap\d+", r"sg13g2_\w+"),
    ("spare_ties", r"spare_[a-z]+_\d+_tie_\d+", r"sg13g2_tielo"),
    ("antenna", r"ANTENNA_\d+", r"sg13g2_antennanp"),
    ("decap", r"FILLER_\d+_\d+", r"sg13g2_decap_\d+"),
    ("filler", r"FILLER_\d+_\d+", r"sg13g2_fill_\d+"),
)]
SPARE = re.compile(r"spare_[a-z]+_\d+_(inv_\d|buf_\d|nand2_\d|nor2_\d|and2|or2|nand3|nor3|mux2|xor2|flop_\d)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
FLOW_TIE_NAME = re.compile(r"(.+)_\d+")

# LEF classes that each row may hold
LEF_CLASSES = {"srams": ("BLOCK",), "decap": ("CORE SPACER",), "filler": ("CORE SPACER",),
               "antenna": ("CORE ANTENNACELL",)}


def say(message):
    print(f"instance_classes: {message}", flush=True)


def fail(message):
    print(f"instance_classes: FAIL {message}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def family(master):
    """The cell's function: its name without the drive strength, a scan flop as its plain flop."""
    return re.sub(r"_\d+$", "", master).replace("sg13g2_sdf", "sg13g2_df")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    macros[name] = {"class": None, "area": None, "outputs": set()}
                    pin = None
                elif name and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    macros[name]["outputs"].add(re.sub(r"\[\d+\]$", "", pin))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macros[name]["area"] = float(words[1]) * float(words[3].rstrip(";"))
                elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
                elif name and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["class"] is None or macro["area"] is None:
            fail(f"LEF macro {name} has no CLASS or SIZE")
    say(f"{len(macros)} LEF macros from {len(paths)} files")
    return macros


def read_netlist(path):
    """Instances of a flat gate-level netlist: name to cell."""
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    start = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    instances = {}
    modules = 0
    with open(need(path)) as handle:
        for line in handle:
            match = start.match(line)
            if not match:
                if line.lstrip().startswith("module "):
                    modules += 1
                continue
            cell, name = match.groups()
            if cell in keywords:
                if cell == "module":
                    modules += 1
                continue
            name = name[1:] if name.startswith("\\") else name
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            instances[name] = cell
    if modules != 1:
        fail(f"{path}: {modules} modules, expected one flat module")
    say(f"{path}: {len(instances)} instances")
    return instances


def read_components(path):
    """COMPONENTS of a DEF: (name, master) in file order, names unescaped."""
    statement = re.compile(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?", re.S)
    header = None
    components = []
    pending = ""
    pending_line = 0
    inside = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    header = int(match.group(1))
                    inside = True
                continue
            if not text or text.startswith("#"):
                continue
            if text.startswith("END COMPONENTS"):
                if pending.strip():
                    fail(f"{path}:{pending_line}: unparsed component line: {pending.strip()[:100]}")
                inside = False
                break
            if not pending:
                pending_line = number
            pending += " " + text
            while ";" in pending:
                body, pending = pending.split(";", 1)
                match = statement.fullmatch(body.strip())
                if not match:
                    fail(f"{path}:{pending_line}: unparsed component line: {body.strip()[:100]}")
                components.append((re.sub(r"\\(.)", r"\1", match.group(1)), match.group(2)))
                pending_line = number
            pending = pending if pending.strip() else ""
    if header is None:
        fail(f"{path}: no COMPONENTS section")
    if inside:
        fail(f"{path}: COMPONENTS section has no end")
    if len(components) != header:
        fail(f"{path}: {len(components)} components parsed against {header} in the COMPONENTS line")
    say(f"{path}: {len(components)} components")
    return components


def synthesis_class(cell, macros):
    kind = macros[cell]["class"]
    if kind == "BLOCK":
        return "srams"
    if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE ANTENNACELL"):
        return None
    if re.fullmatch(r"sg13g2_s?dfrbpq_\d+", cell):
        return "registers"
    if re.fullmatch(r"sg13g2_slgcp_\d+", cell):
        return "clock_gates"
    if re.fullmatch(BUFFER, cell):
        return "synthesis_buffers"
    if TIE.fullmatch(cell):
        return "synthesis_ties"
    return "logic"


def layout_class(name, master, synthesized, synth_classes):
    """The class of a layout instance, or None where no rule takes it."""
    if name in synthesized:
        if family(master) != family(synthesized[name]):
            return None
        return synth_classes[name]
    for key, name_rule, master_rule in FLOW_RULES:
        if name_rule.fullmatch(name) and master_rule.fullmatch(master):
            return key
    match = SPARE.fullmatch(name)
    if match:
        stem = re.sub(r"_\d$", "", match.group(1))
        wanted = "sg13g2_dfrbpq" if stem == "flop" else f"sg13g2_{stem}"
        return "spare_cells" if family(master) == wanted else None
    match = FLOW_TIE_NAME.fullmatch(name)
    if TIE.fullmatch(master) and match and match.group(1) in synthesized:
        return "tie_cells"
    return None


# Buffer and tie classes whose chains are followed to the pins they serve, and what those pins are
CHAINS = ("hold", "rebuffer", "slew_load_fanout", "port_buffers", "tie_cells")
LOAD_GROUPS = ("reset pins", "scan enable pins", "scan inputs only", "SRAM inputs", "register data",
               "output ports", "other logic")


def read_connections(path):
    """Cells and pin nets of a flat layout netlist, and the nets that reach an output port."""
    text = open(need(path)).read()
    head = text.find(");")
    if not text.lstrip().startswith(("module", "//")) or head < 0:
        fail(f"{path}: no module header")
    outputs = set()
    port_nets = set()
    instances = {}
    instance = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
    for statement in text[head + 2:].split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("input", "inout", "wire", "endmodule"):
            continue
        if words[0] == "output":
            outputs.update(word.strip(",") for word in words[1:] if not word.startswith("["))
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not match:
                fail(f"{path}: unparsed assignment: {statement[:100]}")
            if re.sub(r"\[\d+\]$", "", match.group(1)) in outputs:
                port_nets.add(match.group(2).lstrip("\\"))
            continue
        match = instance.fullmatch(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:100]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins, re.S):
            connections[pin] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, connections)
    for cell, connections in instances.values():
        for nets in connections.values():
            port_nets.update(net for net in nets if re.sub(r"\[\d+\]$", "", net) in outputs)
    say(f"{path}: {len(instances)} instances")
    return instances, port_nets


def load_groups(path, classes, macros):
    """For each buffer class, its instances by the pins that their chains end on."""
    instances, port_nets = read_connections(path)
    missing = [name for name in instances if name not in classes]
    if missing:
        fail(f"{path}: {len(missing)} instances not in the layout's DEF, first {missing[0]}")
    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        if cell not in macros:
            fail(f"{path}: cell {cell} of {name} has no LEF macro")
        for pin, nets in connections.items():
            if pin not in macros[cell]["outputs"]:
                for net in nets:
                    loads[net].append((name, pin))

    def ends(name, seen):
        cell, connections = instances[name]
        found = set()
        for pin, nets in connections.items():
            if pin not in macros[cell]["outputs"]:
                continue
            for net in nets:
                if net in port_nets:
                    found.add(("port", ""))
                for load, load_pin in loads[net]:
                    if classes[load] in CHAINS and load not in seen:
                        seen.add(load)
                        found |= ends(load, seen)
                    elif classes[load] not in CHAINS:
                        found.add((load, load_pin))
        return found

    groups = defaultdict(Counter)
    for name in instances:
        if classes[name] not in CHAINS:
            continue
        pins = ends(name, {name})
        kinds = set()
        for load, pin in pins:
            if load == "port":
                kinds.add("port")
            elif macros[instances[load][0]]["class"] == "BLOCK":
                kinds.add("sram")
            else:
                kinds.add(pin if pin in ("RESET_B", "SCE", "SCD", "D") else "logic")
        if kinds == {"RESET_B"}:
            group = "reset pins"
        elif kinds == {"SCE"}:
            group = "scan enable pins"
        elif kinds == {"SCD"}:
            group = "scan inputs only"
        elif "sram" in kinds:
            group = "SRAM inputs"
        elif kinds and kinds <= {"D", "SCD"}:
            group = "register data"
        elif "port" in kinds:
            group = "output ports"
        else:
            group = "other logic"
        groups[classes[name]][group] += 1
    return groups


def expected_count(text):
    """LABEL=FILE:KEY, the key read from a JSON report."""
    label, _, source = text.partition("=")
    path, _, key = source.rpartition(":")
    if not label or not path or not key:
        fail(f"--expect {text}: give LABEL=FILE:KEY")
    with open(need(path)) as handle:
        report = json.load(handle)
    if key not in report:
        fail(f"{path}: no figure {key}")
    return label, int(report[key]), f"{os.path.basename(path)} {key}"


def main():
    parser = argparse.ArgumentParser(description="Count the instances of each class at each stage.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--synth-counts", help="synthesis counts table (instances, memories)")
    parser.add_argument("--stage", action="append", default=[], help="LABEL=DEF, in table order")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' classes and sizes")
    parser.add_argument("--expect", action="append", default=[], help="LABEL=REPORT.json:KEY, the standard-cell count")
    parser.add_argument("--loads", help="LABEL=NETLIST, a layout's netlist whose buffer chains are followed to their loads")
    parser.add_argument("--loads-tsv", help="TSV of the buffer classes by the pins they serve")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--masters", required=True, help="TSV of the counts by class and master")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    stages = []
    for text in args.stage:
        label, _, path = text.partition("=")
        if not label or not path or label == "synthesized":
            fail(f"--stage {text}: give LABEL=DEF with a label other than synthesized")
        stages.append((label, need(path)))
    expected = dict((label, (value, source)) for label, value, source in map(expected_count, args.expect))
    for label in expected:
        if label != "synthesized" and label not in [stage for stage, _ in stages]:
            fail(f"--expect names no stage {label}")
    loads_label, _, loads_path = (args.loads or "").partition("=")
    if args.loads and (loads_label not in [stage for stage, _ in stages] or not args.loads_tsv):
        fail(f"--loads {args.loads}: give a stage's LABEL=NETLIST, and --loads-tsv")

    # Classify the synthesized netlist
    synthesized = read_netlist(args.netlist)
    unknown = sorted({cell for cell in synthesized.values() if cell not in macros})
    if unknown:
        fail(f"{args.netlist}: cells without a LEF macro: {' '.join(unknown[:10])}")
    synth_classes = {}
    for name, cell in synthesized.items():
        key = synthesis_class(cell, macros)
        if key is None:
            fail(f"{args.netlist}: no class for {name} ({cell})")
        synth_classes[name] = key
    counts = {"synthesized": Counter(synth_classes.values())}
    areas = {"synthesized": defaultdict(float)}
    by_master = defaultdict(Counter)
    for name, cell in synthesized.items():
        areas["synthesized"][synth_classes[name]] += macros[cell]["area"]
        by_master[(synth_classes[name], cell)]["synthesized"] += 1
    synth_standard = sum(counts["synthesized"][key] for key in STANDARD)
    if synth_standard + counts["synthesized"]["srams"] != len(synthesized):
        fail(f"synthesized classes add up to {synth_standard + counts['synthesized']['srams']}, not {len(synthesized)}")
    if args.synth_counts:
        table = {}
        with open(need(args.synth_counts)) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if len(words) == 2 and not line.startswith("#"):
                    table[words[0]] = words[1]
        for key in ("instances", "memories"):
            if key not in table:
                fail(f"{args.synth_counts}: no figure {key}")
        if int(table["instances"]) != len(synthesized) or int(table["memories"]) != counts["synthesized"]["srams"]:
            fail(f"{args.synth_counts}: {table['instances']} instances and {table['memories']} memories, "
                 f"the netlist holds {len(synthesized)} and {counts['synthesized']['srams']}")
        say(f"synthesized: {synth_standard} standard cells and {counts['synthesized']['srams']} SRAMs, "
            f"as in {os.path.basename(args.synth_counts)}")
    if "synthesized" in expected and expected["synthesized"][0] != synth_standard:
        fail(f"synthesized: {synth_standard} standard cells, {expected['synthesized'][1]} gives {expected['synthesized'][0]}")

    # Classify each layout
    synth_standard_names = {name for name, key in synth_classes.items() if key != "srams"}
    for label, path in stages:
        components = read_components(path)
        names = Counter(name for name, _ in components)
        twice = [name for name, count in names.items() if count > 1]
        if twice:
            fail(f"{path}: {len(twice)} names appear twice, first {twice[0]}")
        unknown = sorted({master for _, master in components if master not in macros})
        if unknown:
            fail(f"{path}: masters without a LEF macro: {' '.join(unknown[:10])}")
        count = Counter()
        area = defaultdict(float)
        classes = {}
        unclassified = []
        wrong_lef = []
        lef_standard = 0
        for name, master in components:
            key = layout_class(name, master, synthesized, synth_classes)
            if key is None:
                unclassified.append(f"{name} ({master})")
                continue
            lef_class = macros[master]["class"]
            allowed = LEF_CLASSES.get(key, ("CORE",))
            if lef_class not in allowed:
                wrong_lef.append(f"{name} ({master}, {lef_class}) in {key}")
            if lef_class.startswith("CORE") and lef_class != "CORE SPACER":
                lef_standard += 1
            classes[name] = key
            count[key] += 1
            area[key] += macros[master]["area"]
            by_master[(key, master)][label] += 1
        if unclassified:
            for item in unclassified[:10]:
                say(f"{label}: no class for {item}")
            fail(f"{path}: {len(unclassified)} instances that no rule classifies")
        if wrong_lef:
            fail(f"{path}: {len(wrong_lef)} instances of the wrong LEF class, first {wrong_lef[0]}")
        kept = {name for name, _ in components} & synth_standard_names
        removed = Counter(synthesized[name] for name in synth_standard_names - kept)
        count["removed"] = sum(removed.values())
        for cell, number in removed.items():
            by_master[("removed", cell)][label] += number
        standard = sum(count[key] for key in STANDARD)
        kept_count = sum(count[key] for key in STANDARD if KINDS[key] == "synthesis")
        added = standard - kept_count
        if standard != lef_standard:
            fail(f"{path}: classes give {standard} standard cells, the LEF classes {lef_standard}")
        if kept_count != len(kept) or kept_count + count["removed"] != synth_standard:
            fail(f"{path}: {kept_count} kept and {count['removed']} removed cells, not the {synth_standard} synthesized")
        if label in expected and expected[label][0] != standard:
            fail(f"{label}: {standard} standard cells, {expected[label][1]} gives {expected[label][0]}")
        note = f", as {expected[label][1]} gives" if label in expected else ""
        say(f"{label}: {standard} standard cells = {synth_standard} synthesized - {count['removed']} removed "
            f"+ {added} added{note}")
        counts[label] = count
        areas[label] = area

        # Follow the buffer chains of one layout to their loads
        if args.loads and label == loads_label:
            groups = load_groups(need(loads_path), classes, macros)
            with open(args.loads_tsv, "w") as handle:
                handle.write("\t".join(["class"] + [group.replace(" ", "_") for group in LOAD_GROUPS] + ["total"]) + "\n")
                for key in CHAINS:
                    if sum(groups[key].values()) != count[key]:
                        fail(f"{loads_path}: {sum(groups[key].values())} of the {count[key]} {key} instances in the netlist")
                    handle.write("\t".join([key] + [str(groups[key][group]) for group in LOAD_GROUPS]
                                           + [str(count[key])]) + "\n")
                    served = ", ".join(f"{groups[key][group]} {group}" for group in LOAD_GROUPS if groups[key][group])
                    say(f"{label}: {key} by the pins they serve: {served}")

    # Write the tables
    # Standard-cell classes, their sums, the other instances, then the removed cells as a note
    labels = ["synthesized"] + [label for label, _ in stages]

    def table_row(key, title, members, with_area=True):
        values = [sum(counts[label][member] for member in members) for label in labels]
        row_areas = [sum(areas[label][member] for member in members) if with_area else None for label in labels]
        return key, title, values, row_areas

    rows = [table_row(key, TITLES[key], [key]) for key in STANDARD]
    rows.append(table_row("from_synthesis", "From synthesis", [key for key in STANDARD if KINDS[key] == "synthesis"]))
    rows.append(table_row("added", "Added by the flow", [key for key in STANDARD if KINDS[key] == "flow"]))
    rows.append(table_row("standard_cells", "Standard cells", STANDARD))
    rows += [table_row(key, TITLES[key], [key]) for key, _, kind in CLASSES if kind == "other"]
    rows.append(table_row("all", "All instances", [key for key, _, kind in CLASSES if kind != "removed"]))
    rows.append(table_row("removed", TITLES["removed"], ["removed"], with_area=False))
    with open(args.tsv, "w") as handle:
        handle.write("\t".join(["class", "title"] + labels + [f"{label}_area_um2" for label in labels]) + "\n")
        for key, title, values, row_areas in rows:
            handle.write("\t".join([key, plain(title)] + [str(value) for value in values]
                                   + ["" if value is None else f"{value:.1f}" for value in row_areas]) + "\n")
    with open(args.masters, "w") as handle:
        handle.write("\t".join(["class", "master"] + labels) + "\n")
        order = {key: index for index, (key, _, _) in enumerate(CLASSES)}
        for (key, master), values in sorted(by_master.items(), key=lambda item: (order[item[0][0]], item[0][1])):
            handle.write("\t".join([key, master] + [str(values[label]) for label in labels]) + "\n")
    last = labels[-1]
    header = ["class"] + [label.replace("_", " ") for label in labels] + [f"{last.replace('_', ' ')}, um2"]
    table = [header]
    for key, title, values, row_areas in rows:
        if all(value == 0 for value in values):
            continue
        area_text = "" if row_areas[-1] is None else f"{row_areas[-1]:,.0f}"
        table.append([title] + [f"{value:,}" for value in values] + [area_text])
    with open(args.rst, "w") as handle:
        handle.write(".. list-table:: Instances by class (``make instance-classes``)\n   :header-rows: 1\n\n")
        for row in table:
            handle.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                handle.write(f"     - {cell}\n")
    say(f"wrote {args.tsv}, {args.masters} and {args.rst}")
    width = max(len(plain(row[0])) for row in table)
    for row in table:
        print(f"  {plain(row[0]):<{width}}  " + "  ".join(f"{cell:>11}" for cell in row[1:]), flush=True)


if __name__ == "__main__":
    main()
