#!/usr/bin/env python3
# SRAM timing checks of the timed run's SDF, per bus

import argparse
import os
import re
import sys

SRAM_PREFIX = "RM_IHPSG13_"
CHECK_KINDS = ("SETUP", "HOLD", "SETUPHOLD", "WIDTH", "PERIOD")
IDENTIFIER = re.compile(r"^!?[A-Za-z_]\w*$")


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def split_arguments(text):
    arguments, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            arguments.append(text[start:index].strip())
            start = index + 1
    arguments.append(text[start:].strip())
    return arguments


# Split an event of a specify block into edge, port and condition
def model_event(text, where):
    event, _, condition = text.partition("&&&")
    match = re.fullmatch(r"\s*(posedge|negedge)\s+(\w+)\s*", event)
    if not match:
        raise Failure(f"{where}: cannot read the event '{text}'")
    condition = condition.strip() or None
    if condition and not IDENTIFIER.match(condition):
        raise Failure(f"{where}: the condition '{condition}' is not a single net")
    return match.group(1), match.group(2), condition


# Read the timing checks of each model's specify block
# Each check is keyed by data edge, data port, reference edge and reference port, which is how
# an SDF entry is matched to it, and keeps the model's own conditions.
def model_checks(paths, prefix=SRAM_PREFIX):
    models = {}
    for path in paths:
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", read(path), re.M | re.S):
            if not name.startswith(prefix):
                continue
            checks = {}
            for block in re.findall(r"\bspecify\b(.*?)\bendspecify\b", body, re.S):
                for task, arguments in re.findall(r"\$(\w+)\s*\((.*?)\)\s*;", block, re.S):
                    where = f"{path}: {name}: ${task}"
                    arguments = split_arguments(arguments)
                    if task == "setuphold":
                        reference, data = model_event(arguments[0], where), model_event(arguments[1], where)
                        kinds = ("SETUP", "HOLD")
                    elif task in ("width", "period"):
                        reference, data = model_event(arguments[0], where), None
                        kinds = (task.upper(),)
                    else:
                        raise Failure(f"{where} is a check that this script does not map")
                    key = (data[:2] if data else None, reference[:2])
                    if key in checks:
                        raise Failure(f"{where}: two checks on {key}")
                    checks[key] = {"kinds": kinds, "data": data, "reference": reference}
            models[name] = checks
    return models


