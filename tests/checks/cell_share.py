#!/usr/bin/env python3
"""Clock-gated flop share and SLVT cell share of a structural netlist."""

import argparse
import os
import re
import sys
from collections import Counter

GATED_MIN_PCT = 90.0
SLVT_MAX_PCT = 25.0

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


class NetlistError(Exception):
    pass


# LEF masters

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                    macro["pins"][pin.split("[")[0]] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# netlist tokens and statements

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        kind = match.lastgroup
        if kind == "escaped":
            result.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment", "attribute"):
            result.append((kind, match.group()))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


def parse_range(stream):
    stream.expect("[")
    msb = int(stream.take("number"))
    stream.expect(":")
    lsb = int(stream.take("number"))
    stream.expect("]")
    return msb, lsb


class Stream:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, kind=None):
        item = self.peek()
        if item[0] is None or (kind is not None and item[0] != kind):
            raise NetlistError(f"{self.path}: expected {kind or 'more text'}, found '{item[1]}'")
        self.index += 1
        return item[1]

    def expect(self, text):
        item = self.peek()
        if item[1] != text:
            raise NetlistError(f"{self.path}: expected '{text}', found '{item[1]}'")
        self.index += 1

    def accept(self, text):
        if self.peek()[1] == text:
            self.index += 1
            return True
        return False


def parse_expression(stream):
    """Net expression as a list of parts: (name, msb, lsb), (name, None, None) or ('const', width)."""
    if stream.accept("{"):
        parts = []
        while True:
            parts.extend(parse_expression(stream))
            if stream.accept("}"):
                return parts
            stream.expect(",")
    kind, text = stream.peek()
    if kind == "number":
        stream.take()
        width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 32
        return [("const", width)]
    name = stream.take("name")
    if stream.accept("["):
        msb = int(stream.take("number"))
        lsb = msb
        if stream.accept(":"):
            lsb = int(stream.take("number"))
        stream.expect("]")
        return [(name, msb, lsb)]
    return [(name, None, None)]


def parse_netlist(path, modules):
    with open(path) as source:
        stream = Stream(tokens(source.read(), path), path)
    while stream.peek()[0] is not None:
        keyword = stream.take("name")
        if keyword != "module":
            raise NetlistError(f"{path}: '{keyword}' outside a module")
        module = Module(stream.take("name"))
        if stream.accept("("):
            while not stream.accept(")"):
                stream.take()
        stream.expect(";")
        while True:
            keyword = stream.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                stream.accept("wire")
                width = (0, 0)
                bus = False
                if stream.peek()[1] == "[":
                    width = parse_range(stream)
                    bus = True
                while True:
                    name = stream.take("name")
                    if bus:
                        module.widths[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if not stream.accept(","):
                        break
                stream.expect(";")
            elif keyword == "assign":
                left = parse_expression(stream)
                stream.expect("=")
                right = parse_expression(stream)
                stream.expect(";")
                module.assigns.append((left, right))
            else:
                if stream.accept("#"):
                    depth = 0
                    while True:
                        text = stream.take()
                        depth += text == "("
                        depth -= text == ")"
                        if depth == 0:
                            break
                name = stream.take("name")
                connections = {}
                stream.expect("(")
                while not stream.accept(")"):
                    stream.expect(".")
                    pin = stream.take("name")
                    stream.expect("(")
                    connections[pin] = [] if stream.accept(")") else parse_expression(stream)
                    if connections[pin]:
                        stream.expect(")")
                    stream.accept(",")
                stream.expect(";")
                module.instances.append((keyword, name, connections))
        if module.name in modules:
            raise NetlistError(f"{path}: module {module.name} defined twice")
        modules[module.name] = module


# connectivity of one module

class Connectivity:
    def __init__(self, module, modules, masters):
        self.module = module
        self.parent = {}
        self.driver = {}
        self.instances = {name: connections for master, name, connections in module.instances}

        for left, right in module.assigns:
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.union(a, b)

        for master, name, connections in module.instances:
            if master in modules:
                directions = modules[master].ports
            elif master in masters:
                directions = {pin: "output" if direction == "OUTPUT" else "input"
                              for pin, direction in masters[master]["pins"].items()}
            else:
                raise NetlistError(f"{module.name}: cell {master} of {name} is neither a LEF master nor a module")
            for pin, expression in connections.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} ({name})")
                if directions[pin] == "output":
                    for bit in self.bits(expression):
                        self.driver[self.find(bit)] = (master, name, pin)

    def bits(self, expression):
        result = []
        for part in expression:
            if part[0] == "const":
                result.extend([("const", None)] * part[1])
                continue
            name, msb, lsb = part
            if msb is None:
                if name in self.module.widths:
                    msb, lsb = self.module.widths[name]
                else:
                    result.append((name, None))
                    continue
            step = -1 if msb >= lsb else 1
            result.extend((name, bit) for bit in range(msb, lsb + step, step))
        return result

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b
            if a in self.driver and b not in self.driver:
                self.driver[b] = self.driver.pop(a)


