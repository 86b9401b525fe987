#!/usr/bin/env python3
"""Fan-in cones that a functional ECO copies from the patched synthesis into the routed top."""

import argparse
import re
import json
import os
import subprocess
import sys

SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL")


class EcoError(Exception):
    pass


def is_sequential(cell_type):
    return cell_type.startswith(SEQUENTIAL)


def is_clock_gate(cell_type):
    return cell_type.startswith("ICG")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and not name.startswith("$"):
                    self.names.setdefault(bit, (name, index, len(net["bits"])))
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise EcoError(f"cell {name} of type {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin, index, len(bits))
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin, index, len(bits)))

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if is_sequential(cell_type):
            return "sequential"
        if "_ASAP7_75t_" in cell_type:
            return "combinational"
        return "macro"

    def leaf(self, bit):
        """Name of a cone's leaf as the other netlist and the database know it, or None."""
        if bit in ("0", "1", "x", "z"):
            return ("constant", bit)
        source = self.driver.get(bit)
        if source is None:
            raise EcoError(f"bit {bit} has no driver")
        if source[0] == "port":
            return ("port", source[1], source[2])
        _, name, pin, index, width = source
        if self.kind(name) == "combinational":
            return None
        pin_name = pin if width == 1 else f"{pin}[{index}]"
        return ("pin", name, pin_name)

    def cone_cells(self, bits):
        """Combinational cells between bits and their leaves."""
        found = []
        seen = set()
        stack = list(bits)
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            if self.leaf(bit) is not None:
                continue
            name = self.driver[bit][1]
            if name in seen:
                continue
            seen.add(name)
            found.append(name)
            cell = self.cells[name]
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    stack.extend(pin_bits)
        return found


