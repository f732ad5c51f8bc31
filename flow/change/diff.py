#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict


class ChangeError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.pins = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.tables = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


LIBERTY_LINE = re.compile(
    r'\s*(?:(cell|pin|bus|type)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|(direction|function|bus_type|bit_from|bit_to|area|clock)\s*:\s*"?([^";]*)"?\s*;'
    r'|(ff|latch|statetable|ff_bank|latch_bank)\s*\('
    r'|(clock_gating_integrated_cell)\s*:)')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells):
    types = {}
    cell = None
    pin = None
    group = None
    type_name = None
    keywords = ("cell", "pin", "bus", "typ", "dir", "fun", "bit", "are", "clo", "ff", "lat", "sta")
    with open_text(path) as handle:
        for line in handle:
            stripped = line.lstrip()
            if not stripped.startswith(keywords):
                continue
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            group_kind, group_name, attribute, value, sequential, gating = match.groups()
            if group_kind == "cell":
                cell = Cell(group_name)
                cells[group_name] = cell
                pin = None
                group = None
            elif group_kind == "type":
                type_name = group_name
                types[type_name] = [None, None]
            elif group_kind in ("pin", "bus") and cell is not None:
                pin = group_name
                group = group_kind
            elif sequential and cell is not None:
                cell.sequential = True
            elif gating and cell is not None:
                cell.clock_gate = True
            elif attribute == "area" and cell is not None and pin is None:
                cell.area = float(value)
            elif attribute in ("bit_from", "bit_to") and cell is None and type_name:
                types[type_name][0 if attribute == "bit_from" else 1] = int(value)
            elif attribute and cell is not None and pin is not None:
                if attribute == "direction":
                    cell.pins[pin] = value.strip()
                elif attribute == "function" and not line.lstrip().startswith(("power", "state")):
                    cell.functions[pin] = value.strip()
                elif attribute == "clock" and value.strip() == "true":
                    cell.clocks.add(pin)
                elif attribute == "bus_type" and group == "bus":
                    cell.buses[pin] = types.get(value.strip(), [None, None])


# boolean functions as truth tables over the pins' order

MASKS = {}


def variable_mask(index, count):
    key = (index, count)
    mask = MASKS.get(key)
    if mask is None:
        width = 1 << index
        mask = ((1 << width) - 1) << width
        length = width * 2
        while length < (1 << count):
            mask |= mask << length
            length *= 2
        MASKS[key] = mask
    return mask


def compile_function(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        if position[0] >= len(tokens):
            raise ChangeError("unparsed function '%s'" % text)
        token = tokens[position[0]]
        position[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return "(~%s)" % primary()
        if token == "(":
            value = expression()
            if take() != ")":
                raise ChangeError("unbalanced function '%s'" % text)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "(-1)"
        elif token in names:
            value = "p%d" % names.index(token)
        else:
            raise ChangeError("function '%s' names unknown pin %s" % (text, token))
        while peek() == "'":
            take()
            value = "(~%s)" % value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, product())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, exclusive())
        return value

    code = expression()
    if position[0] != len(tokens):
        raise ChangeError("unparsed function '%s'" % text)
    arguments = ", ".join("p%d" % index for index in range(len(names)))
    return eval("lambda %s: %s" % (arguments, code))


def parse_function(text, names):
    count = len(names)
    full = (1 << (1 << count)) - 1
    return compile_function(text, names)(*[variable_mask(index, count) for index in range(count)]) & full


class Master:
    def __init__(self, cell):
        self.name = cell.name
        self.cell = cell
        self.kind = None
        self.inputs = cell.inputs()
        self.outputs = cell.outputs()
        self.tables = {}
        self.evaluate = {}
        if cell.clock_gate:
            self.kind = "clock_gate"
        elif cell.sequential:
            self.kind = "register"
        elif self.outputs and all(pin in cell.functions for pin in self.outputs):
            functions = [cell.functions[pin] for pin in self.outputs]
            if not self.inputs and all(text in ("0", "1") for text in functions):
                self.kind = "tie"
                self.tables = {pin: int(cell.functions[pin]) for pin in self.outputs}
            else:
                self.kind = "logic"
                if len(self.inputs) > 12:
                    raise ChangeError("cell %s has too many inputs" % cell.name)
                for pin in self.outputs:
                    self.evaluate[pin] = compile_function(cell.functions[pin], self.inputs)
                    count = len(self.inputs)
                    self.tables[pin] = self.evaluate[pin](
                        *[variable_mask(index, count) for index in range(count)]) & ((1 << (1 << count)) - 1)
        else:
            self.kind = "box"


# yosys internal gates of the netlists before technology mapping

GENERIC_GATES = {
    "$_BUF_": (["A"], "A"),
    "$_NOT_": (["A"], "!A"),
    "$_AND_": (["A", "B"], "A*B"),
    "$_NAND_": (["A", "B"], "!(A*B)"),
    "$_OR_": (["A", "B"], "A+B"),
    "$_NOR_": (["A", "B"], "!(A+B)"),
    "$_XOR_": (["A", "B"], "A^B"),
    "$_XNOR_": (["A", "B"], "!(A^B)"),
    "$_ANDNOT_": (["A", "B"], "A*!B"),
    "$_ORNOT_": (["A", "B"], "A+!B"),
    "$_MUX_": (["A", "B", "S"], "(A*!S)+(B*S)"),
    "$_NMUX_": (["A", "B", "S"], "!((A*!S)+(B*S))"),
    "$_AOI3_": (["A", "B", "C"], "!((A*B)+C)"),
    "$_OAI3_": (["A", "B", "C"], "!((A+B)*C)"),
    "$_AOI4_": (["A", "B", "C", "D"], "!((A*B)+(C*D))"),
    "$_OAI4_": (["A", "B", "C", "D"], "!((A+B)*(C+D))"),
}


def generic_cells(cells):
    for name, (inputs, function) in GENERIC_GATES.items():
        cell = Cell(name)
        for pin in inputs:
            cell.pins[pin] = "input"
        cell.pins["Y"] = "output"
        cell.functions["Y"] = function
        cells[name] = cell


