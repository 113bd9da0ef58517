#!/usr/bin/env python3
"""Scan shift simulation of a stitched gate-level netlist."""

import argparse
import gzip
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict


class NetlistError(Exception):
    pass


# verilog netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value, kind = value[1:], "name"
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at: {text[position:position + 60]!r}")


def constant_bits(literal):
    if "'" not in literal:
        width, base, digits = 32, "d", literal
    else:
        width_text, rest = literal.split("'")
        width = int(width_text) if width_text else 32
        base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if c in "xX" else "zzzz" if c in "zZ" else f"{int(c, 16):04b}" for c in digits)
    elif base == "o":
        bits = "".join("xxx" if c in "xX" else "zzz" if c in "zZ" else f"{int(c, 8):03b}" for c in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.lower()
    bits = (bits[0] if bits[0] in "xz" else "0") * max(0, width - len(bits)) + bits
    return [f"1'b{bit}" for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self):
        for port in self.port_order:
            for bit in self.bits(port):
                yield port, bit


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def modules(self):
        while self.peek()[0] is not None:
            word = self.take()
            if word == "module":
                yield self.module()
            elif word == "primitive":
                while self.take() != "endprimitive":
                    pass
            else:
                raise NetlistError(f"unexpected {word!r} outside a module")

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"{module.name}: unexpected {word!r} in a declaration")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"{module.name}: unexpected {word!r} in a concatenation")
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{module.name}: parameters on instances of {cell} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# cell views

def read_lef_pins(paths):
    """Signal pins of each cell and macro: name to direction."""
    cells = {}
    for path in paths:
        macro = pin = None
        use = direction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin, use, direction = words[1], "SIGNAL", None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            cells[macro][pin] = direction.lower()
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    return cells


class Design:
    """Modules of one or more netlists, with library cells taken from LEF."""

    def __init__(self, netlists, lef_paths):
        self.modules = {}
        for path in netlists:
            with open(path) as netlist:
                for module in Parser(netlist.read()).modules():
                    self.modules[module.name] = module
        self.cells = read_lef_pins(lef_paths)
        self.graphs = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            base = pin.split("[")[0]
            return self.modules[cell].directions.get(base)
        if cell in self.cells:
            return self.cells[cell].get(pin)
        raise NetlistError(f"cell {cell} is in no netlist and no LEF")

    def instance_pins(self, cell, pins):
        """Pin bits of an instance, as (pin bit, net bit)."""
        if cell in self.modules:
            child = self.modules[cell]
            for pin, nets in pins.items():
                if "[" in pin:
                    yield pin, nets[0]
                    continue
                names = child.bits(pin)
                if len(names) != len(nets):
                    raise NetlistError(f"{cell}: pin {pin} has {len(names)} bits, {len(nets)} connected")
                yield from zip(names, nets)
        else:
            if cell not in self.cells:
                raise NetlistError(f"cell {cell} is in no netlist and no LEF")
            for pin, nets in pins.items():
                if pin in self.cells[cell] or len(nets) == 0:
                    if len(nets) > 1:
                        raise NetlistError(f"{cell}: pin {pin} has {len(nets)} bits connected")
                    if nets:
                        yield pin, nets[0]
                    continue
                indices = sorted((int(m.group(1)) for m in (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
                                  for name in self.cells[cell]) if m), reverse=True)
                if len(indices) != len(nets):
                    raise NetlistError(f"{cell}: pin {pin} has {len(indices)} bits, {len(nets)} connected")
                yield from ((f"{pin}[{i}]", net) for i, net in zip(indices, nets))

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self, self.modules[name])
        return self.graphs[name]


class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, design, module):
        self.design = design
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.driver = {}
        self.instances = {}
        for port, bit in module.port_bits():
            net = self.find(bit)
            if module.directions[port] == "input":
                self.set_driver(net, ("port", bit))
            else:
                self.loads[net].append(("port", bit))
        for cell, name, pins in module.instances:
            connections = {}
            for pin, bit in design.instance_pins(cell, pins):
                net = self.find(bit)
                connections[pin] = net
                direction = design.pin_direction(cell, pin)
                if direction == "output":
                    self.set_driver(net, (name, pin))
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
                else:
                    raise NetlistError(f"{module.name}: {name} ({cell}) has no pin {pin}")
            self.instances[name] = (cell, connections)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver


