#!/usr/bin/env python3
"""Timing model of the top against flat timing of its netlists, port by port."""

import argparse
import re
import sys

NAME = "handoff-liberty"
LOAD_FF = 5.0

GROUPS = (
    ("samples", "input", re.compile(r"^adc_")),
    ("decisions", "output", re.compile(r"^dec_")),
    ("register port in", "input", re.compile(r"^cfg_(req|we|addr|wdata)")),
    ("register port out", "output", re.compile(r"^cfg_(ack|rdata)")),
)


class CheckError(Exception):
    pass


# Liberty reader: groups, simple and complex attributes

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield string[1:-1]
        elif symbol:
            yield symbol
        elif word and word != "\\":
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(stream) and stream[index + 1] == ":":
            end = stream.index(";", index)
            stack[-1].attributes[token] = " ".join(stream[index + 2:end])
            index = end + 1
            continue
        if index + 1 < len(stream) and stream[index + 1] == "(":
            close = stream.index(")", index)
            args = [word for word in stream[index + 2:close] if word != ","]
            index = close + 1
            if index < len(stream) and stream[index] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                if index < len(stream) and stream[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table_value(group, load):
    values = numbers(group.attributes["values"][0])
    if "index_1" not in group.attributes:
        return values[0]
    axis = numbers(group.attributes["index_1"][0])
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(i for i in range(len(axis) - 1) if axis[i] <= load)
    fraction = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def model_arcs(path, cell_name):
    with open(path) as library:
        root = parse(library.read())
    libraries = [group for group in root.children if group.kind == "library"]
    if not libraries:
        raise CheckError(f"{path} holds no library")
    cells = [group for group in libraries[0].children if group.kind == "cell" and group.args == [cell_name]]
    if not cells:
        raise CheckError(f"{path} has no cell {cell_name}")

    arcs = {}

    def visit(group):
        for child in group.children:
            if child.kind == "pin":
                for timing in (item for item in child.children if item.kind == "timing"):
                    kind = timing.attributes.get("timing_type", "")
                    clock = timing.attributes.get("related_pin", "")
                    for table in timing.children:
                        edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                                "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                        if edge:
                            arcs[(child.args[0], clock, kind, edge)] = table_value(table, LOAD_FF)
            elif child.kind == "bus":
                visit(child)

    visit(cells[0])
    return arcs


def read_flat(path):
    figures = []
    derated = []
    corner = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["corner"]:
                corner = words[1]
            elif words[:1] in (["input"], ["output"]) and len(words) == 6:
                figures.append((words[0], words[1], words[2], words[3], float(words[4]), float(words[5])))
            elif words[:1] == ["derated"] and len(words) == 6:
                derated.append((words[1], words[2], float(words[4]), float(words[5])))
            elif words[:1] == ["unconstrained"]:
                raise CheckError(f"{path}: no flat path at {words[1]} ({words[2]})")
    if not figures:
        raise CheckError(f"{path} holds no port figures")
    return corner, figures, derated


def group_of(direction, port):
    return next((label for label, kind, pattern in GROUPS if kind == direction and pattern.match(port)), None)


def derate_shares(figures, derated):
    """Change of each group's worst figure when the block's 5% derates are applied."""
    worst = {}
    for direction, port, clock, edge, late, early in figures:
        group = group_of(direction, port)
        if group is None:
            continue
        # The worst input has the largest margins, the worst output the latest and earliest arrival.
        low = -early if direction == "input" else early
        if group not in worst:
            worst[group] = [late, low]
        else:
            worst[group] = [max(worst[group][0], late), min(worst[group][1], low)]
    shares = {}
    for direction, port, late, early in derated:
        group = group_of(direction, port)
        if group in worst:
            base_late, base_low = worst[group]
            shares[(group, 0)] = late - base_late
            shares[(group, 1)] = early - (-base_low if direction == "input" else base_low)
    return shares


def compare(arguments):
    corner, flat, derated = read_flat(arguments.flat)
    arcs = model_arcs(arguments.liberty, arguments.cell)
    early_arcs = model_arcs(arguments.early_liberty, arguments.cell)

    # Differences are model less flat, so a positive setup or hold difference is pessimistic.
    rows = {}
    missing = []
    for direction, port, clock, edge, late, early in flat:
        group = group_of(direction, port)
        if group is None:
            continue
        if direction == "input":
            pairs = (("setup", "setup_rising", late, arcs), ("hold", "hold_rising", early, arcs))
        else:
            pairs = (("clock to output, latest", "rising_edge", late, arcs),
                     ("clock to output, earliest", "rising_edge", early, early_arcs))
        for figure, kind, flat_value, view in pairs:
            key = (port, clock, kind, edge)
            if key not in view:
                missing.append(f"{port} {kind} {edge}")
                continue
            difference = view[key] - flat_value
            row = rows.setdefault((group, figure), {"count": 0, "worst": None, "model": None, "flat": None,
                                                   "port": None, "low": None, "high": None})
            row["count"] += 1
            row["low"] = difference if row["low"] is None else min(row["low"], difference)
            row["high"] = difference if row["high"] is None else max(row["high"], difference)
            if row["worst"] is None or abs(difference) > abs(row["worst"]):
                row.update(worst=difference, model=view[key], flat=flat_value, port=f"{port} {edge}")

    print(f"{arguments.liberty} and {arguments.early_liberty} against flat timing at {corner}, "
          f"outputs at {LOAD_FF:.0f} fF")
    header = f"{'ports':<18} {'figure':<26} {'arcs':>5} {'model ps':>9} {'flat ps':>9} {'worst ps':>9} {'range ps':>17}  worst port"
    print(header)
    print("-" * len(header))
    failures = []
    for (group, figure), row in rows.items():
        print(f"{group:<18} {figure:<26} {row['count']:5d} {row['model']:9.1f} {row['flat']:9.1f} {row['worst']:+9.1f} "
              f"{row['low']:+8.1f} {row['high']:+8.1f}  {row['port']}")
        if abs(row["worst"]) > arguments.tolerance:
            failures.append(f"{group} {figure} differs by {row['worst']:+.1f} ps at {row['port']}")
    for label, kind, pattern in GROUPS:
        if not any(group == label for group, _ in rows):
            failures.append(f"no {label} compared")
    if missing:
        failures.append(f"{len(missing)} arcs missing from the model, such as {', '.join(missing[:3])}")

    shares = derate_shares(flat, derated)
    if shares:
        print()
        print("change under the block's 5% derates, which the model leaves out (not judged):")
        for label, kind, _ in GROUPS:
            names = ("setup", "hold") if kind == "input" else ("latest", "earliest")
            parts = [f"{names[index]} {shares[(label, index)]:+.1f} ps" for index in (0, 1) if (label, index) in shares]
            print(f"  {label:<18} {', '.join(parts)}")

    if arguments.table:
        with open(arguments.table, "w") as out:
            for (group, figure), row in rows.items():
                out.write(f"{corner}\t{group}\t{figure}\t{row['count']}\t{row['model']:.1f}\t{row['flat']:.1f}\t"
                          f"{row['worst']:+.1f}\t{row['low']:+.1f}\t{row['high']:+.1f}\t{row['port']}\n")
            for (group, index), value in shares.items():
                out.write(f"{corner}\t{group}\tderate {index}\t{value:+.1f}\n")

    print()
    for failure in failures[1:]:
        print(f"  also: {failure}")
    if failures:
        print(f"FAIL {NAME}: {failures[0]}")
        return 1
    print(f"PASS {NAME}: within {arguments.tolerance:.1f} ps at {corner}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--early-liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--cell", default="romansh_eq")
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--table")
    arguments = parser.parse_args()
    try:
        return compare(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