# verilog netlists

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse(path)

    def parse(self, path):
        with open_text(path) as handle:
            text = handle.read()
        tokens = []
        offsets = []
        for match in TOKEN.finditer(text):
            escaped, word, number, symbol = match.groups()
            if escaped:
                tokens.append(("id", escaped[1:]))
            elif word:
                tokens.append(("word", word))
            elif number:
                tokens.append(("number", number))
            elif symbol:
                tokens.append(("symbol", symbol))
            else:
                continue
            offsets.append(match.start())
        self.text = text
        self.tokens = tokens
        self.offsets = offsets
        self.position = 0
        modules = []
        while self.position < len(tokens):
            kind, value = self.take()
            if kind == "word" and value == "module":
                modules.append(self.parse_module())
            else:
                self.fail("expected module")
        if not modules:
            raise ChangeError("%s: no module" % path)
        instantiated = {instance[0] for module in modules for instance in module["instances"].values()}
        tops = [module for module in modules if module["name"] not in instantiated]
        if len(tops) != 1:
            raise ChangeError("%s: expected one flat module, found %d tops" % (path, len(tops)))
        top = tops[0]
        self.module = top["name"]
        self.ports = top["ports"]
        self.directions = top["directions"]
        self.ranges = top["ranges"]
        self.instances = top["instances"]
        self.assigns = top["assigns"]
        del self.text, self.tokens, self.offsets

    def fail(self, message):
        index = min(self.position, len(self.offsets) - 1)
        line = self.text.count("\n", 0, self.offsets[index]) + 1 if index >= 0 else 0
        raise ChangeError("%s:%d: %s" % (self.path, line, message))

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol or kind not in ("symbol", "word"):
            self.fail("expected '%s', found '%s'" % (symbol, value))

    def name(self):
        kind, value = self.take()
        if kind not in ("id", "word"):
            self.fail("expected a name, found '%s'" % value)
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            self.fail("expected a number, found '%s'" % value)
        return int(value)

    def parse_range(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return (high, low)

    def parse_module(self):
        module = {"name": self.name(), "ports": [], "directions": {}, "ranges": {}, "instances": {},
                  "assigns": []}
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.parse_declaration(module, header=True)
                else:
                    module["ports"].append(self.name())
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            kind, value = self.take()
            if kind == "word" and value == "endmodule":
                return module
            if kind == "word" and value in ("input", "output", "inout", "wire", "reg", "tri", "supply0",
                                            "supply1"):
                self.position -= 1
                self.parse_declaration(module)
            elif kind == "word" and value == "assign":
                while True:
                    left = self.parse_expression(module)
                    self.expect("=")
                    right = self.parse_expression(module)
                    if len(left) != len(right):
                        self.fail("assignment widths differ")
                    module["assigns"].append((left, right))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.expect(";")
            elif kind in ("word", "id"):
                self.parse_instance(module, value)
            else:
                self.fail("unparsed statement at '%s'" % value)

    def parse_declaration(self, module, header=False):
        kind = self.name()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        bits = None
        if self.peek()[1] == "[":
            bits = self.parse_range()
        while True:
            name = self.name()
            if bits:
                module["ranges"][name] = bits
            if kind in ("input", "output", "inout"):
                module["directions"][name] = kind
                if header:
                    module["ports"].append(name)
            if self.peek()[1] == "=":
                self.fail("declaration assignments are not handled")
            if self.peek()[1] == "," and not (header and self.tokens[self.position + 1][1] in
                                              ("input", "output", "inout")):
                self.take()
                if header and self.peek()[1] == ")":
                    return
                continue
            break
        if not header:
            self.expect(";")

    def parse_instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.name()
        if self.peek()[1] == "[":
            self.fail("instance arrays are not handled")
        self.expect("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("instance %s: only named connections are handled" % name)
            self.take()
            pin = self.name()
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.parse_expression(module)
            self.expect(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        if name in module["instances"]:
            self.fail("instance %s appears twice" % name)
        module["instances"][name] = (master, connections)

    def parse_expression(self, module):
        kind, value = self.take()
        if value == "{":
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                self.expect("{")
                inner = self.parse_concatenation(module)
                self.expect("}")
                return inner * count
            self.position -= 1
            self.take()
            return self.parse_concatenation(module)
        if kind == "number":
            return self.constant(value)
        if kind not in ("id", "word"):
            self.fail("unexpected '%s' in an expression" % value)
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.expect("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            self.expect("]")
            return ["%s[%d]" % (value, high)]
        if value in module["ranges"]:
            high, low = module["ranges"][value]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
        return [value]

    def parse_concatenation(self, module):
        bits = []
        while True:
            bits.extend(self.parse_expression(module))
            if self.peek()[1] == ",":
                self.take()
                continue
            break
        self.expect("}")
        return bits

    def constant(self, text):
        if "'" not in text:
            self.fail("unsized constant %s" % text)
        width, value = text.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "").lower()
        if base != "b":
            if any(digit in "xz?" for digit in digits):
                self.fail("constant %s with unknown digits" % text)
            number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
            digits = bin(number)[2:]
        width = int(width) if width else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        bits = []
        for digit in digits:
            if digit not in "01":
                self.fail("constant %s with unknown digits" % text)
            bits.append(int(digit))
        return bits

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


# connectivity

class Design:
    def __init__(self, netlist, masters, blackboxes, label):
        self.netlist = netlist
        self.label = label
        self.alias = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.cells = {}
        self.input_ports = []
        self.output_ports = []
        self.warnings = []
        self.build(masters, blackboxes)

    def find(self, bit):
        path = []
        while isinstance(bit, str) and bit in self.alias:
            path.append(bit)
            bit = self.alias[bit]
        for item in path:
            self.alias[item] = bit
        return bit

    def pin_bits(self, master, pin, bits):
        if len(bits) == 1 and (master is None or pin not in master.cell.buses):
            return [(pin, bits[0])]
        width = len(bits)
        low = 0
        ascending = False
        if master is not None and pin in master.cell.buses:
            first, last = master.cell.buses[pin]
            if first is not None and last is not None:
                if abs(first - last) + 1 != width:
                    raise ChangeError("%s: pin %s of %s is %d bits wide, connected to %d" %
                                      (self.label, pin, master.name, abs(first - last) + 1, width))
                low = min(first, last)
                ascending = first < last
        result = []
        for position, bit in enumerate(bits):
            index = low + position if ascending else low + width - 1 - position
            result.append(("%s[%d]" % (pin, index), bit))
        return result

    def build(self, masters, blackboxes):
        netlist = self.netlist
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                if isinstance(target, int):
                    raise ChangeError("%s: assignment to a constant" % self.label)
                target = self.find(target)
                source = self.find(source)
                if target == source:
                    continue
                if isinstance(target, int):
                    if isinstance(source, int) and source != target:
                        raise ChangeError("%s: constants %d and %d joined" % (self.label, target, source))
                    if not isinstance(source, int):
                        self.alias[source] = target
                    continue
                self.alias[target] = source

        for port in netlist.ports:
            direction = netlist.directions.get(port)
            if direction == "inout":
                raise ChangeError("%s: inout port %s" % (self.label, port))
            for bit in netlist.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.input_ports.append(bit)
                    self.set_driver(net, ("port", bit))
                else:
                    self.output_ports.append(bit)

        unknown = set()
        pending = []
        for name, (master_name, connections) in netlist.instances.items():
            master = masters.get(master_name)
            box = any(fnmatch.fnmatchcase(master_name, pattern) for pattern in blackboxes)
            if master is None and not box:
                unknown.add(master_name)
                continue
            kind = master.kind if master is not None else "box"
            if box:
                kind = "box"
            pins = {}
            for pin, bits in connections.items():
                for pin_bit, bit in self.pin_bits(master, pin, bits):
                    pins[pin_bit] = self.find(bit)
            cell = {"name": name, "master": master_name, "kind": kind, "pins": pins, "model": master,
                    "inputs": [], "outputs": []}
            self.cells[name] = cell
            if master is not None:
                for pin_bit, net in pins.items():
                    base = pin_bit.split("[")[0]
                    direction = master.cell.pins.get(pin_bit, master.cell.pins.get(base))
                    if direction is None:
                        raise ChangeError("%s: instance %s connects pin %s, which %s does not have" %
                                          (self.label, name, pin_bit, master_name))
                    if direction == "output":
                        cell["outputs"].append(pin_bit)
                        if not isinstance(net, int):
                            self.set_driver(net, ("pin", name, pin_bit))
                    else:
                        cell["inputs"].append(pin_bit)
            else:
                pending.append(cell)
        if unknown:
            raise ChangeError("%s: cells not found in the Liberty files: %s" %
                              (self.label, " ".join(sorted(unknown))))

        # box pins without a view: a pin on a net that nothing else drives is an output
        for cell in pending:
            for pin_bit, net in cell["pins"].items():
                if isinstance(net, int) or net in self.drivers:
                    cell["inputs"].append(pin_bit)
        claimed = Counter()
        for cell in pending:
            for pin_bit, net in cell["pins"].items():
                if pin_bit not in cell["inputs"]:
                    claimed[net] += 1
        for cell in pending:
            for pin_bit, net in cell["pins"].items():
                if pin_bit in cell["inputs"]:
                    continue
                if claimed[net] > 1:
                    raise ChangeError("%s: direction of %s/%s unknown; give the block's Liberty view" %
                                      (self.label, cell["name"], pin_bit))
                cell["outputs"].append(pin_bit)
                self.set_driver(net, ("pin", cell["name"], pin_bit))

        for name, cell in self.cells.items():
            for pin_bit in cell["inputs"]:
                net = cell["pins"][pin_bit]
                if not isinstance(net, int):
                    self.loads[net].append((name, pin_bit))

    def set_driver(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise ChangeError("%s: net %s has two drivers (%s and %s)" %
                              (self.label, net, self.describe(self.drivers[net]), self.describe(driver)))
        self.drivers[net] = driver

    @staticmethod
    def describe(driver):
        if driver[0] == "port":
            return "port " + driver[1]
        return "%s/%s" % (driver[1], driver[2])

    def port_net(self, bit):
        return self.find(bit)


# structural and functional hashing

CONSTANT = 0
PATTERNS = 512
PATTERN_MASK = (1 << PATTERNS) - 1
PROOF_LEAVES = 20
PROOF_CELLS = 1500
PROOF_STEPS = 24
CANDIDATES = 4


class Hasher:
    def __init__(self):
        self.table = {}
        self.classes = 1
        self.old_classes = None
        self.memo = {}
        self.random = random.Random(7)
        self.patterns = {CONSTANT: 0}
        self.shared = {CONSTANT}
        self.signatures = {}
        self.representatives = {}
        self.proved = 0
        self.refuted = 0
        self.abandoned = 0

    def fresh(self):
        self.classes += 1
        return self.classes - 1

    def lookup(self, key):
        if key not in self.table:
            self.table[key] = (self.fresh(), 0)
        return self.table[key]

    def pattern(self, value):
        class_id, polarity = value
        if class_id not in self.patterns:
            self.patterns[class_id] = self.random.getrandbits(PATTERNS)
        return self.patterns[class_id] ^ (PATTERN_MASK if polarity else 0)

    def gate_key(self, table, pins, values):
        leaves = []
        for value in values:
            if value[0] != CONSTANT and value[0] not in leaves:
                leaves.append(value[0])
        leaves.sort()
        pattern = tuple((leaves.index(value[0]) if value[0] != CONSTANT else -1, value[1])
                        for value in values)
        memo_key = (table, pins, pattern, len(leaves))
        reduced = self.memo.get(memo_key)
        if reduced is None:
            reduced = self.reduce(table, pattern, len(leaves))
            self.memo[memo_key] = reduced
        support, truth, polarity = reduced
        if not support:
            return None, (CONSTANT, truth ^ polarity)
        chosen = tuple(leaves[index] for index in support)
        if len(support) == 1 and truth == 2:
            return None, (chosen[0], polarity)
        return ("gate", chosen, truth), polarity

    @staticmethod
    def evaluate(table, pattern, count):
        truth = 0
        for row in range(1 << count):
            index = 0
            for position, (leaf, polarity) in enumerate(pattern):
                bit = polarity if leaf < 0 else ((row >> leaf) & 1) ^ polarity
                index |= bit << position
            if (table >> index) & 1:
                truth |= 1 << row
        return truth

    def reduce(self, table, pattern, count):
        truth = self.evaluate(table, pattern, count)
        full = (1 << (1 << count)) - 1
        support = []
        for leaf in range(count):
            mask = variable_mask(leaf, count)
            if ((truth & mask) >> (1 << leaf)) != (truth & ~mask & full):
                support.append(leaf)
        if len(support) != count:
            narrowed = 0
            for row in range(1 << len(support)):
                full_row = 0
                for position, leaf in enumerate(support):
                    full_row |= ((row >> position) & 1) << leaf
                narrowed |= ((truth >> full_row) & 1) << row
            truth = narrowed
        polarity = truth & 1
        if polarity:
            truth = ~truth & ((1 << (1 << len(support))) - 1)
        return tuple(support), truth, polarity


def topological(design, cells):
    driven_by = {}
    for cell in cells:
        for pin in cell["outputs"]:
            driven_by[cell["pins"][pin]] = cell
    waiting = {}
    users = defaultdict(list)
    ready = []
    for cell in cells:
        count = 0
        for pin in cell["inputs"]:
            net = cell["pins"][pin]
            if not isinstance(net, int) and net in driven_by:
                users[net].append(cell)
                count += 1
        waiting[cell["name"]] = count
        if count == 0:
            ready.append(cell)
    ready.sort(key=lambda cell: cell["name"], reverse=True)
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for pin in cell["outputs"]:
            for user in users.get(cell["pins"][pin], ()):
                waiting[user["name"]] -= 1
                if waiting[user["name"]] == 0:
                    ready.append(user)
    if len(order) != len(cells):
        stuck = sorted(name for name, count in waiting.items() if count > 0)
        raise ChangeError("%s: combinational loop through %d cells, for example %s" %
                          (design.label, len(stuck), " ".join(stuck[:5])))
    return order


def hash_design(design, hasher, side, register_names, reference=None, only=None, preset=None):
    values = {}
    design.values = values
    for port in design.input_ports:
        values[design.port_net(port)] = hasher.lookup(("port", port))

    logic = []
    for name, cell in design.cells.items():
        kind = cell["kind"]
        if kind == "tie":
            for pin in cell["outputs"]:
                values[cell["pins"][pin]] = (CONSTANT, cell["model"].tables[pin])
        elif kind in ("register", "clock_gate", "box"):
            label = register_names.get(name, name) if kind == "register" else name
            for pin in cell["outputs"]:
                values[cell["pins"][pin]] = hasher.lookup((kind, label, pin))
        elif kind == "logic" and (only is None or name in only):
            logic.append(cell)
    values.update(preset or {})
    if side == "old":
        hasher.source_classes = set(value[0] for value in values.values())
        for net, value in values.items():
            hasher.representatives.setdefault(value[0], (net, value[1]))
    else:
        for value in values.values():
            if value[0] in hasher.source_classes:
                hasher.shared.add(value[0])

    # undriven nets read as named sources so that the same net matches on both sides
    def value_of(net):
        if isinstance(net, int):
            return (CONSTANT, net)
        if net not in values:
            if net in design.drivers:
                return None
            design.warnings.append("net %s has no driver" % net)
            values[net] = hasher.lookup(("undriven", net))
        return values[net]

    design.value_of = value_of
    order = topological(design, logic)
    design.order = {cell["name"]: index for index, cell in enumerate(order)}
    design.patterns = patterns = {}
    prover = Prover(hasher, reference, design) if side == "new" else None
    for cell in order:
        model = cell["model"]
        inputs = []
        for pin in model.inputs:
            value = value_of(cell["pins"][pin]) if pin in cell["pins"] else None
            if value is None:
                raise ChangeError("%s: instance %s leaves input %s open" % (design.label, cell["name"], pin))
            inputs.append(value)
        input_patterns = [hasher.pattern(value) for value in inputs]
        for pin in cell["outputs"]:
            net = cell["pins"][pin]
            key, polarity = hasher.gate_key(model.tables[pin], len(model.inputs), inputs)
            simulated = model.evaluate[pin](*input_patterns) & PATTERN_MASK
            if key is None:
                values[net] = polarity
                continue
            found = hasher.table.get(key)
            if side == "old":
                if found is None:
                    found = hasher.lookup(key)
                    hasher.patterns[found[0]] = simulated ^ (PATTERN_MASK if found[1] ^ polarity else 0)
                    signature = simulated ^ (PATTERN_MASK if simulated & 1 else 0)
                    hasher.signatures.setdefault(signature, []).append(net)
                values[net] = (found[0], found[1] ^ polarity)
                hasher.representatives.setdefault(found[0], (net, found[1] ^ polarity))
                continue
            if found is None or found[0] >= hasher.old_classes:
                proved = prover.match(net, cell, simulated)
                if proved is not None:
                    found = (proved[0], proved[1] ^ polarity)
                    hasher.table[key] = found
                elif found is None:
                    found = hasher.lookup(key)
                    hasher.patterns[found[0]] = simulated ^ (PATTERN_MASK if found[1] ^ polarity else 0)
            value = (found[0], found[1] ^ polarity)
            if value[0] < hasher.old_classes:
                hasher.shared.add(value[0])
            values[net] = value
    return values


class Prover:
    # A candidate from simulation counts only once both cones agree on every assignment of a common cut
    def __init__(self, hasher, old, new):
        self.hasher = hasher
        self.old = old
        self.new = new

    def match(self, net, cell, simulated):
        signature = simulated ^ (PATTERN_MASK if simulated & 1 else 0)
        tried = set()
        candidates = [None] if signature == 0 else self.hasher.signatures.get(signature, [])
        for candidate in candidates:
            if candidate is not None:
                value = self.old.values[candidate]
                if value[0] in tried:
                    continue
                tried.add(value[0])
            if len(tried) > CANDIDATES:
                break
            result = self.prove(net, candidate)
            if result is not None:
                self.hasher.proved += 1
                return result
        return None

    def cone(self, design, net, stop):
        cells = []
        leaves = {}
        stack = [net]
        seen = set()
        first = True
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = design.value_of(current)
            driver = design.drivers.get(current) if not isinstance(current, int) else None
            cell = design.cells[driver[1]] if driver and driver[0] == "pin" else None
            expandable = cell is not None and cell["kind"] == "logic"
            if value is not None and (value[0] == CONSTANT or not expandable or
                                      (not first and stop(value[0]))):
                leaves[current] = value
                first = False
                continue
            first = False
            if not expandable:
                return None
            cells.append(cell)
            if len(cells) > PROOF_CELLS:
                return None
            for pin in cell["inputs"]:
                stack.append(cell["pins"][pin])
        cells.sort(key=lambda item: design.order[item["name"]])
        return cells, leaves

    def old_truths(self, targets, variables, count, full):
        old = self.old
        tables = {}
        stack = list(targets)
        while stack:
            net = stack[-1]
            if net in tables:
                stack.pop()
                continue
            if isinstance(net, int):
                tables[net] = full if net else 0
                stack.pop()
                continue
            if net in variables:
                tables[net] = variable_mask(variables[net], count)
                stack.pop()
                continue
            value = old.values.get(net)
            if value is not None and value[0] == CONSTANT:
                tables[net] = full if value[1] else 0
                stack.pop()
                continue
            driver = old.drivers.get(net)
            cell = old.cells[driver[1]] if driver and driver[0] == "pin" else None
            if cell is None or cell["kind"] != "logic":
                return None
            missing = [cell["pins"][pin] for pin in cell["model"].inputs if cell["pins"][pin] not in tables]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            arguments = [tables[cell["pins"][pin]] for pin in cell["model"].inputs]
            for pin in cell["outputs"]:
                tables[cell["pins"][pin]] = cell["model"].evaluate[pin](*arguments) & full
        return tables

    def new_truth(self, cone, net, leaf_tables, full):
        cells, leaves = cone
        tables = dict(leaf_tables)
        for cell in cells:
            model = cell["model"]
            arguments = []
            for pin in model.inputs:
                source = cell["pins"][pin]
                arguments.append(full if source == 1 else 0 if source == 0 else tables[source])
            for pin in cell["outputs"]:
                tables[cell["pins"][pin]] = model.evaluate[pin](*arguments) & full
        return tables[net]

    def prove(self, net, candidate):
        # Both sides are expressed over one cut of the old netlist. A mismatch over a cut can come from
        # leaves that depend on each other, so the deepest leaf is opened and the check repeated.
        hasher = self.hasher
        old_classes = hasher.old_classes
        new_cone = self.cone(self.new, net, lambda class_id: class_id < old_classes)
        if new_cone is None:
            hasher.abandoned += 1
            return None
        frontier = set()
        extra = {}
        links = {}
        for leaf, (class_id, polarity) in new_cone[1].items():
            if class_id == CONSTANT:
                links[leaf] = (None, polarity)
            elif class_id < old_classes:
                representative, offset = hasher.representatives[class_id]
                frontier.add(representative)
                links[leaf] = (representative, offset ^ polarity)
            else:
                extra.setdefault(class_id, len(extra))
                links[leaf] = (("extra", class_id), polarity)
        targets = [representative for representative, _ in links.values()
                   if isinstance(representative, str)]
        if candidate is not None:
            old_cone = self.cone(self.old, candidate, lambda class_id: class_id in hasher.shared)
            if old_cone is None:
                hasher.abandoned += 1
                return None
            for leaf, value in old_cone[1].items():
                if value[0] != CONSTANT:
                    frontier.add(leaf)
            targets.append(candidate)
        for _ in range(PROOF_STEPS):
            count = len(frontier) + len(extra)
            if count > PROOF_LEAVES:
                hasher.abandoned += 1
                return None
            full = (1 << (1 << count)) - 1
            variables = {leaf: index for index, leaf in enumerate(sorted(frontier))}
            tables = self.old_truths(targets, variables, count, full)
            if tables is None:
                hasher.abandoned += 1
                return None
            leaf_tables = {}
            for leaf, (representative, polarity) in links.items():
                if representative is None:
                    table = 0
                elif isinstance(representative, tuple):
                    table = variable_mask(len(frontier) + extra[representative[1]], count)
                else:
                    table = tables[representative]
                leaf_tables[leaf] = table ^ (full if polarity else 0)
            new_table = self.new_truth(new_cone, net, leaf_tables, full)
            if candidate is None:
                if new_table in (0, full):
                    return (CONSTANT, 1 if new_table else 0)
            else:
                old_table = tables[candidate]
                value = self.old.values[candidate]
                if new_table == old_table:
                    return value
                if new_table == old_table ^ full:
                    return (value[0], value[1] ^ 1)
            deepest = None
            for leaf in frontier:
                driver = self.old.drivers.get(leaf)
                if driver and driver[0] == "pin" and self.old.cells[driver[1]]["kind"] == "logic":
                    rank = self.old.order[driver[1]]
                    if deepest is None or rank > deepest[0]:
                        deepest = (rank, leaf, self.old.cells[driver[1]])
            if deepest is None:
                hasher.refuted += 1
                return None
            frontier.discard(deepest[1])
            for pin in deepest[2]["inputs"]:
                source = deepest[2]["pins"][pin]
                if not isinstance(source, int) and self.old.values.get(source, (None,))[0] != CONSTANT:
                    frontier.add(source)
        hasher.abandoned += 1
        return None


# equivalence of compare points

def cone_module(design, prefix, nets, inputs):
    names = {}
    body = []
    used_inputs = set()

    def name(net):
        if isinstance(net, int):
            return "1'b%d" % net
        value = design.values.get(net)
        driver = design.drivers.get(net)
        cell = design.cells[driver[1]] if driver and driver[0] == "pin" else None
        if value is not None and (value[0] == CONSTANT):
            return "1'b%d" % value[1]
        if cell is None or cell["kind"] != "logic":
            if value is None:
                raise ChangeError("%s: net %s has no value" % (design.label, net))
            used_inputs.add(value[0])
            return "%sc%d" % ("~" if value[1] else "", value[0])
        if net not in names:
            names[net] = "%s%d" % (prefix, len(names) + 1)
            pending.append(net)
        return names[net]

    pending = []
    outputs = []
    for index, net in enumerate(nets):
        outputs.append("  assign p%d = %s;" % (index, name(net)))
    done = set()
    while pending:
        net = pending.pop()
        if net in done:
            continue
        done.add(net)
        driver = design.drivers[net]
        cell = design.cells[driver[1]]
        model = cell["model"]
        connections = {pin: "(%s)" % name(cell["pins"][pin]) for pin in model.inputs}
        body.append("  assign %s = %s;" % (names[net], function_expression(
            model.cell.functions[driver[2]], model.inputs, connections)))
    inputs.update(used_inputs)
    return names, body, outputs


def prove_points(old, new, pairs, out_dir, yosys):
    inputs = set()
    old_names, old_body, old_outputs = cone_module(old, "a", [pair[0] for pair in pairs], inputs)
    new_names, new_body, new_outputs = cone_module(new, "b", [pair[1] for pair in pairs], inputs)
    ports = ["c%d" % class_id for class_id in sorted(inputs)] + ["p%d" % index for index in range(len(pairs))]
    text = []
    for module, names, body, outputs in (("gold", old_names, old_body, old_outputs),
                                         ("gate", new_names, new_body, new_outputs)):
        text.append("module %s (%s);" % (module, ", ".join(ports)))
        text += ["  input c%d;" % class_id for class_id in sorted(inputs)]
        text += ["  output p%d;" % index for index in range(len(pairs))]
        text += ["  wire %s;" % wire for wire in names.values()]
        text += body + outputs
        text.append("endmodule")
    source = os.path.join(out_dir, "points_miter.v")
    with open(source, "w") as handle:
        handle.write("\n".join(text) + "\n")
    log = os.path.join(out_dir, "points_equiv.log")
    script = "read_verilog %s; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status" % source
    with open(log, "w") as handle:
        result = subprocess.run([yosys, "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ChangeError("equivalence run failed, see %s" % log)
    unproven = set()
    proven_count = None
    with open(log) as handle:
        listing = False
        for line in handle:
            match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", line)
            if match:
                proven_count = int(match.group(1))
                listing = True
                continue
            if listing:
                for found in re.findall(r"\\p(\d+)_gold\b", line):
                    unproven.add(int(found))
    if proven_count is None:
        raise ChangeError("equivalence run gave no status, see %s" % log)
    if proven_count + len(unproven) != len(pairs):
        raise ChangeError("equivalence run checked %d of %d points, see %s" %
                          (proven_count + len(unproven), len(pairs), log))
    return unproven


# compare points

def base_register_name(name):
    return name.split("$_")[0] if "$_" in name else name


UNNAMED = re.compile(r"_\d+_")


def match_registers(old, new):
    # Registers that yosys could not name after a wire carry a number that moves between runs, so they
    # are paired by their order within their clock and master.
    old_registers = {name for name, cell in old.cells.items() if cell["kind"] == "register"}
    new_registers = {name for name, cell in new.cells.items() if cell["kind"] == "register"}
    names = {name: name for name in new_registers & old_registers if not UNNAMED.fullmatch(name)}
    renamed = []
    by_base_old = defaultdict(list)
    for name in old_registers - new_registers:
        by_base_old[base_register_name(name)].append(name)
    by_base_new = defaultdict(list)
    for name in new_registers - old_registers:
        by_base_new[base_register_name(name)].append(name)
    for base, candidates in by_base_new.items():
        if UNNAMED.fullmatch(base):
            continue
        if len(candidates) == 1 and len(by_base_old.get(base, [])) == 1:
            names[candidates[0]] = by_base_old[base][0]
            renamed.append((candidates[0], by_base_old[base][0], "type"))

    def groups(design, registers):
        found = defaultdict(list)
        for name in registers:
            if UNNAMED.fullmatch(name):
                cell = design.cells[name]
                clocks = sorted(cell["model"].cell.clocks)
                root = clock_root(design, cell["pins"][clocks[0]]) if clocks and clocks[0] in cell["pins"] else None
                found[(root, cell["master"])].append(name)
        return found

    old_groups = groups(old, old_registers)
    for key, candidates in groups(new, new_registers).items():
        if len(candidates) == len(old_groups.get(key, [])):
            for new_name, old_name in zip(sorted(candidates, key=lambda name: int(name[1:-1])),
                                          sorted(old_groups[key], key=lambda name: int(name[1:-1]))):
                names[new_name] = old_name
                renamed.append((new_name, old_name, "order"))
    return names, renamed


def compare_points(design, names, level_boxes):
    points = {}
    for port in design.output_ports:
        points[("output", port, "")] = design.port_net(port)
    for name, cell in design.cells.items():
        kind = cell["kind"]
        if kind == "register":
            label = names.get(name, name)
            clocks = cell["model"].cell.clocks
            for pin in cell["inputs"]:
                if pin not in clocks:
                    points[("register", label, pin)] = cell["pins"][pin]
        elif kind == "clock_gate":
            clocks = cell["model"].cell.clocks
            for pin in cell["inputs"]:
                if pin not in clocks:
                    points[("clock_gate", name, pin)] = cell["pins"][pin]
        elif kind == "box":
            clocks = cell["model"].cell.clocks if cell["model"] else set()
            for pin in cell["inputs"]:
                if pin.split("[")[0] not in clocks and pin not in clocks and pin != "clk":
                    points[("macro", name, pin)] = cell["pins"][pin]
    return points


def clock_root(design, net):
    seen = set()
    while True:
        if isinstance(net, int):
            return ("const", net)
        if net in seen:
            return ("loop", net)
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            return ("open", net)
        if driver[0] == "port":
            return ("port", driver[1])
        cell = design.cells[driver[1]]
        if cell["kind"] == "clock_gate":
            return ("gate", cell["name"])
        if cell["kind"] == "logic" and len(cell["inputs"]) == 1 and \
                cell["model"].tables[driver[2]] == 2:
            net = cell["pins"][cell["inputs"][0]]
            continue
        return ("cell", cell["name"])


# anchors in the released database

def anchor_for(old, final_cells, final_ports, members, wanted):
    # prefer a driver of the wanted polarity that the released database still holds
    candidates = []
    for net, polarity in members:
        driver = old.drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            if driver[1] in final_ports:
                candidates.append((polarity != wanted, 0, 0, {"port": driver[1]}, polarity))
            continue
        _, inst, pin = driver
        cell = old.cells[inst]
        if cell["kind"] == "tie":
            continue
        final = final_cells.get(inst)
        if final is None or pin not in final:
            continue
        rank = {"register": 1, "box": 2, "clock_gate": 3}.get(cell["kind"], 4)
        candidates.append((polarity != wanted, rank, old.order.get(inst, 0), {"inst": inst, "pin": pin},
                           polarity))
    if not candidates:
        return None
    candidates.sort(key=lambda item: item[:3])
    best = candidates[0]
    return best[3], best[4]


def final_pins(final):
    cells = {}
    for name, (master, connections) in final.instances.items():
        pins = set()
        for pin, bits in connections.items():
            if len(bits) == 1:
                pins.add(pin)
            else:
                for position in range(len(bits)):
                    pins.add("%s[%d]" % (pin, len(bits) - 1 - position))
        cells[name] = pins
    ports = set()
    for port in final.ports:
        ports.update(final.port_bits(port))
    return cells, ports


# patch extraction and mapping

# mapper gates and the spare pins they land on
GATES = [
    ("inv", "$_NOT_", [("A", "A")]),
    ("nand2", "$_NAND_", [("A", "A"), ("B", "B")]),
    ("nor2", "$_NOR_", [("A", "A"), ("B", "B")]),
    ("and2", "$_AND_", [("A", "A"), ("B", "B")]),
    ("or2", "$_OR_", [("A", "A"), ("B", "B")]),
    ("aoi21", "$_AOI3_", [("A", "A1"), ("B", "A2"), ("C", "B")]),
    ("oai21", "$_OAI3_", [("A", "A1"), ("B", "A2"), ("C", "B")]),
    ("xor2", "$_XOR_", [("A", "A"), ("B", "B")]),
    ("xnor2", "$_XNOR_", [("A", "A"), ("B", "B")]),
]

def verilog_name(text):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text):
        return text
    return "\\" + text + " "


def verilog_function(text):
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def function_expression(text, pins, connections):
    def substitute(match):
        return connections[match.group(0)]
    pattern = "|".join(re.escape(pin) for pin in sorted(pins, key=len, reverse=True))
    return re.sub(r"(?<![A-Za-z0-9_\[])(?:%s)(?![A-Za-z0-9_\]])" % pattern, substitute,
                  verilog_function(text))


# spare cells of each function in one set, and the gate lists that the mapper tries
SET_CELLS = {"inv": 2, "nand2": 2, "nor2": 2, "and2": 1, "or2": 1, "aoi21": 1, "oai21": 1, "xor2": 1, "xnor2": 1}
GATE_LISTS = [
    "AND,NAND,OR,NOR,XOR,XNOR,AOI3,OAI3",
    "NAND,NOR,XOR,XNOR,AOI3,OAI3",
    "NAND,NOR,XOR,XNOR",
    "AND,NAND,OR,NOR,XOR,XNOR",
]


def run_mapping(out_dir, module_text, script, yosys, gates, variant):
    source = os.path.join(out_dir, "patch_logic.v")
    mapped = os.path.join(out_dir, "patch_mapped_%d.v" % variant)
    with open(source, "w") as handle:
        handle.write(module_text)
    environment = dict(os.environ, PATCH_SOURCE=source, PATCH_MAPPED=mapped, PATCH_GATES=gates)
    log = os.path.join(out_dir, "remap_%d.log" % variant)
    with open(log, "w") as handle:
        result = subprocess.run([yosys, "-c", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0:
        raise ChangeError("mapping onto the spare cells failed, see %s" % log)
    return mapped


def main():
    parser = argparse.ArgumentParser(description="difference between a released and a changed design, mapped "
                                                 "onto spare cells")
    parser.add_argument("--old", required=True, help="released synthesized netlist (synth.v)")
    parser.add_argument("--final", required=True, help="released final netlist")
    parser.add_argument("--old-generic", help="released design before technology mapping")
    parser.add_argument("--new-generic", help="changed design before technology mapping")
    parser.add_argument("--new", help="changed synthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--blackbox", nargs="*", default=["fakeram*", "mlse_slice"])
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "remap.tcl"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    report = []
    try:
        run(arguments, report)
    except ChangeError as error:
        report.append("")
        report.append("FAILED: %s" % error)
        with open(os.path.join(arguments.out, "differences.rpt"), "w") as handle:
            handle.write("\n".join(report) + "\n")
        print("diff.py: error: %s" % error, file=sys.stderr)
        return 1
    return 0


def fan_in(design, nets):
    cells = set()
    stack = [net for net in nets if not isinstance(net, int)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] != "pin":
            continue
        cell = design.cells[driver[1]]
        if cell["kind"] != "logic" or cell["name"] in cells:
            continue
        cells.add(cell["name"])
        for pin in cell["inputs"]:
            source = cell["pins"][pin]
            if not isinstance(source, int):
                stack.append(source)
    return cells


SPARE_FUNCTIONS = {
    "inv": lambda pins: ~pins["A"],
    "nand2": lambda pins: ~(pins["A"] & pins["B"]),
    "nor2": lambda pins: ~(pins["A"] | pins["B"]),
    "and2": lambda pins: pins["A"] & pins["B"],
    "or2": lambda pins: pins["A"] | pins["B"],
    "aoi21": lambda pins: ~((pins["A1"] & pins["A2"]) | pins["B"]),
    "oai21": lambda pins: ~((pins["A1"] | pins["A2"]) & pins["B"]),
    "xor2": lambda pins: pins["A"] ^ pins["B"],
    "xnor2": lambda pins: ~(pins["A"] ^ pins["B"]),
}


def simulate_patch(old, new, hasher, patch, loads, new_points, statuses, blackbox):
    # the released netlist with the patch applied, on the random patterns of the hashing, against the new
    # design at every differing point and every point behind a moved load
    def pattern(value):
        return hasher.pattern(value) & PATTERN_MASK

    def old_pattern(net):
        if isinstance(net, int):
            return PATTERN_MASK if net else 0
        return pattern(old.value_of(net))

    register_nets = {}
    for name, cell in new.cells.items():
        if cell["kind"] == "register" and "QN" in cell["pins"]:
            register_nets[name] = cell["pins"]["QN"]

    def patch_values(net_pattern):
        values = {}
        for identifier, driver in patch["nets"].items():
            if "inst" in driver:
                values[identifier] = net_pattern(old.cells[driver["inst"]]["pins"][driver["pin"]])
            elif "port" in driver:
                values[identifier] = net_pattern(old.port_net(driver["port"]))
            elif "const" in driver:
                values[identifier] = PATTERN_MASK if driver["const"] else 0
        pending = list(patch["cells"])
        for cell in pending:
            if cell["function"] in ("dff", "dffc"):
                values[cell["pins"]["QN"]] = pattern(new.value_of(register_nets[cell["register"]]))
        while pending:
            waiting = []
            for cell in pending:
                if cell["function"] in ("dff", "dffc"):
                    continue
                inputs = {pin: values.get(net) for pin, net in cell["pins"].items() if pin != "Y"}
                if any(value is None for value in inputs.values()):
                    waiting.append(cell)
                    continue
                values[cell["pins"]["Y"]] = SPARE_FUNCTIONS[cell["function"]](inputs) & PATTERN_MASK
            if len(waiting) == len(pending):
                raise ChangeError("patch cells %s form a loop or use undriven nets" %
                                  " ".join(cell["id"] for cell in waiting[:5]))
            pending = waiting
        return values

    keys = [("port", load["port"]) if "port" in load else (load["inst"], load["pin"]) for load in loads]
    cells = {}
    stack = []
    for name, pin in keys:
        if name != "port" and old.cells[name]["kind"] == "logic":
            cells[name] = old.cells[name]
            stack.extend(old.cells[name]["pins"][output] for output in old.cells[name]["outputs"])
    seen = set()
    while stack:
        net = stack.pop()
        if isinstance(net, int) or net in seen:
            continue
        seen.add(net)
        for name, _ in old.loads.get(net, ()):
            cell = old.cells[name]
            if cell["kind"] == "logic" and name not in cells:
                cells[name] = cell
                stack.extend(cell["pins"][pin] for pin in cell["outputs"])
    ordered = sorted(cells.values(), key=lambda item: old.order[item["name"]])

    # The patch reads released nets that the moved loads may reach, so both are evaluated until they
    # settle.
    changed_nets = {}
    previous = None
    for _ in range(10):
        values = patch_values(lambda net: changed_nets[net] if net in changed_nets else old_pattern(net))
        moved = {key: values[load["net"]] for key, load in zip(keys, loads)}
        changed_nets = {}
        for cell in ordered:
            model = cell["model"]
            operands = []
            for pin in model.inputs:
                if (cell["name"], pin) in moved:
                    operands.append(moved[(cell["name"], pin)])
                else:
                    net = cell["pins"][pin]
                    operands.append(changed_nets[net] if net in changed_nets else old_pattern(net))
            for pin in cell["outputs"]:
                changed_nets[cell["pins"][pin]] = model.evaluate[pin](*operands) & PATTERN_MASK
        if (values, changed_nets) == previous:
            break
        previous = (values, changed_nets)
    else:
        raise ChangeError("the patch and the released netlist do not settle, so the moved loads form a loop")

    checked = 0
    failures = []
    for point, net in compare_points(old, {}, blackbox).items():
        kind, name, pin = point
        key = ("port", name) if kind == "output" else (name, pin)
        if key in moved:
            value = moved[key]
        elif net in changed_nets:
            value = changed_nets[net]
        elif point not in statuses:
            continue
        else:
            value = old_pattern(net)
        if point in statuses:
            expected = pattern(new.value_of(new_points[point]))
        else:
            expected = None if point not in new_points else old_pattern(net)
        checked += 1
        if expected is not None and value != expected:
            failures.append(point)
    for cell in patch["cells"]:
        if cell["function"] in ("dff", "dffc"):
            point = ("register", cell["register"], "D")
            checked += 1
            if values[cell["pins"]["D"]] != pattern(new.value_of(new_points[point])):
                failures.append(point)
    return checked, failures


def support_sources(design, net, limit=400):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        driver = design.drivers.get(current)
        cell = design.cells[driver[1]] if driver and driver[0] == "pin" else None
        if cell is None or cell["kind"] != "logic":
            found.add(current)
            continue
        stack.extend(cell["pins"][pin] for pin in cell["inputs"])
    return found


def fan_out(design, net, limit):
    cells = {}
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in design.loads.get(current, ()):
            cell = design.cells[name]
            if cell["kind"] != "logic" or name in cells:
                continue
            cells[name] = cell
            if len(cells) > limit:
                return None
            stack.extend(cell["pins"][output] for output in cell["outputs"])
    return sorted(cells.values(), key=lambda cell: design.order[cell["name"]])


def final_loads(final, masters, source):
    # Loads of a source in the released database, through the buffers that the flow inserted. Scan pins
    # stay where they are, and a clock pin or an output port on the way makes the source unusable.
    alias = {}
    for left, right in final.assigns:
        for target, value in zip(left, right):
            alias[target] = value

    def resolve(bit):
        for _ in range(100):
            if bit not in alias:
                break
            bit = alias[bit]
        return bit

    if not hasattr(final, "net_pins"):
        final.net_pins = defaultdict(list)
        for name, (master, connections) in final.instances.items():
            for pin, bits in connections.items():
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - position)
                    final.net_pins[resolve(bit)].append((name, label, master))
        final.output_nets = {resolve(bit) for port in final.ports if final.directions.get(port) == "output"
                             for bit in final.port_bits(port)}
    if source[0] == "port":
        start = resolve(source[1])
    else:
        master, connections = final.instances[source[0]]
        bits = connections.get(source[1], [])
        if len(bits) != 1:
            return None
        start = resolve(bits[0])
    loads = []
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if isinstance(net, int) or net in seen:
            continue
        seen.add(net)
        if net in final.output_nets:
            return None
        for name, pin, master_name in final.net_pins.get(net, ()):
            if source[0] != "port" and (name, pin) == tuple(source):
                continue
            master = masters.get(master_name)
            if master is None:
                loads.append((name, pin))
                continue
            if pin in master.outputs:
                return None
            if pin in master.cell.clocks:
                return None
            if master.kind == "register" and pin in ("SI", "SE"):
                continue
            if master.kind == "logic" and len(master.inputs) == 1 and len(master.outputs) == 1 and \
                    master.tables[master.outputs[0]] == 2:
                outputs = final.instances[name][1].get(master.outputs[0], [])
                if len(outputs) == 1:
                    stack.append(resolve(outputs[0]))
                    continue
            loads.append((name, pin))
    return sorted(loads)


def find_substitutions(before, new, hasher, old_points, new_points, statuses):
    # A change that feeds a source through new logic (an enable qualified by a new register, say) is
    # made by moving the source's loads onto the new function, instead of rebuilding every point behind
    # it. A substitution counts only if the old design with the source replaced hashes alike to the new
    # design at every point that the source reaches.
    changed = [point for point, status in statuses.items() if status == "changed"]
    if not changed:
        return []
    old_classes = hasher.old_classes
    points_by_net = defaultdict(list)
    for point, net in old_points.items():
        points_by_net[net].append(point)
    region = fan_in(new, [new_points[point] for point in changed])
    replacements = set()
    for name in region:
        cell = new.cells[name]
        for pin in list(cell["outputs"]) + list(cell["inputs"]):
            net = cell["pins"][pin]
            value = new.value_of(net) if not isinstance(net, int) else None
            if value is not None and value[0] >= old_classes:
                replacements.add(net)
    trials = []
    for net in sorted(replacements):
        sources = support_sources(new, net)
        if not sources:
            continue
        for source in sorted(sources):
            value = new.value_of(source)
            if value is None or value[0] >= old_classes or value[0] not in hasher.source_classes:
                continue
            old_net, polarity = hasher.representatives[value[0]]
            if polarity or value[1]:
                continue
            for invert in (0, 1):
                trials.append((old_net, net, invert))
    found = []
    cones = {}
    for old_net, net, invert in trials:
        if old_net not in cones:
            cones[old_net] = fan_out(before, old_net, 5000)
        cone = cones[old_net]
        if cone is None:
            continue
        replacement = new.value_of(net)
        replacement = (replacement[0], replacement[1] ^ invert)
        values = {old_net: replacement}
        for cell in cone:
            model = cell["model"]
            inputs = []
            for pin in model.inputs:
                source = cell["pins"][pin]
                inputs.append(values.get(source) or before.value_of(source))
            for pin in cell["outputs"]:
                key, polarity = hasher.gate_key(model.tables[pin], len(model.inputs), inputs)
                if key is None:
                    values[cell["pins"][pin]] = polarity
                    continue
                result = hasher.table.get(key)
                if result is None:
                    result = hasher.lookup(key)
                values[cell["pins"][pin]] = (result[0], result[1] ^ polarity)
        reached = [point for net_reached in values for point in points_by_net.get(net_reached, ())]
        if not any(statuses.get(point) == "changed" for point in reached):
            continue
        if all(point in new_points and values[old_points[point]] == new.value_of(new_points[point])
               for point in reached):
            found.append((old_net, net, invert, sorted(reached)))
    chosen = []
    covered = set()
    for old_net, net, invert, reached in sorted(found, key=lambda item: (-len(item[3]), item[0], item[1])):
        if covered.isdisjoint(reached):
            chosen.append((old_net, net, invert, reached))
            covered.update(reached)
    return chosen


def add_differences(before, new, hasher, masters, old_points, new_points, points):
    # A point that a new register reaches, and that equals the old point while the register holds one
    # value, is built as the old point corrected where the register is observable:
    # new = old ^ (register at the other value & (one cofactor ^ the other)). The old point is a net of the
    # released netlist, and the two cofactors share all logic but the path from the register.
    old_classes = hasher.old_classes
    results = {}
    for index, point in enumerate(points):
        net = new_points[point]
        sources = support_sources(new, net, limit=20000)
        if not sources:
            continue
        fresh = [source for source in sources if new.value_of(source) is not None and
                 new.value_of(source)[0] >= old_classes and new.drivers.get(source, ("port",))[0] == "pin" and
                 new.cells[new.drivers[source][1]]["kind"] == "register"]
        if len(fresh) != 1:
            continue
        register_net = fresh[0]
        cone = sorted((new.cells[name] for name in fan_in(new, [net])), key=lambda cell: new.order[cell["name"]])
        cofactors = []
        for constant in (0, 1):
            suffix = "\x01%d.%d" % (index, constant)
            renamed = {register_net: constant}
            values = {}
            clones = []
            for cell in cone:
                if not any(cell["pins"][pin] in renamed for pin in cell["inputs"]):
                    continue
                pins = {pin: renamed.get(cell["pins"][pin], cell["pins"][pin]) for pin in cell["inputs"]}
                model = cell["model"]
                inputs = [values.get(pins[pin]) if pins[pin] in values else
                          (CONSTANT, pins[pin]) if isinstance(pins[pin], int) else new.value_of(pins[pin])
                          for pin in model.inputs]
                for pin in cell["outputs"]:
                    output = cell["pins"][pin] + suffix
                    renamed[cell["pins"][pin]] = output
                    pins[pin] = output
                    key, polarity = hasher.gate_key(model.tables[pin], len(model.inputs), inputs)
                    if key is None:
                        values[output] = polarity
                    else:
                        found = hasher.table.get(key) or hasher.lookup(key)
                        values[output] = (found[0], found[1] ^ polarity)
                clones.append({"name": cell["name"] + suffix, "master": cell["master"], "kind": "logic",
                               "pins": pins, "model": model, "inputs": list(cell["inputs"]),
                               "outputs": list(cell["outputs"])})
            top = renamed.get(net, net)
            value = values.get(top) if top in values else new.value_of(top) if not isinstance(top, int) \
                else (CONSTANT, top)
            cofactors.append((top, value, clones))
        wanted = before.value_of(old_points[point])
        matching = [constant for constant in (0, 1) if cofactors[constant][1] == wanted]
        if not matching:
            continue
        same = matching[0]
        prefix = "\x01%d." % index
        added = []

        def gate(master, pins, output):
            added.append({"name": output, "master": master, "kind": "logic", "pins": dict(pins, Y=output),
                          "model": masters[master], "inputs": sorted(pins), "outputs": ["Y"]})
            return output

        # On a single path from the register, the difference is the product of each gate's sensitivity
        # to its one changing input.
        dependent = {register_net}
        path = []
        for cell in cone:
            changing = [pin for pin in cell["inputs"] if cell["pins"][pin] in dependent]
            if changing:
                path.append((cell, changing))
                dependent.update(cell["pins"][pin] for pin in cell["outputs"])
        if all(len(changing) == 1 for _, changing in path):
            sensitivity = []
            for step, (cell, changing) in enumerate(path):
                # a gate's sensitivity on fewer inputs than the gate has is written directly
                model = cell["model"]
                count = len(model.inputs)
                position = model.inputs.index(changing[0])
                mask = variable_mask(position, count)
                table = model.tables["Y"]
                toggled = ((table & mask) >> (1 << position)) ^ (table & ~mask & ((1 << (1 << count)) - 1))
                toggled &= ~mask
                others = [index for index in range(count) if index != position and
                          ((toggled & variable_mask(index, count)) >> (1 << index)) !=
                          (toggled & ~variable_mask(index, count) & ~mask)]
                if not others:
                    if toggled:
                        continue
                elif len(others) == 1:
                    other = cell["pins"][model.inputs[others[0]]]
                    rows = [row for row in range(1 << count) if not (row >> position) & 1 and (toggled >> row) & 1]
                    if all((row >> others[0]) & 1 for row in rows):
                        sensitivity.append(other)
                    else:
                        sensitivity.append(gate("$_NOT_", {"A": other}, "%sstep%d" % (prefix, step)))
                    continue
                outputs = []
                for constant in (0, 1):
                    pins = {pin: constant if pin == changing[0] else cell["pins"][pin] for pin in cell["inputs"]}
                    outputs.append(gate(cell["master"], pins, "%sstep%d.%d" % (prefix, step, constant)))
                sensitivity.append(gate("$_XOR_", {"A": outputs[0], "B": outputs[1]},
                                        "%sstep%d" % (prefix, step)))
            product = sensitivity[0] if sensitivity else 1
            for step, term in enumerate(sensitivity[1:]):
                product = gate("$_AND_", {"A": product, "B": term}, "%sproduct%d" % (prefix, step))
            difference = gate("$_BUF_", {"A": product}, prefix + "difference")
        else:
            for _, _, clones in cofactors:
                added.extend(clones)
            difference = gate("$_XOR_", {"A": cofactors[0][0], "B": cofactors[1][0]}, prefix + "difference")
        select = register_net
        if same == 1:
            select = prefix + "select"
            added.append({"name": select, "master": "$_NOT_", "kind": "logic", "pins": {"A": register_net,
                          "Y": select}, "model": masters["$_NOT_"], "inputs": ["A"], "outputs": ["Y"]})
        marker = prefix + "old"
        observed = gate("$_AND_", {"A": difference, "B": select}, prefix + "observed")
        gate("$_XOR_", {"A": marker, "B": observed}, prefix + "point")
        for cell in added:
            new.cells[cell["name"]] = cell
            for pin in cell["outputs"]:
                new.drivers[cell["pins"][pin]] = ("pin", cell["name"], pin)
        results[point] = (prefix + "point", marker, prefix + "difference")
    return results


def run(arguments, report):
    started = time.time()
    phases = []

    def phase(label):
        phases.append((label, time.time()))

    files = []
    for pattern in arguments.liberty:
        found = sorted(glob.glob(pattern)) if any(char in pattern for char in "*?[") else [pattern]
        if not found:
            raise ChangeError("no Liberty file matches %s" % pattern)
        files.extend(found)
    cells = {}
    for path in files:
        if not os.path.exists(path):
            raise ChangeError("Liberty file %s not found" % path)
        read_liberty(path, cells)
    generic_cells(cells)
    masters = {name: Master(cell) for name, cell in cells.items()}

    # The points are classified on the netlists before technology mapping when they are given, since
    # abc's mapping of a changed design can shift over regions that the change does not touch.
    generic = arguments.old_generic is not None or arguments.new_generic is not None
    if generic and not (arguments.old_generic and arguments.new_generic):
        raise ChangeError("give both --old-generic and --new-generic")
    if not generic and not arguments.new:
        raise ChangeError("give --new, or --old-generic and --new-generic")
    old_netlist = Netlist(arguments.old)
    final_netlist = Netlist(arguments.final)
    old = Design(old_netlist, masters, arguments.blackbox, "old " + arguments.old)
    new_mapped = None
    if generic:
        before = Design(Netlist(arguments.old_generic), masters, arguments.blackbox,
                        "old generic " + arguments.old_generic)
        new = Design(Netlist(arguments.new_generic), masters, arguments.blackbox,
                     "new generic " + arguments.new_generic)
        if arguments.new:
            new_mapped = Netlist(arguments.new)
    else:
        before = old
        new = Design(Netlist(arguments.new), masters, arguments.blackbox, "new " + arguments.new)
    modules = {design.netlist.module for design in (old, before, new)}
    if len(modules) != 1:
        raise ChangeError("netlists of different modules: %s" % " ".join(sorted(modules)))
    level = new.netlist.module
    phase("read")

    # compare points, by structural and functional hashing of the old design against the new
    names, renamed = match_registers(before, new)
    compare = Hasher()
    hash_design(before, compare, "old", {})
    compare.old_classes = compare.classes
    hash_design(new, compare, "new", names, before)
    old_points = compare_points(before, {}, arguments.blackbox)
    new_points = compare_points(new, names, arguments.blackbox)
    phase("hashing")

    statuses = {}
    differing = []
    for point in sorted(new_points):
        if point not in old_points:
            statuses[point] = "new"
        elif new.value_of(new_points[point]) != before.value_of(old_points[point]):
            differing.append(point)
    removed = sorted(point for point in old_points if point not in new_points)

    # points that hashing could not match are proved or refuted on their whole cones back to the registers
    proved_points = []
    if differing:
        pairs = [(old_points[point], new_points[point]) for point in differing]
        unproven = prove_points(before, new, pairs, arguments.out, arguments.yosys)
        for index, point in enumerate(differing):
            if index in unproven:
                statuses[point] = "changed"
            else:
                proved_points.append(point)
    phase("proofs")

    # clocks of matched registers and gates must not move
    for name, cell in new.cells.items():
        if cell["kind"] not in ("register", "clock_gate"):
            continue
        label = names.get(name, name) if cell["kind"] == "register" else name
        if label not in before.cells:
            continue
        for pin in cell["model"].cell.clocks:
            if pin in cell["pins"] and pin in before.cells[label]["pins"]:
                was = clock_root(before, before.cells[label]["pins"][pin])
                now = clock_root(new, cell["pins"][pin])
                if was != now:
                    raise ChangeError("%s/%s moves from clock %s to %s, which spares cannot follow" %
                                      (label, pin, was[1], now[1]))

    # the released netlist must hold the registers and points of the old design, and from here on
    # registers go by their released names
    released_renamed = []
    if generic:
        released, released_renamed = match_registers(old, before)
        for name, cell in before.cells.items():
            if cell["kind"] == "register" and name not in released:
                raise ChangeError("register %s of the old generic netlist is not in %s" % (name, arguments.old))
            if cell["kind"] in ("clock_gate", "box") and name not in old.cells:
                raise ChangeError("%s %s of the old generic netlist is not in %s" %
                                  (cell["kind"].replace("_", " "), name, arguments.old))

        def translate(point):
            if point[0] != "register":
                return point
            return (point[0], released.get(point[1], point[1]), point[2])

        statuses = {translate(point): status for point, status in statuses.items()}
        new_points = {translate(point): net for point, net in new_points.items()}
        old_points = {translate(point): net for point, net in old_points.items()}
        removed = [translate(point) for point in removed]
        proved_points = [translate(point) for point in proved_points]
        names = {name: released.get(label, label) for name, label in names.items()}

    # sources whose loads can move onto a new function, in place of the points behind them
    final_cells, final_ports = final_pins(final_netlist)
    output_nets = {old.port_net(port) for port in old.output_ports}
    substitutions = []
    dropped = []
    if generic:
        for old_net, net, invert, reached in find_substitutions(before, new, compare, old_points, new_points,
                                                                statuses):
            driver = before.drivers[old_net]
            if driver[0] == "port":
                label = driver[1]
                released_net = old.port_net(label) if label in old.input_ports else None
                source = ("port", label)
            else:
                cell = before.cells[driver[1]]
                label = "%s/%s" % (released.get(driver[1], driver[1]) if cell["kind"] == "register"
                                   else driver[1], driver[2])
                released_cell = old.cells.get(label.rsplit("/", 1)[0])
                released_net = released_cell["pins"].get(driver[2]) if released_cell else None
                source = (label.rsplit("/", 1)[0], driver[2])
            moved = old.loads.get(released_net, []) if released_net is not None else []
            clocked = any(old.cells[name]["model"] is not None and pin in old.cells[name]["model"].cell.clocks
                          for name, pin in moved)
            found = final_loads(final_netlist, masters, source) if source[0] == "port" or \
                source[0] in final_netlist.instances else None

            # the released database must hold the same loads behind its buffers as the synthesized netlist
            leaves = set()
            stack = [released_net]
            while found and stack:
                current = stack.pop()
                for name, pin in old.loads.get(current, ()):
                    model = old.cells[name]["model"]
                    if model is not None and model.kind == "logic" and len(model.inputs) == 1 and \
                            model.tables[model.outputs[0]] == 2:
                        stack.append(old.cells[name]["pins"][model.outputs[0]])
                    else:
                        leaves.add((name, pin))
            if found and ({load for load in leaves if load[0] in final_cells} - set(found) or
                          {load for load in found if load[0] in old.cells} - leaves):
                found = None
            if not moved or clocked or released_net in output_nets or not found:
                dropped.append(label)
                continue
            substitutions.append({"key": ("substitute", label, ""), "net": net, "invert": invert,
                                  "points": reached, "loads": sorted(moved), "final_loads": found})
    covered = {point for item in substitutions for point in item["points"]}
    patch_points = {point: (new_points[point], 0) for point in statuses if point not in covered}
    for item in substitutions:
        patch_points[item["key"]] = (item["net"], item["invert"])
    differences = {}
    if generic:
        differences = add_differences(before, new, compare, masters, old_points, new_points,
                                      sorted(point for point in patch_points if statuses.get(point) == "changed"))
        for point, (net, _, _) in differences.items():
            patch_points[point] = (net, 0)
    targets = sorted(patch_points)

    # functions of the released netlist in the new design, near the points that differ
    anchor_hasher = Hasher()
    hash_design(old, anchor_hasher, "old", {})
    old_classes = anchor_hasher.old_classes = anchor_hasher.classes
    region = fan_in(new, [net for net, _ in patch_points.values()] +
                    [new_points[point] for point in statuses])
    released_points = compare_points(old, {}, arguments.blackbox)
    preset = {marker: old.value_of(released_points[point]) for point, (_, marker, _) in differences.items()}
    hash_design(new, anchor_hasher, "new", names, old, only=region, preset=preset)
    phase("anchors")

    # patch cone: from every differing point back to sources and to nets whose function the released
    # netlist holds on an instance pin that still exists
    members = defaultdict(list)
    for net, value in old.values.items():
        members[value[0]].append((net, value[1]))
    anchors = {}
    unanchored = set()

    # nets behind the moved loads of a source change function, so they anchor nothing
    disturbed = set()
    stack = [old.cells[name]["pins"][output] for item in substitutions for name, _ in item["loads"]
             if old.cells[name]["kind"] == "logic" for output in old.cells[name]["outputs"]]
    while stack:
        net = stack.pop()
        if isinstance(net, int) or net in disturbed:
            continue
        disturbed.add(net)
        for name, _ in old.loads.get(net, ()):
            if old.cells[name]["kind"] == "logic":
                stack.extend(old.cells[name]["pins"][output] for output in old.cells[name]["outputs"])

    def anchored(value):
        class_id = value[0]
        if class_id >= old_classes or class_id in unanchored:
            return False
        if class_id not in anchors:
            found = anchor_for(old, final_cells, final_ports,
                               [member for member in members[class_id] if member[0] not in disturbed], value[1])
            if found is None:
                unanchored.add(class_id)
                return False
            anchors[class_id] = found
        return True

    cone = {}
    boundary = {}
    new_registers = []
    stack = [net for net, _ in patch_points.values()]
    visited = set()
    while stack:
        net = stack.pop()
        if isinstance(net, int) or net in visited:
            continue
        visited.add(net)
        value = new.value_of(net)
        if value[0] == CONSTANT or anchored(value):
            boundary[net] = value
            continue
        driver = new.drivers.get(net)
        if driver is None:
            raise ChangeError("patch net %s has no driver" % net)
        if driver[0] == "port":
            raise ChangeError("input port %s is not in the released database" % driver[1])
        cell = new.cells[driver[1]]
        if cell["kind"] == "register":
            label = names.get(cell["name"], cell["name"])
            if label in old.cells:
                raise ChangeError("register %s drives no pin of the released database" % label)
            if cell["name"] not in [item["name"] for item in new_registers]:
                new_registers.append(cell)
            continue
        if cell["kind"] != "logic":
            raise ChangeError("patch reaches %s %s/%s, which the released database does not hold" %
                              (cell["kind"].replace("_", " "), cell["name"], driver[2]))
        cone[cell["name"]] = cell
        for pin in cell["inputs"]:
            stack.append(cell["pins"][pin])
    for cell in new_registers:
        for pin in cell["inputs"]:
            if pin in cell["model"].cell.clocks:
                continue
            if ("register", cell["name"], pin) not in statuses:
                raise ChangeError("new register %s has no point on %s" % (cell["name"], pin))

    # clock domains of new registers
    domains = {}
    for cell in new_registers:
        clocks = list(cell["model"].cell.clocks)
        root = clock_root(new, cell["pins"][clocks[0]])
        if root[0] == "gate":
            raise ChangeError("new register %s is clocked through clock gate %s, and spare flops "
                              "run free" % (cell["name"], root[1]))
        if root[0] != "port" or root[1] not in ("clk", "ctrl_clk"):
            raise ChangeError("new register %s has clock %s %s, neither clk nor ctrl_clk" %
                              (cell["name"], root[0], root[1]))
        if set(cell["inputs"]) - set(clocks) != {"D"} or cell["outputs"] != ["QN"]:
            raise ChangeError("new register %s (%s) is not a plain D flop" % (cell["name"], cell["master"]))
        domains[cell["name"]] = root[1]
        if new_mapped is not None and cell["name"] not in new_mapped.instances:
            raise ChangeError("new register %s is not in %s" % (cell["name"], arguments.new))

    # patch module for the mapper
    signal_names = {}

    def signal(key):
        if key not in signal_names:
            signal_names[key] = "s%d" % (len(signal_names) + 1)
        return signal_names[key]

    inputs = []
    body = []
    for class_id, (anchor, polarity) in sorted(anchors.items()):
        inputs.append(signal(("anchor", class_id)))
    for cell in new_registers:
        inputs.append(signal(("register", cell["name"])))

    def expression(net):
        if isinstance(net, int):
            return "1'b%d" % net
        if net in boundary:
            value = boundary[net]
            if value[0] == CONSTANT:
                return "1'b%d" % value[1]
            anchor, polarity = anchors[value[0]]
            name = signal(("anchor", value[0]))
            return "~%s" % name if polarity ^ value[1] else name
        driver = new.drivers[net]
        cell = new.cells[driver[1]]
        if cell["kind"] == "register":
            return signal(("register", cell["name"]))
        return signal(("net", net))

    # A difference of two cofactors with a small support is written as its truth table, because the
    # logic that the cofactors share cancels only functionally, which the mapper does not find.
    collapsed = {}
    for point, (_, _, difference) in sorted(differences.items()):
        if difference not in visited:
            continue
        leaves = []
        cells = []
        stack = [difference]
        seen = set()
        while stack:
            net = stack.pop()
            if isinstance(net, int) or net in seen:
                continue
            seen.add(net)
            if (net in boundary and boundary[net][0] == CONSTANT):
                continue
            if net in boundary or net not in new.drivers or new.drivers[net][1] not in cone:
                leaves.append(net)
                continue
            cell = cone[new.drivers[net][1]]
            cells.append(cell)
            stack.extend(cell["pins"][pin] for pin in cell["inputs"])
        if len(leaves) > PROOF_LEAVES:
            continue
        count = len(leaves)
        full = (1 << (1 << count)) - 1
        tables = {leaf: variable_mask(index, count) for index, leaf in enumerate(leaves)}
        for cell in sorted(cells, key=lambda item: new.order[item["name"]]):
            model = cell["model"]
            operands = []
            for pin in model.inputs:
                source = cell["pins"][pin]
                if isinstance(source, int):
                    operands.append(full if source else 0)
                elif source in tables:
                    operands.append(tables[source])
                else:
                    operands.append(full if boundary[source][1] else 0)
            for pin in cell["outputs"]:
                tables[cell["pins"][pin]] = model.evaluate[pin](*operands) & full
        table = tables[difference]
        support = [index for index in range(count)
                   if (table & variable_mask(index, count)) >> (1 << index) != table & ~variable_mask(index, count)]
        if len(support) > 8:
            continue
        rows = []
        for row in range(1 << len(support)):
            full_row = sum(((row >> position) & 1) << leaf for position, leaf in enumerate(support))
            if (table >> full_row) & 1:
                rows.append(row)
        collapsed[difference] = ([leaves[index] for index in support], rows)

    def collapsed_expression(net):
        support, rows = collapsed[net]
        if not rows:
            return "1'b0"
        terms = []
        for row in rows:
            factors = ["%s(%s)" % ("" if (row >> position) & 1 else "~", expression(leaf))
                       for position, leaf in enumerate(support)]
            terms.append("(%s)" % " & ".join(factors) if factors else "1'b1")
        return " | ".join(terms)

    needed = set()
    stack = [net for net, _ in patch_points.values()]
    seen = set()
    while stack:
        net = stack.pop()
        if isinstance(net, int) or net in seen or net in boundary:
            continue
        seen.add(net)
        if net in collapsed:
            body.append("  assign %s = %s;" % (signal(("net", net)), collapsed_expression(net)))
            continue
        driver = new.drivers.get(net)
        if driver and driver[1] in cone:
            needed.add(driver[1])
            stack.extend(cone[driver[1]]["pins"][pin] for pin in cone[driver[1]]["inputs"])
    for name in sorted(needed, key=lambda item: new.order[item]):
        cell = cone[name]
        model = cell["model"]
        connections = {pin: "(%s)" % expression(cell["pins"][pin]) for pin in model.inputs}
        for pin in cell["outputs"]:
            text = model.cell.functions[pin]
            body.append("  assign %s = %s;" % (signal(("net", cell["pins"][pin])),
                                               function_expression(text, model.inputs, connections)))
    outputs = []
    for point in targets:
        output = signal(("point",) + point)
        outputs.append(output)
        net, invert = patch_points[point]
        body.append("  assign %s = %s;" % (output, "~(%s)" % expression(net) if invert else expression(net)))
    wires = sorted({signal(("net", cone[name]["pins"][pin])) for name in needed for pin in cone[name]["outputs"]} |
                   {signal(("net", net)) for net in collapsed if ("net", net) in signal_names},
                   key=lambda item: int(item[1:]))
    ports = inputs + outputs
    module = ["module patch (%s);" % ", ".join(ports)]
    module += ["  input %s;" % name for name in inputs]
    module += ["  output %s;" % name for name in outputs]
    module += ["  wire %s;" % name for name in wires]
    module += body
    module.append("endmodule")

    mapped_cells = []
    mapped_assigns = []
    spare_by_master = {gate: (function, pins) for function, gate, pins in GATES}
    # The spare sets hold one or two cells of each function, so a mapping pays for its cells and twice for
    # the sets that its most used function needs.
    mapping_costs = []
    chosen_gates = None
    if outputs:
        best = None
        for variant, gates in enumerate(GATE_LISTS):
            mapped = Netlist(run_mapping(arguments.out, "\n".join(module) + "\n", arguments.script,
                                         arguments.yosys, gates, variant))
            if mapped.module != "patch":
                raise ChangeError("mapped patch has module %s" % mapped.module)
            for name, (master, connections) in mapped.instances.items():
                if master not in spare_by_master:
                    raise ChangeError("mapped patch uses %s, which is no spare" % master)
            counts = Counter(spare_by_master[master][0] for master, _ in mapped.instances.values())
            sets = max([-(-count // SET_CELLS[function]) for function, count in counts.items()] or [0])
            cost = (sum(counts.values()) + 2 * sets, sum(counts.values()), variant)
            mapping_costs.append((gates, sets, cost[1]))
            if best is None or cost < best[0]:
                best = (cost, mapped)
        mapped = best[1]
        chosen_gates = GATE_LISTS[best[0][2]]
        for name, (master, connections) in sorted(mapped.instances.items()):
            mapped_cells.append((name, master, connections))
        mapped_assigns = mapped.assigns
    inverse = {value: key for key, value in signal_names.items()}

    # nets of the patch
    nets = {}
    net_ids = {}
    alias = {}
    for left, right in mapped_assigns:
        for target, source in zip(left, right):
            alias[target] = source

    def resolve(bit):
        seen = 0
        while isinstance(bit, str) and bit in alias and seen < 1000:
            bit = alias[bit]
            seen += 1
        return bit

    def net_id(bit):
        bit = resolve(bit)
        key = ("const", bit) if isinstance(bit, int) else bit
        if key not in net_ids:
            net_ids[key] = "n%d" % (len(net_ids) + 1)
            if isinstance(bit, int):
                nets[net_ids[key]] = {"const": bit}
            else:
                origin = inverse.get(bit)
                if origin and origin[0] == "anchor":
                    nets[net_ids[key]] = dict(anchors[origin[1]][0])
                elif origin and origin[0] == "register":
                    nets[net_ids[key]] = {"cell": register_ids[origin[1]], "pin": "QN"}
                elif key in driven:
                    nets[net_ids[key]] = {"cell": driven[key][0], "pin": "Y"}
        return net_ids[key]

    register_ids = {cell["name"]: "f%d" % (index + 1) for index, cell in enumerate(new_registers)}
    patch_cells = []
    driven = {}
    for index, (name, master, connections) in enumerate(mapped_cells):
        function, pins = spare_by_master[master]
        cell_id = "c%d" % (index + 1)
        entry = {"id": cell_id, "function": function, "pins": {}}
        for pin, spare_pin in pins + [("Y", "Y")]:
            if pin not in connections or len(connections[pin]) != 1:
                raise ChangeError("mapped cell %s leaves pin %s open" % (name, pin))
            bit = connections[pin][0]
            if pin == "Y":
                driven[resolve(bit)] = (cell_id, "Y")
            entry["pins"][spare_pin] = bit
        patch_cells.append(entry)
    for entry in patch_cells:
        for pin, bit in entry["pins"].items():
            identifier = net_id(bit)
            entry["pins"][pin] = identifier
            if pin == "Y":
                nets[identifier] = {"cell": entry["id"], "pin": "Y"}
    for key, identifier in net_ids.items():
        if identifier not in nets:
            raise ChangeError("patch net %s has no driver after mapping" % key)

    loads = []
    simulated_loads = []
    register_d = {}
    for point in targets:
        kind, name, pin = point
        identifier = net_id(signal(("point",) + point)) if outputs else None
        if identifier not in nets:
            raise ChangeError("point %s %s has no driver after mapping" % (kind, name))
        if kind == "substitute":
            item = substitutions[[item["key"] for item in substitutions].index(point)]
            for inst, pin in item["final_loads"]:
                loads.append({"inst": inst, "pin": pin, "net": identifier})
            for inst, pin in item["loads"]:
                simulated_loads.append({"inst": inst, "pin": pin, "net": identifier})
            continue
        elif kind == "register" and statuses[point] == "new":
            register_d[name] = identifier
        elif kind == "output":
            loads.append({"port": name, "net": identifier})
        else:
            loads.append({"inst": name, "pin": pin, "net": identifier})
    simulated_loads += [load for load in loads if load not in simulated_loads and not any(
        load.get("inst") == inst and load.get("pin") == pin for item in substitutions
        for inst, pin in item["final_loads"])]
    for cell in new_registers:
        identifier = register_d[cell["name"]]
        qn = net_id(signal(("register", cell["name"])))
        patch_cells.append({"id": register_ids[cell["name"]], "function": "dff",
                            "clock": domains[cell["name"]], "register": cell["name"],
                            "pins": {"D": identifier, "QN": qn}})
        nets[qn] = {"cell": register_ids[cell["name"]], "pin": "QN"}

    # every changed point must land on a released instance or port
    for load in loads:
        if "port" in load:
            if load["port"] not in final_ports:
                raise ChangeError("output port %s is not in the released database" % load["port"])
        elif load["inst"] not in final_cells:
            raise ChangeError("point %s is not in the released database" % load["inst"])
        elif load["pin"] not in final_cells[load["inst"]]:
            raise ChangeError("pin %s/%s is not in the released database" % (load["inst"], load["pin"]))
    for point in removed:
        if point[0] == "register" and point[1] not in final_cells:
            raise ChangeError("removed register %s is not in the released database" % point[1])

    used = set()
    for entry in patch_cells:
        used.update(entry["pins"].values())
    used.update(load["net"] for load in loads)
    nets = {key: value for key, value in nets.items() if key in used}

    point_entries = []
    for point in sorted(statuses):
        kind, name, pin = point
        entry = {"kind": kind, "name": name}
        if kind != "output":
            entry["pin"] = pin
        entry["status"] = statuses[point]
        point_entries.append(entry)
    for kind, name, pin in removed:
        entry = {"kind": kind, "name": name}
        if kind != "output":
            entry["pin"] = pin
        entry["status"] = "removed"
        point_entries.append(entry)

    def net_order(item):
        return int(item[0][1:])

    patch = {"level": level, "points": point_entries, "cells": patch_cells,
             "nets": dict(sorted(nets.items(), key=net_order)), "loads": loads}
    checked, failures = simulate_patch(old, new, anchor_hasher, patch, simulated_loads, new_points, statuses,
                                       arguments.blackbox)
    if failures:
        raise ChangeError("the patched released netlist differs from the new design at %d of %d points, "
                          "for example %s" % (len(failures), checked, " ".join("/".join(item for item in point
                                                                                        if item)
                                                                               for point in failures[:4])))
    with open(os.path.join(arguments.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=2)
        handle.write("\n")
    phase("mapping")

    # report
    # pins of the slice instances in the top count apart from the SRAM macros' pins
    def row(point):
        if point[0] == "macro":
            cell = new.cells.get(point[1]) or before.cells.get(point[1])
            if cell is not None and cell["master"] == "mlse_slice":
                return "slice"
        return point[0]

    old_kinds = Counter(row(point) for point in old_points)
    new_kinds = Counter(row(point) for point in new_points)
    report.append("level %s" % level)
    if generic:
        report.append("points compared on the netlists before technology mapping")
        report.append("  old %s" % arguments.old_generic)
        report.append("  new %s" % arguments.new_generic)
    else:
        report.append("points compared on the synthesized netlists")
        report.append("  new %s" % arguments.new)
    report.append("released netlists")
    report.append("  synthesized %s" % arguments.old)
    report.append("  final %s" % arguments.final)
    report.append("")
    report.append("points compared")
    report.append("  %-12s %8s %8s %8s %8s %8s %8s" % ("kind", "old", "new", "same", "proved", "changed",
                                                       "new only") + " %8s" % "removed")
    for kind in ("register", "output", "clock_gate", "macro", "slice"):
        if kind == "slice" and not old_kinds[kind] and not new_kinds[kind]:
            continue
        changed = sum(1 for point, status in statuses.items() if row(point) == kind and status == "changed")
        added = sum(1 for point, status in statuses.items() if row(point) == kind and status == "new")
        proved = sum(1 for point in proved_points if row(point) == kind)
        same = new_kinds[kind] - changed - added - proved
        report.append("  %-12s %8d %8d %8d %8d %8d %8d %8d" % (
            kind, old_kinds[kind], new_kinds[kind], same, proved, changed, added,
            sum(1 for point in removed if row(point) == kind)))
    report.append("")
    report.append("same: the driver hashes alike; proved: it differs in structure, and SAT proves it equal")
    report.append("logic cells hashed: %d old, %d new; cut proofs %d matched, %d refuted, %d abandoned" % (
        sum(1 for cell in before.cells.values() if cell["kind"] == "logic"),
        sum(1 for cell in new.cells.values() if cell["kind"] == "logic"),
        compare.proved, compare.refuted, compare.abandoned))
    for pairs, title in ((renamed, "new design"), (released_renamed, "released netlist")):
        if pairs:
            report.append("registers of the %s matched by another inferred type or by order:" % title)
        for new_name, old_name, how in sorted(pairs):
            report.append("  %s  as  %s  (%s)" % (new_name, old_name, how))
    report.append("")
    report.append("points")
    if not point_entries:
        report.append("  none")
    for entry in point_entries:
        report.append("  %-8s %-10s %s%s" % (entry["status"], entry["kind"], entry["name"],
                                             "/" + entry["pin"] if "pin" in entry else ""))
    for point in proved_points:
        report.append("  %-8s %-10s %s%s" % ("proved", point[0], point[1], "/" + point[2] if point[2] else ""))
    report.append("")
    if substitutions or dropped or differences:
        report.append("patch forms")
    for item in substitutions:
        report.append("  %s: its %d loads (%d in the synthesized netlist) move onto a new function, for %d points" %
                      (item["key"][1], len(item["final_loads"]), len(item["loads"]), len(item["points"])))
    for label in dropped:
        report.append("  %s: loads not moved, since a load is a clock pin or missing from the released database, "
                      "or the net drives an output" % label)
    for point in sorted(differences):
        report.append("  %s%s: the old point, corrected where the new register is observable" %
                      (point[1], "/" + point[2] if point[2] else ""))
    if substitutions or dropped or differences:
        report.append("")
    report.append("anchor search: %d new cells behind the points, %d matched to the released netlist "
                  "(cut proofs %d matched, %d refuted, %d abandoned)" % (
                      len(region), sum(1 for name in region for pin in new.cells[name]["outputs"]
                                       if new.values.get(new.cells[name]["pins"][pin], (old_classes,))[0]
                                       < old_classes),
                      anchor_hasher.proved, anchor_hasher.refuted, anchor_hasher.abandoned))
    report.append("simulation of the patched released netlist: %d points agree with the new design on %d "
                  "random patterns" % (checked, PATTERNS))
    used_anchors = [driver for driver in patch["nets"].values() if "inst" in driver or "port" in driver]
    report.append("patch before mapping: %d cells, %d new registers, %d anchors" %
                  (len(needed), len(new_registers), len(used_anchors)))
    for master, count in sorted(Counter(cone[name]["master"] for name in needed).items()):
        report.append("  %-28s %d" % (master, count))
    functions = Counter(entry["function"] for entry in patch_cells)
    for gates, sets, count in mapping_costs:
        report.append("  mapping on %-36s %3d cells, %2d sets for its most used function%s" %
                      (gates, count, sets, " (taken)" if gates == chosen_gates else ""))
    report.append("patch after mapping: %d cells" % len(patch_cells))
    for function, count in sorted(functions.items()):
        report.append("  %-28s %d" % (function, count))
    report.append("")
    report.append("anchors")
    if not used_anchors:
        report.append("  none")
    for anchor in used_anchors:
        report.append("  %s" % (anchor.get("port") or "%s/%s" % (anchor["inst"], anchor["pin"])))
    for design in {id(design): design for design in (old, before, new)}.values():
        for warning in design.warnings[:20]:
            report.append("warning: %s: %s" % (design.label, warning))
    report.append("")
    report.append("run time")
    last = started
    for label, moment in phases:
        report.append("  %-10s %7.1f s" % (label, moment - last))
        last = moment
    report.append("  %-10s %7.1f s" % ("total", last - started))
    with open(os.path.join(arguments.out, "differences.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("%s: %d points changed, %d new, %d removed, %d proved equal; patch %d cells before mapping, %d after, "
          "%d anchors; %.0f s" %
          (level, sum(1 for status in statuses.values() if status == "changed"),
           sum(1 for status in statuses.values() if status == "new"), len(removed), len(proved_points),
           len(needed), len(patch_cells), len(used_anchors), last - started))


if __name__ == "__main__":
    sys.exit(main())