# chains

FLOP_OUTPUTS = ("QN", "Q")


def is_flop(design, cell):
    pins = design.cells.get(cell, {})
    return "CLK" in pins and any(pin in pins for pin in FLOP_OUTPUTS)


def is_scan_flop(design, cell):
    return is_flop(design, cell) and "SI" in design.cells[cell]


def path_cell(design, cell):
    """Inversion of a one-input, one-output cell that a scan or clock path may pass, else None."""
    pins = design.cells.get(cell)
    if not pins or len(pins) != 2 or sorted(pins.values()) != ["input", "output"]:
        return None
    if re.match(r"(CK)?INV", cell):
        return 1
    if re.match(r"(CK)?BUF|HB\d", cell):
        return 0
    return None


class Segment:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.flops = []
        self.inversions = 0
        self.clocks = set()


class Analysis:
    """Scan segments of one module, from each scan input bit to a scan output bit."""

    def __init__(self, design, name, scan_in, scan_out, scan_enable, cache):
        self.design = design
        self.graph = design.graph(name)
        self.name = name
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.scan_enable = scan_enable
        self.cache = cache
        self.children = {}
        self.errors = []
        self.segments = {}
        self.clock_memo = {}
        self.clock_gates = set()
        for instance, (cell, _) in self.graph.instances.items():
            if cell in design.modules:
                if cell not in cache:
                    cache[cell] = Analysis(design, cell, scan_in, scan_out, scan_enable, cache)
                self.children[instance] = cache[cell]
        for port, bit in design.modules[name].port_bits():
            if port == scan_in:
                self.segments[bit] = self.trace(bit)
        self.check_scan_enable()

    def terminals(self, net):
        """Scan stops reached from a net through buffers and inverters, with their inversion."""
        found = []
        seen = set()
        todo = [(net, 0)]
        while todo:
            net, inversion = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.graph.loads.get(net, []):
                if instance == "port":
                    if pin.split("[")[0] == self.scan_out:
                        found.append(("port", pin, inversion))
                    continue
                cell, connections = self.graph.instances[instance]
                if instance in self.children:
                    if pin.split("[")[0] == self.scan_in:
                        found.append((instance, pin, inversion))
                    continue
                if pin == "SI" and is_scan_flop(self.design, cell):
                    found.append((instance, pin, inversion))
                    continue
                invert = path_cell(self.design, cell)
                if invert is not None:
                    output = [p for p, d in self.design.cells[cell].items() if d == "output"][0]
                    if output in connections:
                        todo.append((connections[output], inversion ^ invert))
        return found

    def source_of(self, net):
        """Port and inversion behind a net through buffers and inverters, or None."""
        inversion = 0
        for _ in range(10000):
            driver = self.graph.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "port":
                return pin, inversion
            cell, connections = self.graph.instances[instance]
            invert = path_cell(self.design, cell)
            if instance in self.children or invert is None:
                return None
            inversion ^= invert
            net = connections[[p for p, d in self.design.cells[cell].items() if d == "input"][0]]
        return None

    def check_scan_enable(self):
        """Scan flip-flops, the clock gates before them and the hierarchical blocks must take scan enable."""
        wanted = (self.scan_enable, 0)
        flops = [name for segment in self.segments.values() for name in segment.flops if "/" not in name]
        for kind, names, pin in (("scan flip-flops", flops, "SE"),
                                 ("clock gates", sorted(self.clock_gates), "SE"),
                                 ("blocks", sorted(self.children), self.scan_enable)):
            wrong = [name for name in names
                     if self.source_of(self.graph.instances[name][1].get(pin, "1'bx")) != wanted]
            if wrong:
                self.errors.append(f"{self.name}: {len(wrong)} {kind} do not take {self.scan_enable} "
                                   f"at {pin}, the first {wrong[0]}")

    def clock_of(self, net):
        """Port and inversion that clock a net, through clock gates, buffers and inverters."""
        if net in self.clock_memo:
            return self.clock_memo[net]
        path = []
        inversion = 0
        result = None
        while result is None:
            path.append(net)
            driver = self.graph.driver.get(net)
            if driver is None:
                raise NetlistError(f"{self.name}: clock net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                result = (pin, inversion)
                break
            cell, connections = self.graph.instances[instance]
            if instance in self.children:
                raise NetlistError(f"{self.name}: clock net {net} comes out of {instance}")
            pins = self.design.cells[cell]
            if pin == "GCLK" and "CLK" in pins:
                self.clock_gates.add(instance)
                net = connections["CLK"]
                continue
            invert = path_cell(self.design, cell)
            if invert is None:
                raise NetlistError(f"{self.name}: clock net {net} is driven by {instance} ({cell})")
            inversion ^= invert
            net = connections[[p for p, d in pins.items() if d == "input"][0]]
        for step in path:
            self.clock_memo.setdefault(step, result)
        return result

    def trace(self, bit):
        segment = Segment(bit)
        net = self.graph.find(bit)
        visited = set()
        while True:
            found = self.terminals(net)
            if not found:
                self.errors.append(f"{self.name}: the scan path from {bit} stops at net {net} "
                                   f"after {len(segment.flops)} flip-flops")
                return segment
            if len(found) > 1:
                names = ", ".join(f"{i}/{p}" for i, p, _ in found[:4])
                self.errors.append(f"{self.name}: net {net} on the scan path from {bit} reaches "
                                   f"{len(found)} scan stops: {names}")
                return segment
            instance, pin, inversion = found[0]
            segment.inversions += inversion
            if instance == "port":
                segment.end = pin
                return segment
            if instance in visited:
                self.errors.append(f"{self.name}: the scan path from {bit} loops at {instance}")
                return segment
            visited.add(instance)
            cell, connections = self.graph.instances[instance]
            if instance in self.children:
                child = self.children[instance]
                inner = child.segments.get(pin)
                if inner is None or inner.end is None:
                    self.errors.append(f"{self.name}: {instance}/{pin} leads to no scan output")
                    return segment
                segment.flops.extend(f"{instance}/{flop}" for flop in inner.flops)
                segment.inversions += inner.inversions
                for clock, clock_inversion in inner.clocks:
                    outer = self.clock_of(connections[clock])
                    segment.clocks.add((outer[0], outer[1] ^ clock_inversion))
                if inner.end not in connections:
                    self.errors.append(f"{self.name}: {instance}/{inner.end} is not connected")
                    return segment
                net = connections[inner.end]
                continue
            segment.flops.append(instance)
            segment.clocks.add(self.clock_of(connections["CLK"]))
            if "QN" in connections:
                segment.inversions += 1
                net = connections["QN"]
            elif "Q" in connections:
                net = connections["Q"]
            else:
                self.errors.append(f"{self.name}: {instance} drives nothing")
                return segment

    def all_flops(self):
        """Every flip-flop below this module, by path, with its cell."""
        for instance, (cell, _) in self.graph.instances.items():
            if instance in self.children:
                for flop, flop_cell in self.children[instance].all_flops():
                    yield f"{instance}/{flop}", flop_cell
            elif is_flop(self.design, cell):
                yield instance, cell

    def all_errors(self):
        yield from self.errors
        instances = defaultdict(list)
        for instance, child in self.children.items():
            instances[child.name].append(instance)
        for name, names in instances.items():
            where = names[0] if len(names) == 1 else f"{len(names)} instances ({names[0]} to {names[-1]})"
            for error in self.cache[name].all_errors():
                yield f"{where}: {error}"


def chain_number(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


# cell models for the simulator, from the Liberty functions

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read().replace("\\\n", " ")


def group_body(text, start):
    """Text of a group whose opening brace ends just before start."""
    depth = 1
    index = start
    while depth:
        brace = BRACES.search(text, index)
        if brace is None:
            raise NetlistError("unbalanced braces in a Liberty file")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return text[start:index - 1]


BRACES = re.compile(r"[{}]")
LIBERTY_OPERATORS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def liberty_expression(text, known):
    """A Liberty function as a Verilog expression."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = LIBERTY_OPERATORS.match(text, position)
        if not match:
            raise NetlistError(f"unreadable Liberty function {text!r}")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def primary():
        item = take()
        if item == "(":
            value = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {text!r}")
        elif item in ("0", "1"):
            value = f"1'b{item}"
        elif item in known:
            value = item
        else:
            raise NetlistError(f"Liberty function {text!r} names {item}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        return primary()

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"({value} ^ {unary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if index != len(items):
        raise NetlistError(f"unreadable Liberty function {text!r}")
    return result


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def cell_model(name, body):
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pins[match.group(1)] = group_body(body, match.end())
    ports = {pin: attribute(text, "direction") for pin, text in pins.items()}
    signal = [pin for pin, direction in ports.items() if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(signal)});"]
    lines += [f"  {ports[pin]} {pin};" for pin in signal]
    known = set(signal)

    gating = attribute(body, "clock_gating_integrated_cell")
    storage = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
    if gating:
        if not gating.startswith("latch_posedge"):
            raise NetlistError(f"{name}: clock gate of kind {gating}")
        role = {}
        for pin, text in pins.items():
            for kind in ("clock", "enable", "test", "out"):
                if re.search(rf"\bclock_gate_{kind}_pin\s*:\s*true", text):
                    role[kind] = pin
        enable = role["enable"] + (f" | {role['test']}" if "test" in role else "")
        lines += ["  reg state;",
                  f"  always @({role['clock']} or {role['enable']}{' or ' + role['test'] if 'test' in role else ''})",
                  f"    if (!{role['clock']}) state <= {enable};",
                  f"  assign {role['out']} = {role['clock']} & state;"]
    elif storage:
        kind, first, second = storage.groups()
        group = group_body(body, storage.end())
        known.update((first, second))
        lines += [f"  reg {first};", f"  wire {second} = ~{first};"]
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        both = {"L": "1'b0", "H": "1'b1"}.get(attribute(group, "clear_preset_var1"), "1'bx")
        controls = []
        if clear:
            lines.append(f"  wire clear = {liberty_expression(clear, known)};")
            controls.append("clear")
        if preset:
            lines.append(f"  wire preset = {liberty_expression(preset, known)};")
            controls.append("preset")
        if kind == "ff":
            lines.append(f"  wire clock = {liberty_expression(attribute(group, 'clocked_on'), known)};")
            lines.append(f"  wire next_state = {liberty_expression(attribute(group, 'next_state'), known)};")
            events = " or ".join(f"posedge {signal_name}" for signal_name in ["clock"] + controls)
            lines.append(f"  always @({events})")
        else:
            lines.append(f"  wire clock = {liberty_expression(attribute(group, 'enable'), known)};")
            lines.append(f"  wire next_state = {liberty_expression(attribute(group, 'data_in'), known)};")
            lines.append(f"  always @({' or '.join(['clock', 'next_state'] + controls)})")
        if clear and preset:
            lines.append(f"    if (clear && preset) {first} <= {both};")
            lines.append(f"    else if (clear) {first} <= 1'b0;")
            lines.append(f"    else if (preset) {first} <= 1'b1;")
        elif clear:
            lines.append(f"    if (clear) {first} <= 1'b0;")
        elif preset:
            lines.append(f"    if (preset) {first} <= 1'b1;")
        lines.append(f"    {'else ' if controls else ''}{'' if kind == 'ff' else 'if (clock) '}{first} <= next_state;")
    for pin in signal:
        if ports[pin] == "output" and not (gating and pin == role["out"]):
            function = attribute(pins[pin], "function") or attribute(pins[pin], "state_function")
            if function is None:
                raise NetlistError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {liberty_expression(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_models(paths, needed, out_path):
    """One model for each needed cell, from the first Liberty file that holds it."""
    models = {}
    for path in paths:
        text = liberty_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in needed and name not in models:
                models[name] = cell_model(name, group_body(text, match.end()))
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(models):
            out.write(models[name] + "\n\n")
    return sorted(needed - set(models))


# test bench

def write_bench(path, module, chains, holds, scan_enable, patterns, cycles, period):
    inputs = [p for p in module.port_order if module.directions[p] == "input"]
    outputs = [p for p in module.port_order if module.directions[p] == "output"]
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in inputs + outputs:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  logic{width} {port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port} ({port})" for port in inputs + outputs))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for port in inputs:
        value = holds.get(port, 0)
        if port == scan_enable:
            value = 1
        if port not in clocks:
            lines.append(f"    {port} = '{value};")
    lines.append("  end")
    lines.append("")
    for index, clock in enumerate(clocks):
        members = [chain for chain in chains if chain["clock"] == clock]
        width = len(members)
        scan_in = ", ".join(chain["in"] for chain in reversed(members))
        scan_out = ", ".join(chain["out"] for chain in reversed(members))
        lines += [
            f"  logic [{width - 1}:0] pattern_{clock} [0:{cycles - 1}];",
            f"  bit done_{clock} = 1'b0;",
            "",
            "  initial begin",
            f"    $readmemb(\"{patterns[clock]}\", pattern_{clock});",
            f"    {clock} = 1'b0;",
            f"    #({1.0 + 0.3 * index});",
            f"    for (int i = 0; i < {cycles}; i++) begin",
            f"      {clock} = 1'b0;",
            f"      $display(\"S {clock} %0d %b\", i, {{{scan_out}}});",
            f"      {{{scan_in}}} = pattern_{clock}[i];",
            f"      #({period / 2});",
            f"      {clock} = 1'b1;",
            f"      #({period / 2});",
            "    end",
            f"    {clock} = 1'b0;",
            f"    done_{clock} = 1'b1;",
            "  end",
            "",
        ]
    done = " && ".join(f"done_{clock}" for clock in clocks)
    lines += [
        "  initial begin",
        f"    wait ({done});",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="views of the cells and macros")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files whose functions model the cells")
    parser.add_argument("--macro-models", nargs="+", default=[], help="simulation models of the macros")
    parser.add_argument("--simulator", help="command with {top} and {files}; left out, only the chains are traced")
    parser.add_argument("--work", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held during the shift; others are held low")
    parser.add_argument("--unscanned", default=None,
                        help="pattern of the flip-flops without a scan twin that may stay off the chains")
    parser.add_argument("--extra", type=int, default=96, help="bits checked beyond the longest chain")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period, ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    try:
        design = Design(args.netlists, args.lef)
        if args.top not in design.modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        analysis = Analysis(design, args.top, args.scan_in, args.scan_out, args.scan_enable, {})
    except (NetlistError, OSError) as error:
        print(f"FAIL netlist: {error}")
        return 1
    print(f"netlist read and traced in {time.time() - started:.1f} s")

    failures = list(analysis.all_errors())
    chains = []
    on_chain = set()
    for bit, segment in sorted(analysis.segments.items(), key=lambda item: chain_number(item[0])):
        number = chain_number(bit)
        clocks = sorted(segment.clocks)
        clock_text = ", ".join(f"{'inverted ' if inversion else ''}{port}" for port, inversion in clocks)
        polarity = "inverting" if segment.inversions % 2 else "non-inverting"
        print(f"chain {number:2d}: {len(segment.flops):6d} flip-flops on {clock_text or 'no clock'}, "
              f"{bit} to {segment.end}, {polarity}")
        for flop in segment.flops:
            if flop in on_chain:
                failures.append(f"chain {number}: {flop} is on two chains")
            on_chain.add(flop)
        if segment.end is None:
            continue
        if chain_number(segment.end) != number:
            failures.append(f"chain {number} ends at {segment.end}")
        if len(clocks) != 1:
            failures.append(f"chain {number} mixes clocks: {clock_text}")
            continue
        if clocks[0][1]:
            failures.append(f"chain {number} runs on the inverted {clocks[0][0]}")
        if not segment.flops:
            failures.append(f"chain {number} holds no flip-flop")
            continue
        chains.append({"number": number, "in": bit, "out": segment.end, "clock": clocks[0][0],
                       "length": len(segment.flops), "inverting": segment.inversions % 2})

    unscanned = re.compile(args.unscanned or r"(?!)")
    flops = list(analysis.all_flops())
    off = [(flop, cell) for flop, cell in flops if flop not in on_chain]
    allowed = [flop for flop, cell in off if unscanned.search(flop) and not is_scan_flop(design, cell)]
    for flop, cell in off:
        if flop not in allowed:
            failures.append(f"{flop} ({cell}) is on no chain")
    print(f"{len(flops)} flip-flops: {len(on_chain)} on {len(analysis.segments)} chains, "
          f"{len(allowed)} synchronizer flip-flops off the chains")
    for flop in allowed:
        print(f"  off the chains: {flop}")

    # a chain that was traced end to end is simulated even where other checks failed
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if not chains:
        print("FAIL no chain to simulate")
        return 1
    if not args.simulator:
        print("SCAN CHAINS TRACED (not simulated)" if not failures else "SCAN SHIFT FAIL")
        return 1 if failures else 0
    structural = len(failures)
    failures = []

    # patterns, one file for each clock
    generator = random.Random(args.seed)
    cycles = max(chain["length"] for chain in chains) + args.extra
    patterns = {}
    stimulus = {}
    for clock in sorted({chain["clock"] for chain in chains}):
        members = [chain for chain in chains if chain["clock"] == clock]
        bits = [[generator.randrange(2) for _ in range(cycles)] for _ in members]
        for chain, sequence in zip(members, bits):
            stimulus[chain["number"]] = sequence
        path = os.path.join(os.path.abspath(args.work), f"pattern_{clock}.mem")
        with open(path, "w") as memory:
            for i in range(cycles):
                memory.write("".join(str(bits[m][i]) for m in reversed(range(len(members)))) + "\n")
        patterns[clock] = path

    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, design.modules[args.top], chains, holds, args.scan_enable, patterns, cycles, args.period)
    needed = set()
    for module in design.modules.values():
        needed.update(cell for cell, _, _ in module.instances if cell not in design.modules)
    macro_names = set()
    for path in args.macro_models:
        with open(path) as model:
            macro_names.update(re.findall(r"^\s*module\s+(\w+)", model.read(), re.M))
    models = os.path.join(args.work, "cells.v")
    physical = {cell for cell in needed if design.cells.get(cell) == {}}
    try:
        missing = cell_models(args.liberty, needed - macro_names - physical, models)
    except (NetlistError, OSError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    with open(models, "a") as out:
        out.writelines(f"module {cell};\nendmodule\n\n" for cell in sorted(physical))
    if missing:
        print(f"FAIL no simulation model for: {' '.join(missing)}")
        return 1

    # fill, decap and tap cells connect nothing and only slow the simulator down
    simulated = []
    for index, path in enumerate(args.netlists):
        copy = os.path.join(args.work, f"netlist_{index}.v")
        with open(path) as source, open(copy, "w") as out:
            out.write(re.sub(r"^[ \t]*[\w$]+[ \t]+\\?\S+[ \t]*\([ \t]*\);[ \t]*\n", "", source.read(), flags=re.M))
        simulated.append(copy)
    files = [models] + args.macro_models + simulated + [bench]
    command = args.simulator.format(top="scan_shift_tb", files=" ".join(shlex.quote(f) for f in files))
    log_path = os.path.join(args.work, "simulation.log")
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL the simulation ran past {args.timeout} s")
            return 1
    print(f"simulated {cycles} shift cycles in {time.time() - started:.1f} s")
    if result.returncode != 0:
        print(f"FAIL the simulator ended with exit {result.returncode}; see {log_path}")
        return 1

    samples = defaultdict(dict)
    finished = False
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if words[:1] == ["S"] and len(words) == 4:
                samples[words[1]][int(words[2])] = words[3]
            elif line.strip() == "SHIFT DONE":
                finished = True
    if not finished:
        print(f"FAIL the simulation did not finish its shift; see {log_path}")
        return 1

    for clock in sorted(patterns):
        if len(samples[clock]) != cycles:
            print(f"FAIL {len(samples[clock])} of {cycles} samples on {clock}")
            return 1
    for chain in chains:
        clock = chain["clock"]
        position = [member for member in chains if member["clock"] == clock].index(chain)
        wrong = []
        for i in range(chain["length"], cycles):
            sample = samples[clock][i]
            got = sample[len(sample) - 1 - position]
            expected = str(stimulus[chain["number"]][i - chain["length"]] ^ chain["inverting"])
            if got != expected:
                wrong.append((i, got, expected))
        checked = cycles - chain["length"]
        if wrong:
            i, got, expected = wrong[0]
            failures.append(f"chain {chain['number']}: {len(wrong)} of {checked} bits wrong, "
                            f"the first at cycle {i}: {got} where {expected} was shifted in")
        else:
            print(f"chain {chain['number']:2d}: {checked} bits out as shifted in, "
                  f"{chain['length']} cycles later")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or structural:
        print(f"SCAN SHIFT FAIL: {len(failures)} chains shifted wrongly, {structural} faults in the netlist")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
