#!/usr/bin/env python3
"""Pins, supply pins and blockages of the top's LEF against the ports of the interface document."""

import argparse
import re
import sys

NAME = "handoff-pins"
CELL = "romansh_eq"
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")
BUMP_LAYER = "M9"
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}


class CheckError(Exception):
    pass


def interface_ports(path):
    """Rows of the list-table in section "Top ports": name, direction, width, edge."""
    with open(path) as document:
        text = document.read()
    section = re.search(r"^Top ports\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path} has no section 'Top ports'")
    table = section.group(1)
    rows = re.findall(r"^   \* - (.*?)(?=^   \* - |\Z)", table, re.S | re.M)
    ports = {}
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s+- ", "- " + row.strip())]
        cells = [re.sub(r"^- ", "", cell) for cell in cells]
        if len(cells) < 4:
            raise CheckError(f"{path}: short row in 'Top ports': {cells}")
        name = cells[0].strip("`")
        ports[name] = {"direction": cells[1], "width": int(cells[2]), "edge": cells[3]}
    if not ports:
        raise CheckError(f"{path}: no rows in 'Top ports'")
    return ports


def read_lef(path):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {CELL}\n(.*?)^END {CELL}", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no macro {CELL}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    if not size:
        raise CheckError(f"{path}: {CELL} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    blockages = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                blockages.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return float(size.group(1)), float(size.group(2)), pins, blockages


def edges_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    found = set()
    if abs(y1) < 1e-6:
        found.add("south")
    if abs(y2 - height) < 1e-6:
        found.add("north")
    if abs(x1) < 1e-6:
        found.add("west")
    if abs(x2 - width) < 1e-6:
        found.add("east")
    return found


def check(arguments):
    ports = interface_ports(arguments.interface)
    width, height, pins, blockages = read_lef(arguments.lef)
    failures = []
    counts = {}

    # signal pins by edge
    expected = set()
    for port, row in ports.items():
        bits = [port] if row["width"] == 1 else [f"{port}[{bit}]" for bit in range(row["width"])]
        for bit in bits:
            expected.add(bit)
            pin = pins.get(bit)
            if pin is None:
                failures.append(f"{bit} missing from the LEF")
                continue
            if pin["direction"] != DIRECTIONS.get(row["direction"]):
                failures.append(f"{bit} is {pin['direction']}, the interface says {row['direction']}")
            if not pin["shapes"]:
                failures.append(f"{bit} has no shape")
                continue
            for shape in pin["shapes"]:
                sides = edges_of(shape, width, height)
                if sides != {row["edge"]}:
                    where = " and ".join(sorted(sides)) or "no"
                    failures.append(f"{bit} on the {where} edge, the interface names {row['edge']}")
                    break
            else:
                counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    extra = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and name not in expected)
    if extra:
        failures.append(f"{len(extra)} pins that the interface does not list, such as {', '.join(extra[:3])}")

    # supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            failures.append(f"no {net} pin with USE {use}")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                failures.append(f"{net} has no strap on {layer}")
        straps = [shape for shape in pin["shapes"] if shape[0] == BUMP_LAYER]
        full = [shape for shape in straps if shape[2] <= 1e-6 and abs(shape[4] - height) < 1e-6]
        print(f"{net}: {len(pin['shapes'])} straps on {', '.join(sorted(layers))}, "
              f"{len(full)} of them on {BUMP_LAYER} across the whole outline")
        if not full:
            failures.append(f"{net} has no {BUMP_LAYER} strap across the outline")

    # blockages
    for layer in SIGNAL_LAYERS:
        rects = blockages.get(layer, [])
        if not any(x1 <= 1e-6 and y1 <= 1e-6 and x2 >= width - 1e-6 and y2 >= height - 1e-6 for x1, y1, x2, y2 in rects):
            failures.append(f"{layer} is not blocked over the whole outline")
    for layer in SUPPLY_LAYERS:
        if layer in blockages:
            failures.append(f"{layer} carries a blockage over the supply straps")

    print(f"{arguments.lef}: {CELL} {width} by {height} um, {len(expected)} signal pins in the interface")
    print("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))
    for failure in failures[1:10]:
        print(f"  also: {failure}")
    if failures:
        print(f"FAIL {NAME}: {failures[0]}")
        return 1
    print(f"PASS {NAME}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