def dump(verilog, json_path, libs, top):
    commands = [f"read_liberty -lib {lib}" for lib in libs]
    commands += [f"read_verilog {verilog}", f"hierarchy -top {top}", f"write_json {json_path}"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise EcoError(f"yosys could not read {verilog}:\n{result.stderr[-2000:]}")


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def db_name(name):
    """An instance name as the database keeps it, with the brackets of flattened names escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for pin directions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--endpoint", action="append", default=[],
                        help="CELL/PIN of the patched netlist whose fan-in changed; * matches any text")
    parser.add_argument("--work", required=True, help="folder for the JSON netlists")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    old_json = os.path.join(args.work, "old.json")
    new_json = os.path.join(args.work, "new.json")
    dump(args.old, old_json, args.lib, args.top)
    dump(args.new, new_json, args.lib, args.top)
    old = Netlist(old_json, args.top)
    new = Netlist(new_json, args.top)

    # new registers and clock gates
    new_sequential = sorted(name for name, cell in new.cells.items()
                            if new.kind(name) == "sequential" and not is_clock_gate(cell["type"])
                            and name not in old.cells)
    new_gates = []
    for name, cell in new.cells.items():
        if is_clock_gate(cell["type"]):
            gclk = cell["connections"]["GCLK"][0]
            gated = [load[1] for load in new.loads.get(gclk, []) if load[0] == "cell"]
            if gated and all(flop in new_sequential for flop in gated):
                new_gates.append(name)
    new_gates.sort()

    # changed endpoints: the data inputs named in the ECO's settings, and those of the new cells
    changed = []
    for pattern in args.endpoint:
        cell_pattern, pin = pattern.rsplit("/", 1)
        expression = re.compile(".*".join(re.escape(part) for part in cell_pattern.split("*")) + "$")
        names = sorted(name for name in new.cells if expression.match(name))
        if not names:
            raise EcoError(f"endpoint {pattern} matches no cell of the patched netlist")
        for name in names:
            if name not in old.cells:
                raise EcoError(f"endpoint {name} is not in the frozen netlist")
            bits = new.cells[name]["connections"].get(pin)
            if bits is None or len(bits) != 1:
                raise EcoError(f"endpoint {name}/{pin} is not a one-bit pin")
            changed.append((name, pin, bits[0], "changed"))
    for name in new_sequential:
        changed.append((name, "D", new.cells[name]["connections"]["D"][0], "new"))
    for name in new_gates:
        changed.append((name, "ENA", new.cells[name]["connections"]["ENA"][0], "new"))

    cone = new.cone_cells([bit for _, _, bit, _ in changed])
    bits = set()
    for name in cone:
        for pin_bits in new.cells[name]["connections"].values():
            bits.update(b for b in pin_bits if isinstance(b, int))
    for name in new_sequential + new_gates:
        for pin_bits in new.cells[name]["connections"].values():
            bits.update(b for b in pin_bits if isinstance(b, int))
    for _, _, bit, _ in changed:
        bits.add(bit)

    def clock_siblings(bit):
        loads = [load[1] for load in new.loads.get(bit, []) if load[0] == "cell"]
        return sorted(name for name in loads
                      if new.kind(name) == "sequential" and not is_clock_gate(new.cells[name]["type"])
                      and name in old.cells)

    with open(args.out, "w") as out:
        out.write(f"# Written by flow/scripts/eco_cones.py from {args.old} and {args.new}; do not edit.\n")
        out.write("# changed endpoints: instance, pin, net, how\n")
        out.write("set eco_endpoints {\n")
        for name, pin, bit, how in changed:
            out.write(f"  {{{tcl_word(db_name(name))} {pin} n{bit} {how}}}\n")
        out.write("}\n")
        out.write("# leaves of the cones in the frozen design: net, kind, instance or port, pin\n")
        out.write("set eco_leaves {\n")
        for bit in sorted(b for b in bits if isinstance(b, int)):
            leaf = new.leaf(bit)
            if leaf is None:
                continue
            if leaf[0] == "pin" and (leaf[1] in new_sequential or leaf[1] in new_gates):
                continue
            if leaf[0] == "port":
                width = len(new.ports[leaf[1]]["bits"])
                port = leaf[1] if width == 1 else f"{leaf[1]}[{leaf[2]}]"
                out.write(f"  {{n{bit} port {tcl_word(port)} {{}}}}\n")
            elif leaf[0] == "pin":
                out.write(f"  {{n{bit} pin {tcl_word(db_name(leaf[1]))} {leaf[2]}}}\n")
        out.write("}\n")
        out.write("# combinational cells to copy: name, master, pin and net pairs\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            cell = new.cells[name]
            pins = []
            for pin, pin_bits in sorted(cell["connections"].items()):
                bit = pin_bits[0]
                pins += [pin, f"n{bit}" if isinstance(bit, int) else f"const{bit}"]
            out.write(f"  {{{tcl_word(name)} {cell['type']} {tcl_list(pins)}}}\n")
        out.write("}\n")
        out.write("# new registers and clock gates: name, master, pin and net pairs, clock siblings\n")
        out.write("set eco_sequential {\n")
        for name in sorted(new_sequential) + sorted(new_gates):
            cell = new.cells[name]
            pins = []
            clock_bit = None
            for pin, pin_bits in sorted(cell["connections"].items()):
                bit = pin_bits[0]
                if pin == "CLK":
                    clock_bit = bit
                pins += [pin, f"n{bit}" if isinstance(bit, int) else f"const{bit}"]
            siblings = clock_siblings(clock_bit) if clock_bit is not None else []
            clock_source = new.leaf(clock_bit) if clock_bit is not None else None
            if clock_source and clock_source[0] == "pin" and clock_source[1] in new_gates:
                siblings = []
            elif not siblings:
                raise EcoError(f"new register {name} shares its clock net with no register of the frozen design")
            out.write(f"  {{{tcl_word(db_name(name))} {cell['type']} {tcl_list(pins)} {tcl_list(tcl_word(db_name(s)) for s in siblings)}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(changed)} changed endpoints, {len(cone)} cells in their cones, "
          f"{len(new_sequential)} new registers, {len(new_gates)} new clock gates")
    for name, pin, bit, how in changed:
        print(f"  {how:8s} {name}/{pin}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