class Design:
    def __init__(self, modules, masters, top):
        self.modules = modules
        self.masters = masters
        self.top = top
        self.connectivity = {}
        self.cache = {}

    def net(self, module):
        if module not in self.connectivity:
            self.connectivity[module] = Connectivity(self.modules[module], self.modules, self.masters)
        return self.connectivity[module]

    def clock_source(self, module, bit):
        """'gated', ('port', name) or a reason why the clock is neither."""
        net = self.net(module)
        if not hasattr(net, "inputs"):
            net.inputs = {net.find((name, None)): name for name, direction in self.modules[module].ports.items()
                          if direction == "input" and name not in self.modules[module].widths}
        for depth in range(256):
            root = net.find(bit)
            if root == net.find(("const", None)):
                return "constant"
            if root in net.inputs:
                return ("port", net.inputs[root])
            if root not in net.driver:
                return f"undriven net {root[0]}"
            master, name, pin = net.driver[root]
            if CLOCK_GATE.match(master):
                return "gated"
            if master in self.modules:
                return f"output of {name}"
            if not REPEATER.match(master):
                return f"{master} {name}"
            bit = net.bits(net.instances[name]["A"])[0]
        return "clock path deeper than 256 repeaters"

    def count(self, module, port_states):
        """Flop clock states and cell Vts in module and below, given its input ports' states."""
        key = (module, tuple(sorted(port_states.items())))
        if key in self.cache:
            return self.cache[key]
        flops = Counter()
        vts = Counter()
        net = self.net(module)
        for master, name, connections in self.modules[module].instances:
            if master in self.modules:
                child_states = {}
                for port, expression in connections.items():
                    bits = net.bits(expression)
                    if self.modules[master].ports.get(port) != "input" or len(bits) != 1:
                        continue
                    state = self.clock_source(module, bits[0])
                    if state == "gated":
                        state = f"gated ahead of {master}"
                    elif isinstance(state, tuple):
                        state = port_states.get(state[1], f"port {state[1]}")
                    child_states[port] = state
                child_flops, child_vts = self.count(master, child_states)
                flops.update(child_flops)
                vts.update(child_vts)
                continue
            if self.masters[master]["class"] in COUNTED_CLASSES:
                match = VT.search(master)
                vts[match.group(1) if match else f"unknown ({master})"] += 1
            if FLOP.match(master):
                if "CLK" not in connections:
                    flops[f"no clock pin ({name})"] += 1
                    continue
                state = self.clock_source(module, net.bits(connections["CLK"])[0])
                if state == "gated":
                    flops["gated here" if module == self.top else f"gated in {module}"] += 1
                elif isinstance(state, tuple):
                    flops[port_states.get(state[1], f"port {state[1]}")] += 1
                else:
                    flops[state] += 1
        self.cache[key] = (flops, vts)
        return flops, vts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["gating", "vt"])
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()
    name = {"gating": "gating-share", "vt": "vt-share"}[options.check]

    try:
        lefs = list(options.lef)
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
            lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
            lefs.append(os.path.join(platform, "fakeram7_256x32.lef"))
            if len(lefs) != 4 or not all(os.path.isfile(path) for path in lefs):
                raise NetlistError("ASAP7 LEF files not found under $FLOW_HOME")
        masters = read_lef(lefs)
        modules = {}
        for path in options.netlists:
            parse_netlist(path, modules)
        if options.top not in modules:
            raise NetlistError(f"module {options.top} not in {' '.join(options.netlists)}")
        design = Design(modules, masters, options.top)
        flops, vts = design.count(options.top, {})
    except (NetlistError, OSError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    except Exception as error:
        print(f"FAIL {name}: {type(error).__name__} {error}")
        return 1

    print(f"{options.top}: {' '.join(options.netlists)}")
    if options.check == "gating":
        total = sum(flops.values())
        gated = sum(count for state, count in flops.items() if state.startswith("gated"))
        for state, count in sorted(flops.items(), key=lambda item: -item[1]):
            print(f"  {count:8d}  {state}")
        if total == 0:
            print(f"FAIL {name}: no flops found")
            return 1
        share = 100.0 * gated / total
        print(f"  {gated} of {total} flops behind a clock gate, {share:.2f}% (at least {GATED_MIN_PCT:.0f}%)")
        if share < GATED_MIN_PCT:
            print(f"FAIL {name}: {share:.2f}% of flops gated, below {GATED_MIN_PCT:.0f}%")
            return 1
    else:
        total = sum(vts.values())
        for vt, count in sorted(vts.items()):
            print(f"  {vt:4s} {count:8d}  {100.0 * count / max(total, 1):6.2f}%")
        unknown = [vt for vt in vts if vt not in ("L", "R", "SL")]
        if total == 0 or unknown:
            print(f"FAIL {name}: {'no cells found' if total == 0 else 'cells of unknown Vt'}")
            return 1
        share = 100.0 * vts["SL"] / total
        print(f"  SLVT {vts['SL']} of {total} cells, {share:.2f}% (at most {SLVT_MAX_PCT:.0f}%)")
        if share > SLVT_MAX_PCT:
            print(f"FAIL {name}: {share:.2f}% of cells are SLVT, above {SLVT_MAX_PCT:.0f}%")
            return 1
    print(f"PASS {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