def sdf_tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def sdf_tree(tokens):
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failure("unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise Failure("unbalanced parentheses")
    return stack[0]


# Read a port of an SDF check: (COND expr (edge port)), (edge port) or port
def sdf_port(node):
    condition = None
    if isinstance(node, list) and node and node[0] == "COND":
        condition = " ".join(part for part in node[1:-1] if isinstance(part, str))
        node = node[-1]
    if isinstance(node, list) and len(node) == 2 and node[0] in ("posedge", "negedge"):
        edge, port = node
    elif isinstance(node, str):
        edge, port = None, node
    else:
        raise Failure(f"cannot read the port {node}")
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
    if not match:
        raise Failure(f"cannot read the port name {port}")
    return edge, match.group(1), match.group(2), condition


def sdf_value(node):
    if not isinstance(node, list) or len(node) != 1:
        raise Failure(f"cannot read the value {node}")
    fields = node[0].split(":")
    if len(fields) not in (1, 3):
        raise Failure(f"cannot read the value {node[0]}")
    return [float(field) for field in fields]


def format_event(edge, port, condition):
    event = f"({edge} {port})"
    return f"(COND {condition} {event})" if condition else event


def format_value(value):
    return "(" + ":".join(f"{field:.4f}" for field in value) + ")"


# Merge one SRAM instance's checks into the model's checks, with the worst bit of each bus
def merge_checks(cell, instance, lines, checks, spreads):
    values = {}
    for line in lines:
        tree = sdf_tree(sdf_tokens(line))
        if len(tree) != 1 or not tree[0] or tree[0][0] not in CHECK_KINDS:
            raise Failure(f"{instance}: cannot read the check {line.strip()}")
        entry = tree[0]
        kind = entry[0]
        if kind == "WIDTH" or kind == "PERIOD":
            reference, data, limits = sdf_port(entry[1]), None, entry[2:]
        else:
            data, reference, limits = sdf_port(entry[1]), sdf_port(entry[2]), entry[3:]
        key = ((data[0], data[1]) if data else None, (reference[0], reference[1]))
        check = checks.get(key)
        if check is None or (kind != "SETUPHOLD" and kind not in check["kinds"]):
            raise Failure(f"{instance} ({cell}): the SDF check {line.strip()} matches no check of the model")
        parts = ("SETUP", "HOLD") if kind == "SETUPHOLD" else (kind,)
        if len(limits) != len(parts):
            raise Failure(f"{instance}: {len(limits)} values in {line.strip()}")
        for part, limit in zip(parts, limits):
            value = sdf_value(limit)
            values.setdefault((key, part), []).append(value)

    merged = []
    for key, check in checks.items():
        for part in check["kinds"]:
            found = values.get((key, part))
            if not found:
                raise Failure(f"{instance} ({cell}): the model's {part} check on {key} has no value in the SDF")
            sizes = {len(value) for value in found}
            if len(sizes) != 1:
                raise Failure(f"{instance}: values of mixed form for {part} on {key}")
            worst = [max(value[field] for value in found) for field in range(sizes.pop())]
            best = [min(value[field] for value in found) for field in range(len(worst))]
            reference = format_event(*check["reference"])
            if check["data"]:
                text = f"({part} {format_event(*check['data'])} {reference} {format_value(worst)})"
            else:
                text = f"({part} {reference} {format_value(worst)})"
            merged.append(text)
            spreads.append((instance, cell, part, check, len(found), worst, best))
    return merged


def main():
    parser = argparse.ArgumentParser(description="Write the SRAMs' timing checks of an SDF as their models name them.")
    parser.add_argument("--sdf", required=True, help="SDF with the checks per bit, as the timing tool writes it")
    parser.add_argument("--models", nargs="+", required=True, help="the SRAM models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True, help="TSV of each bus check's worst and best bit")
    args = parser.parse_args()

    try:
        models = model_checks(args.models)
        cell_pattern = re.compile(r'^\s*\(CELLTYPE\s+"(\w+)"\)')
        instance_pattern = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
        spreads = []
        cells = {}
        read_checks = 0
        written_checks = 0
        srams = 0
        print(f"timed-sdf-checks: reading {args.sdf}")
        with open(args.sdf) as source, open(args.output + ".part", "w") as output:
            cell = instance = None
            in_checks = False
            lines = []
            for line in source:
                match = cell_pattern.match(line)
                if match:
                    cell, instance = match.group(1), None
                    if cell.startswith(SRAM_PREFIX):
                        srams += 1
                elif cell and instance is None:
                    match = instance_pattern.match(line)
                    if match:
                        instance = match.group(1).replace("\\", "")
                if cell and cell.startswith(SRAM_PREFIX):
                    if cell not in models:
                        raise Failure(f"{instance}: no model of {cell} among {' '.join(args.models)}")
                    if re.match(r"^\s*\(TIMINGCHECK\s*$", line):
                        in_checks = True
                        lines = []
                        output.write(line)
                        continue
                    if in_checks:
                        if re.match(r"^\s*\)\s*$", line):
                            merged = merge_checks(cell, instance, lines, models[cell], spreads)
                            read_checks += len(lines)
                            written_checks += len(merged)
                            cells[cell] = cells.get(cell, 0) + 1
                            for text in merged:
                                output.write(f"    {text}\n")
                            output.write(line)
                            in_checks = False
                        else:
                            lines.append(line)
                        continue
                output.write(line)
        if in_checks:
            raise Failure(f"{args.sdf} ends inside the checks of {instance}")
        if not cells:
            raise Failure(f"{args.sdf} holds no SRAM with timing checks")
        if sum(cells.values()) != srams:
            raise Failure(f"{srams - sum(cells.values())} of the {srams} SRAMs in {args.sdf} have no timing checks")
    except (Failure, OSError, ValueError) as error:
        if os.path.exists(args.output + ".part"):
            os.remove(args.output + ".part")
        print(f"timed-sdf-checks: FAIL, {error}")
        sys.exit(1)

    with open(args.table, "w") as table:
        table.write("instance\tcell\tcheck\tdata\treference\tcondition\tentries\tworst_ns\tbest_ns\n")
        for instance, cell, part, check, entries, worst, best in spreads:
            data = " ".join(check["data"][:2]) if check["data"] else ""
            table.write(f"{instance}\t{cell}\t{part}\t{data}\t{' '.join(check['reference'][:2])}"
                        f"\t{check['reference'][2] or ''}\t{entries}\t{worst[len(worst) // 2]:.4f}\t{best[len(best) // 2]:.4f}\n")
    os.replace(args.output + ".part", args.output)

    for cell, count in sorted(cells.items()):
        print(f"timed-sdf-checks: {cell}: {count} instances, {len(models[cell])} checks in the model")
    widest = max(spreads, key=lambda row: row[5][len(row[5]) // 2] - row[6][len(row[6]) // 2])
    spread = widest[5][len(widest[5]) // 2] - widest[6][len(widest[6]) // 2]
    print(f"timed-sdf-checks: {read_checks} SRAM checks of the SDF written as {written_checks} on whole buses,"
          f" each with the worst of its bits")
    print(f"timed-sdf-checks: widest spread between bits {spread:.4f} ns, {widest[2]} of"
          f" {format_event(*widest[3]['data'])} on {widest[0]}")
    print(f"timed-sdf-checks: wrote {args.output} and {args.table}")


if __name__ == "__main__":
    main()
