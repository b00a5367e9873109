#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and check a shift through all of them.

Each chain gets one line. Any fault, including a netlist construct that is not
read, ends the script with exit 1.
"""

import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

# 100 MHz shift, a second clock a quarter period later
SHIFT_PERIOD_NS = 10.0

# inputs held through the shift, resets asserted to keep the logic quiet
HOLD = {"scan_en": 1, "scan_mode": 1, "rst_core_n": 0, "rst_csr_n": 0}
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
TESTBENCH = "scan_shift_tb"
RESULT = re.compile(r"^SCAN chain (\d+) compared (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)\s*$")

TOKEN = re.compile(r"""
  (?P<space>\s+)
 |(?P<comment>//[^\n]*|/\*.*?\*/)
 |(?P<escaped>\\\S+)
 |(?P<constant>\d*\s*'[sS]?[bB][01xXzZ_]+)
 |(?P<number>\d+)
 |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
 |(?P<mark>[()\[\]{},;.:=])
 |(?P<other>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


# netlist reader

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            if low is None:
                return [f"{name}[{high}]"]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                if not SIMPLE_NAME.match(value):
                    value = "\\" + value
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0

    def fail(self, message):
        position = self.tokens[self.index][2]
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.tokens[self.index]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            wanted = value if value is not None else kind
            self.fail(f"unread construct: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.tokens[self.index][1] == value and self.tokens[self.index][0] == "mark":
            self.index += 1
            return True
        return False

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"unread construct '{self.peek()[1]}' outside a module")
            found.append(self.module())
        return found

    def select(self):
        if not self.accept("["):
            return None
        high = int(self.take("number"))
        low = None
        if self.accept(":"):
            low = int(self.take("number"))
        self.take("mark", "]")
        return (high, low)

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"), self.path)
        self.take("mark", "(")
        if not self.accept(")"):
            while True:
                module.ports.append(self.take("name"))
                if self.accept(")"):
                    break
                self.take("mark", ",")
        self.take("mark", ";")
        while True:
            kind, value, _ = self.peek()
            if kind != "name":
                self.fail(f"unread construct '{value}'")
            if value == "endmodule":
                self.index += 1
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.index += 1
                left = self.expression(module)
                self.take("mark", "=")
                right = self.expression(module)
                self.take("mark", ";")
                if len(left) != len(right):
                    self.fail(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                self.instance(module)
        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module):
        keyword = self.take("name")
        if self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.fail(f"unread construct '{keyword} {self.peek()[1]}'")
        select = self.select()
        if select is not None and select[1] is None:
            self.fail("declaration with a single index")
        while True:
            name = self.take("name")
            if select is not None:
                module.ranges[name] = select
            if keyword != "wire":
                module.direction[name] = keyword
            if self.accept(";"):
                return
            self.take("mark", ",")

    def expression(self, module):
        kind, value, _ = self.peek()
        if kind == "constant":
            self.index += 1
            size, digits = value.replace(" ", "").split("'")
            digits = digits.lstrip("sS")[1:].replace("_", "").lower()
            width = int(size) if size else len(digits)
            digits = digits.rjust(width, "0" if digits[0] in "01" else digits[0])[-width:]
            return ["'" + digit for digit in digits]
        if value == "{" and kind == "mark":
            self.index += 1
            bits = []
            while True:
                bits += self.expression(module)
                if self.accept("}"):
                    return bits
                self.take("mark", ",")
        if kind != "name":
            self.fail(f"unread construct '{value}' in a connection")
        self.index += 1
        return module.bits(value, self.select())

    def instance(self, module):
        cell = self.take("name")
        name = self.take("name").lstrip("\\")
        self.take("mark", "(")
        pins = {}
        if not self.accept(")"):
            while True:
                self.take("mark", ".")
                pin = self.take("name")
                self.take("mark", "(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take("mark", ")")
                if self.accept(")"):
                    break
                self.take("mark", ",")
        self.take("mark", ";")
        module.instances.append((name, cell, pins))


# cell models

class Cell:
    """Pins ({name: (direction, range)}) and kind of a cell, macro or netlist module."""

    def __init__(self, name, kind, pins, output=None):
        self.name = name
        self.kind = kind
        self.pins = pins
        self.output = output

    def pin_bits(self, pin):
        direction, select = self.pins[pin]
        if select is None:
            return [pin]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{pin}[{index}]" for index in range(high, low + step, step)]


def kit_cells(kit_dir):
    """Cells of the kit's behavioural models, and the files to compile, each module once."""
    cells = {}
    files = []
    for path in sorted(glob.glob(os.path.join(kit_dir, "*.v"))):
        with open(path) as handle:
            text = handle.read()
        found = {}
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            function = re.split(r"^\s*(?://\s*Timing|specify)\b", body, maxsplit=1, flags=re.M)[0]
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", function, re.M):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = (declaration.group(1), None)
            gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*([^;]*?)\s*\)\s*;", function, re.M)
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            kind, output = "logic", None
            if "altos_dff" in function:
                scan = {"SI", "SE"} <= set(inputs)
                kind, output = ("scan_flop" if scan else "flop"), outputs[0] if outputs else None
            elif "GCLK" in outputs:
                kind = "clock_gate"
            elif "altos_latch" in function:
                kind = "latch"
            elif len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 \
                    and gates[0][1:] == (outputs[0], inputs[0]) and gates[0][0] in ("buf", "not"):
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            if not pins and not (header or "").strip():
                kind = "physical"
            found[name] = Cell(name, kind, pins, output)
        if not found or any(name in cells for name in found):
            continue
        cells.update(found)
        files.append(path)
    return cells, files


def macro_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
            pins = {}
            for port in re.finditer(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                    match.group(2)):
                select = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
                pins[port.group(4)] = (port.group(1), select)
            cells[match.group(1)] = Cell(match.group(1), "macro", pins)
    return cells


def model_of(cell, kit):
    """The kit model that stands for a cell of any threshold flavour."""
    if cell in kit:
        return cell
    base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    return base if base in kit else None


# connectivity

class Design:
    def __init__(self, modules, kit, macros):
        self.modules = {module.name: module for module in modules}
        self.kit = kit
        self.cells = dict(macros)
        self.variants = {}
        for module in modules:
            pins = {port: (module.direction[port], module.ranges.get(port)) for port in module.ports}
            self.cells[module.name] = Cell(module.name, "module", pins)
        missing = set()
        for module in modules:
            for _, cell, _ in module.instances:
                if cell in self.cells or cell in self.variants:
                    continue
                base = model_of(cell, kit)
                if base is None:
                    missing.add(cell)
                    continue
                model = kit[base]
                self.cells[cell] = Cell(cell, model.kind, model.pins, model.output)
                if base != cell:
                    self.variants[cell] = base
        if missing:
            raise NetlistError("no model for " + ", ".join(sorted(missing)))
        for module in modules:
            self.connect(module)
        self.segments = {}
        self.sources = {}

    def connect(self, module):
        parent = {}

        def root(bit):
            path = []
            while bit in parent:
                path.append(bit)
                bit = parent[bit]
            for item in path:
                parent[item] = bit
            return bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                a, b = root(a), root(b)
                if a == b:
                    continue
                # a constant, then a port, names the joined net
                if b.startswith("'") or (not a.startswith("'") and b.split("[")[0] in module.direction):
                    parent[a] = b
                else:
                    parent[b] = a
        module.root = root
        module.loads = defaultdict(list)
        module.drivers = defaultdict(list)
        module.outputs = defaultdict(list)
        module.connections = []
        for index, (name, cell_name, pins) in enumerate(module.instances):
            cell = self.cells[cell_name]
            connection = {}
            for pin, bits in pins.items():
                if pin not in cell.pins:
                    raise NetlistError(f"{module.path}: {name} ({cell_name}) has no pin {pin}")
                pin_bits = cell.pin_bits(pin)
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.path}: {name}.{pin} takes {len(pin_bits)} bits, "
                                       f"given {len(bits)}")
                direction = cell.pins[pin][0]
                for pin_bit, bit in zip(pin_bits, bits):
                    net = root(bit)
                    connection[pin_bit] = net
                    if net.startswith("'"):
                        continue
                    if direction == "output":
                        module.drivers[net].append((index, pin_bit))
                    else:
                        module.loads[net].append((index, pin_bit))
            module.connections.append(connection)
        for port in module.ports:
            for bit in module.bits(port):
                net = root(bit)
                if module.direction[port] == "input":
                    module.drivers[net].append((None, bit))
                else:
                    module.outputs[net].append(bit)

    def cell(self, module, index):
        return self.cells[module.instances[index][1]]

    def follow(self, module, net):
        """Scan elements that a net reaches through buffers and inverters, with the inversions."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in module.outputs.get(net, ()):
                if bit.split("[")[0] == SCAN_OUT:
                    found.append(("port", bit, inversions))
            for index, pin in module.loads.get(net, ()):
                cell = self.cell(module, index)
                if cell.kind in ("buffer", "inverter"):
                    output = [p for p, (d, _) in cell.pins.items() if d == "output"][0]
                    target = module.connections[index].get(output)
                    if target and not target.startswith("'"):
                        stack.append((target, inversions + (cell.kind == "inverter")))
                elif cell.kind == "scan_flop" and pin == "SI":
                    found.append(("flop", index, inversions))
                elif cell.kind == "module" and pin.split("[")[0] == SCAN_IN:
                    found.append(("block", (index, pin), inversions))
        return found

    def segment(self, module, port_bit):
        """The chain from an input port of a module to its output port: flops, inversions, end."""
        key = (module.name, port_bit)
        if key in self.segments:
            return self.segments[key]
        flops = []
        inversions = 0
        net = module.root(port_bit)
        on_chain = set()
        where = f"{module.name}.{port_bit}"
        while True:
            found = self.follow(module, net)
            if not found:
                raise ChainError(f"{where}: net {net} reaches no scan input, scan flop or scan output")
            if len(found) > 1:
                targets = ", ".join(self.describe(module, item) for item in found[:4])
                raise ChainError(f"{where}: net {net} forks to {targets}")
            kind, item, steps = found[0]
            inversions += steps
            if kind == "port":
                result = (flops, inversions, item)
                self.segments[key] = result
                return result
            if kind == "flop":
                if item in on_chain:
                    raise ChainError(f"{where}: loops at {module.instances[item][0]}")
                on_chain.add(item)
                cell = self.cell(module, item)
                flops.append(((), item))
                inversions += cell.output == "QN"
                net = module.connections[item].get(cell.output)
                where = module.instances[item][0]
                if net is None or net.startswith("'"):
                    raise ChainError(f"{where}: {cell.output} is not connected")
            else:
                index, pin = item
                block = self.modules[module.instances[index][1]]
                inner, inner_inversions, exit_bit = self.segment(block, pin)
                flops += [((index,) + path, flop) for path, flop in inner]
                inversions += inner_inversions
                net = module.connections[index].get(exit_bit)
                where = f"{module.instances[index][0]}.{exit_bit}"
                if net is None or net.startswith("'"):
                    raise ChainError(f"{where} is not connected")

    def describe(self, module, item):
        kind, value, _ = item
        if kind == "port":
            return value
        if kind == "flop":
            return module.instances[value][0] + ".SI"
        return f"{module.instances[value[0]][0]}.{value[1]}"

    def source(self, module, net, depth=0):
        """The input port that drives a clock net, through buffers, inverters and clock gates."""
        key = (module.name, net)
        if key in self.sources:
            return self.sources[key]
        result = (None, 0, f"net {net} has no driver")
        drivers = module.drivers.get(net, [])
        if net.startswith("'"):
            result = (None, 0, f"tied to {net[1:]}")
        elif len(drivers) > 1:
            result = (None, 0, f"net {net} has {len(drivers)} drivers")
        elif drivers and depth < 200:
            index, pin = drivers[0]
            if index is None:
                result = (pin, 0, "")
            else:
                cell = self.cell(module, index)
                through = None
                if cell.kind in ("buffer", "inverter"):
                    through = [p for p, (d, _) in cell.pins.items() if d == "input"][0]
                elif cell.kind == "clock_gate":
                    through = "CLK"
                if through:
                    upstream = module.connections[index].get(through, "'z")
                    port, inversions, reason = self.source(module, upstream, depth + 1)
                    result = (port, inversions + (cell.kind == "inverter"), reason)
                else:
                    result = (None, 0, f"net {net} is driven by {module.instances[index][0]} ({cell.name})")
        self.sources[key] = result
        return result

    def clock(self, module, path, flop):
        """The top port that clocks a flop below the module along an instance path."""
        chain = [module]
        for index in path:
            chain.append(self.modules[chain[-1].instances[index][1]])
        owner = chain[-1]
        net = owner.connections[flop].get("CLK", "'z")
        inversions = 0
        for level in range(len(chain) - 1, -1, -1):
            port, steps, reason = self.source(chain[level], net)
            inversions += steps
            if port is None:
                return None, reason
            if level == 0:
                break
            net = chain[level - 1].connections[path[level - 1]].get(port, "'z")
        if inversions % 2:
            return None, f"clocked through an odd number of inverters from {port}"
        return port, ""

    def flops(self, module, path=()):
        """Every flop below a module: (path, index, kind)."""
        for index, (_, cell_name, _) in enumerate(module.instances):
            cell = self.cells[cell_name]
            if cell.kind in ("scan_flop", "flop", "latch"):
                yield path, index, cell.kind
            elif cell.kind == "module":
                yield from self.flops(self.modules[cell_name], path + (index,))

    def name(self, module, path, index):
        names = []
        for step in path:
            names.append(module.instances[step][0])
            module = self.modules[module.instances[step][1]]
        names.append(module.instances[index][0])
        return "/".join(names)


def read_design(netlists, kit_dir, macro_paths):
    modules = []
    for path in netlists:
        modules += Reader(path).modules()
    names = [module.name for module in modules]
    for name in set(names):
        if names.count(name) > 1:
            raise NetlistError(f"module {name} is defined {names.count(name)} times")
    kit, kit_files = kit_cells(kit_dir)
    if not kit:
        raise NetlistError(f"no cell models in {kit_dir}")
    design = Design(modules, kit, macro_cells(macro_paths))
    used = {cell for module in modules for _, cell, _ in module.instances}
    tops = [module for module in modules if module.name not in used]
    if len(tops) != 1:
        names = ", ".join(module.name for module in tops) or "none"
        raise NetlistError(f"expected one top module, found {names}")
    design.top = tops[0]
    return design, kit_files


# chains

def trace(design):
    """Chains of the top, their faults, and the flop counts."""
    top = design.top
    failures = []
    chains = []
    for port in (SCAN_IN, SCAN_OUT):
        if port not in top.direction:
            raise NetlistError(f"{top.name} has no port {port}")
    inputs = top.bits(SCAN_IN)
    outputs = set(top.bits(SCAN_OUT))
    covered = {}
    for bit in inputs:
        number = int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0
        chain = {"chain": number, "scan_in": bit, "length": 0, "invert": 0, "clock": None, "scan_out": None}
        chains.append(chain)
        try:
            flops, inversions, exit_bit = design.segment(top, bit)
        except ChainError as error:
            failures.append(f"chain {number}: broken: {error}")
            continue
        chain.update(length=len(flops), invert=inversions % 2, scan_out=exit_bit)
        if flops:
            chain["last"] = design.name(top, *flops[-1])
        if exit_bit != bit.replace(SCAN_IN, SCAN_OUT, 1):
            failures.append(f"chain {number}: ends at {exit_bit}")
        if not flops:
            failures.append(f"chain {number}: holds no flop")
        clocks = defaultdict(int)
        shared = []
        unclocked = []
        for path, flop in flops:
            key = (path, flop)
            if key in covered:
                shared.append(f"{design.name(top, path, flop)} is also on chain {covered[key]}")
            covered[key] = number
            port, reason = design.clock(top, path, flop)
            if port is None:
                unclocked.append(f"{design.name(top, path, flop)}: {reason}")
            clocks[port] += 1
        if shared:
            failures.append(f"chain {number}: {len(shared)} flops on two chains, first {shared[0]}")
        if unclocked:
            failures.append(f"chain {number}: {len(unclocked)} flops not clocked from a port, "
                            f"first {unclocked[0]}")
        if len(clocks) == 1 and None not in clocks:
            chain["clock"] = next(iter(clocks))
        elif len(clocks) > 1:
            named = ", ".join(f"{port or 'none'} {count}" for port, count in sorted(clocks.items(), key=str))
            failures.append(f"chain {number}: flops on more than one clock ({named})")
    chains.sort(key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        raise NetlistError(f"{SCAN_IN} of {top.name} is not numbered from 0")
    ends = {chain["scan_out"] for chain in chains}
    for bit in sorted(outputs - ends):
        failures.append(f"{bit}: no chain ends here")

    scan_flops = 0
    plain = 0
    off_chain = []
    for path, index, kind in design.flops(top):
        if kind != "scan_flop":
            plain += 1
            failures.append(f"{design.name(top, path, index)}: {kind} without scan")
            continue
        scan_flops += 1
        if (path, index) not in covered:
            off_chain.append((path, index))
    failures += pieces(design, off_chain)
    summary = {"scan_flops": scan_flops, "plain_flops": plain, "on_chains": len(covered),
               "off_chain": len(off_chain)}
    return chains, failures, summary


def pieces(design, flops):
    """Scan flops on no chain, as the pieces and loops of chain that they form."""
    if not flops:
        return []
    members = set(flops)
    following = {}
    for path, index in flops:
        module = design.top
        for step in path:
            module = design.modules[module.instances[step][1]]
        cell = design.cell(module, index)
        net = module.connections[index].get(cell.output)
        found = design.follow(module, net) if net and not net.startswith("'") else []
        if len(found) == 1 and found[0][0] == "flop" and (path, found[0][1]) in members:
            following[(path, index)] = (path, found[0][1])
    heads = members - set(following.values())
    found = []
    placed = set()
    for head in sorted(heads):
        piece = walk(following, head)
        placed.update(piece)
        found.append((f"a piece of {len(piece)} from {design.name(design.top, *head)}", len(piece)))
    for flop in sorted(members - placed):
        if flop in placed:
            continue
        loop = walk(following, flop)
        placed.update(loop)
        found.append((f"a loop of {len(loop)} through {design.name(design.top, *flop)}", len(loop)))
    lines = [f"{len(flops)} scan flops on no chain, in {len(found)} pieces and loops"]
    for text, _ in sorted(found, key=lambda item: item[1])[:8]:
        lines.append(f"on no chain: {text}")
    return lines


def walk(following, flop):
    seen = [flop]
    visited = {flop}
    while flop in following and following[flop] not in visited:
        flop = following[flop]
        seen.append(flop)
        visited.add(flop)
    return seen


def chain_line(chain):
    if chain["scan_out"] is None:
        return f"chain {chain['chain']:3d}  broken"
    polarity = "inverting" if chain["invert"] else "in phase"
    return (f"chain {chain['chain']:3d}  {chain['length']:5d} flops  {chain['clock'] or 'no clock':9s}  "
            f"{polarity:9s}  {chain['scan_in']} to {chain['scan_out']}, last {chain.get('last', 'none')}")


# testbench

def testbench(design, chains, cycles, pattern="random"):
    top = design.top
    clocks = []
    for chain in chains:
        if chain["clock"] not in clocks:
            clocks.append(chain["clock"])
    reserved = {"CHAINS", "CYCLES", "LENGTH", "INVERT", "sent", "state", "compared", "mismatches",
                "unknown", "first_bad", "done", "shift", "report"}
    clash = reserved & set(top.ports)
    if clash:
        raise NetlistError(f"ports {', '.join(sorted(clash))} clash with the testbench")
    count = len(chains)
    lines = ["`timescale 1ns/1ps", f"module {TESTBENCH};", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    lines.append("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["invert"]) for c in chains) + "};")
    lines.append("")
    lines.append("  // ports")
    for port in top.ports:
        select = top.ranges.get(port)
        width = f" [{select[0]}:{select[1]}]" if select else ""
        if top.direction[port] == "output":
            lines.append(f"  wire{width} {port};")
        elif port in clocks:
            lines.append(f"  logic {port} = 1'b0;")
        elif port in HOLD:
            value = (f"'{HOLD[port]}" if select else f"1'b{HOLD[port]}")
            lines.append(f"  logic{width} {port} = {value};")
        else:
            lines.append(f"  logic{width} {port} = '0;")
    lines.append("")
    lines.append(f"  {top.name} dut (.*);")
    lines.append("")
    lines.append("  // clocks")
    half = SHIFT_PERIOD_NS / 2
    for number, clock in enumerate(clocks):
        offset = SHIFT_PERIOD_NS / 4 * number
        lines.append("  initial begin")
        if offset:
            lines.append(f"    #{offset:g};")
        lines.append(f"    forever #{half:g} {clock} = ~{clock};")
        lines.append("  end")
    lines.append("")
    lines.append("  logic sent [CHAINS][CYCLES];")
    lines.append("  logic [31:0] state [CHAINS];")
    lines.append("  int compared [CHAINS];")
    lines.append("  int mismatches [CHAINS];")
    lines.append("  int unknown [CHAINS];")
    lines.append("  int first_bad [CHAINS];")
    lines.append("  int done;")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b);")
    lines.append("      compared[chain] = 0;")
    lines.append("      mismatches[chain] = 0;")
    lines.append("      unknown[chain] = 0;")
    lines.append("      first_bad[chain] = -1;")
    lines.append("    end")
    lines.append("    done = 0;")
    lines.append("  end")
    lines.append("")
    lines.append("  // compare what leaves a chain, then draw its next bit")
    lines.append("  task automatic shift(input int chain, input int cycle);")
    lines.append("    logic seen;")
    lines.append("    logic expected;")
    lines.append(f"    seen = {SCAN_OUT}[chain];")
    lines.append("    if (cycle >= LENGTH[chain]) begin")
    lines.append("      expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];")
    lines.append("      compared[chain]++;")
    lines.append("      if (seen !== expected) begin")
    lines.append("        if ($isunknown(seen)) unknown[chain]++;")
    lines.append("        else mismatches[chain]++;")
    lines.append("        if (first_bad[chain] < 0) first_bad[chain] = cycle;")
    lines.append("      end")
    lines.append("    end")
    if pattern == "alternating":
        lines.append("    sent[chain][cycle] = (cycle + chain) % 2;")
    else:
        lines.append("    state[chain] ^= state[chain] << 13;")
        lines.append("    state[chain] ^= state[chain] >> 17;")
        lines.append("    state[chain] ^= state[chain] << 5;")
        lines.append("    sent[chain][cycle] = state[chain][0];")
    lines.append(f"    {SCAN_IN}[chain] = sent[chain][cycle];")
    lines.append("  endtask")
    lines.append("")
    for clock in clocks:
        members = [str(c["chain"]) for c in chains if c["clock"] == clock]
        lines.append(f"  // chains on {clock}")
        lines.append("  initial begin")
        lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
        lines.append(f"      @(negedge {clock});")
        for member in members:
            lines.append(f"      shift({member}, cycle);")
        lines.append("    end")
        lines.append("    done++;")
        lines.append("  end")
        lines.append("")
    lines.append("  initial begin")
    lines.append(f"    wait (done == {len(clocks)});")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append('      $display("SCAN chain %0d compared %0d mismatches %0d unknown %0d first %0d",')
    lines.append("               chain, compared[chain], mismatches[chain], unknown[chain], first_bad[chain]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def wrappers(design):
    """Modules for the threshold flavours that the kit models only in RVT."""
    lines = ["`timescale 1ns/1ps", ""]
    for cell, base in sorted(design.variants.items()):
        pins = list(design.kit[base].pins)
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {design.kit[base].pins[pin][0]} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {base} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


# commands

def prepare(args):
    out = args.out
    os.makedirs(out, exist_ok=True)
    for name in ("files.f", "top.txt", "steady.txt", "chains.json", "sim.log", f"{TESTBENCH}.sv", "cells.sv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    netlists = [os.path.abspath(path) for path in args.netlist]
    for path in netlists:
        if not os.path.isfile(path):
            print(f"SCAN SHIFT FAIL: no netlist {path}")
            return 1
    macro_paths = [os.path.abspath(path) for path in args.macro_models]
    try:
        design, kit_files = read_design(netlists, args.kit, macro_paths)
        chains, failures, summary = trace(design)
    except (NetlistError, ChainError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    for chain in chains:
        print(chain_line(chain))
    lengths = [chain["length"] for chain in chains if chain["scan_out"]]
    longest = max(lengths, default=0)
    print(f"{design.top.name}: {len(chains)} chains, longest {longest}, "
          f"{summary['on_chains']} flops on chains of {summary['scan_flops']} scan flops"
          + (f", {summary['plain_flops']} flops without scan" if summary["plain_flops"] else ""))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"SCAN SHIFT FAIL: {len(failures)} faults in the chains of {design.top.name}")
        return 1

    cycles = longest + args.margin
    with open(os.path.join(out, f"{TESTBENCH}.sv"), "w") as handle:
        handle.write(testbench(design, chains, cycles, args.pattern))
    with open(os.path.join(out, "cells.sv"), "w") as handle:
        handle.write(wrappers(design))
    files = kit_files + [os.path.abspath(os.path.join(out, "cells.sv"))] + macro_paths + netlists \
        + [os.path.abspath(os.path.join(out, f"{TESTBENCH}.sv"))]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(os.path.join(out, "top.txt"), "w") as handle:
        handle.write(TESTBENCH + "\n")

    # every flop holds pattern bits one cycle after the longest chain has filled
    steady_ps = round((longest + 2) * SHIFT_PERIOD_NS * 1000)
    with open(os.path.join(out, "steady.txt"), "w") as handle:
        handle.write(f"{steady_ps}\n")
    record = {"top": design.top.name, "netlists": netlists, "cycles": cycles, "pattern": args.pattern,
              "steady_ps": steady_ps, "chains": chains, "summary": summary}
    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"testbench: {cycles} shift cycles at {SHIFT_PERIOD_NS:g} ns, {args.pattern} bits, "
          f"every chain full from {steady_ps / 1000:g} ns")
    return 0


def check(args):
    path = os.path.join(args.out, "chains.json")
    if not os.path.exists(path):
        print(f"SCAN SHIFT FAIL: no traced chains in {args.out}")
        return 1
    with open(path) as handle:
        record = json.load(handle)
    log = os.path.join(args.out, "sim.log")
    results = {}
    other = []
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            for line in handle:
                match = RESULT.match(line.strip())
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                elif line.strip():
                    other.append(line.rstrip())
    if args.status != 0:
        for line in other[-15:]:
            print(f"sim.log: {line}")
    failed = 0
    bits = 0
    for number, chain in enumerate(record["chains"]):
        result = results.get(number)
        head = f"chain {chain['chain']:3d}  {chain['length']:5d} flops  {chain['clock']:9s}"
        if result is None:
            print(f"{head}  no result: FAIL")
            failed += 1
            continue
        compared, mismatches, unknown, first = result
        bits += compared
        expected = record["cycles"] - chain["length"]
        faults = []
        if compared != expected:
            faults.append(f"{compared} of {expected} bits compared")
        if mismatches:
            faults.append(f"{mismatches} wrong")
        if unknown:
            faults.append(f"{unknown} unknown")
        if first >= 0:
            faults.append(f"first at cycle {first}")
        if faults:
            failed += 1
            print(f"{head}  {compared} bits  {', '.join(faults)}: FAIL")
        else:
            print(f"{head}  {compared} bits  pass")
    problems = []
    if args.status != 0:
        problems.append(f"the simulator exited with {args.status}")
    if failed:
        problems.append(f"{failed} of {len(record['chains'])} chains failed")
    flops = record["summary"]["on_chains"]
    if problems:
        print(f"SCAN SHIFT FAIL {record['top']}: " + "; ".join(problems))
        return 1
    print(f"SCAN SHIFT PASS {record['top']}: {len(record['chains'])} chains, {flops} flops, "
          f"{record['cycles']} cycles, {bits} bits compared")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the testbench")
    first.add_argument("--netlist", action="append", required=True,
                       help="netlist files, blocks before the top or after, each module once")
    first.add_argument("--kit", required=True, help="folder of the kit's behavioural cell models")
    first.add_argument("--macro-models", nargs="*", default=[], help="models of the SRAM macros")
    first.add_argument("--margin", type=int, default=128, help="shift cycles beyond the longest chain")
    first.add_argument("--pattern", choices=("random", "alternating"), default="random",
                       help="bits shifted into every chain")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check", help="read the simulation log")
    second.add_argument("--out", required=True)
    second.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
