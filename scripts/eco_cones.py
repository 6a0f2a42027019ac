#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Changed register cones between two synthesized netlists
# ============================================================================

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.setrecursionlimit(100000)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = False
        self.gate = False
        self.macro = False

    def inputs(self):
        return sorted(pin for pin, way in self.directions.items() if way == "input")

    def outputs(self):
        return sorted(pin for pin, way in self.directions.items() if way == "output")


def read_liberty(path, cells):
    stack = []
    cell = None
    with open(path) as source:
        for line in source:
            line = line.split("/*")[0]
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                elif kind in STATE_GROUPS and cell is not None:
                    cell.state = True
                opened = line.count("{") - 1
            else:
                opened = line.count("{")
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and key == "direction":
                        cell.directions[re.sub(r"\[.*", "", name)] = value
                    elif kind == "pin" and key == "function":
                        cell.functions[name] = value
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.state = True
                        cell.gate = True
            for _ in range(opened):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    for cell in cells.values():
        if not cell.state and not cell.functions and cell.outputs():
            cell.macro = True
    return cells


# Liberty functions, evaluated on integers that hold one bit per pattern
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return expression()


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|[{},]")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+?);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
REGISTER_SUFFIX = re.compile(r"\$_\w+_$")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        for match in DECLARATION.finditer(body):
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                bits = [name]
                if high is not None:
                    self.vectors[name] = (int(high), int(low))
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                if kind == "input":
                    self.inputs += bits
                elif kind == "output":
                    self.outputs += bits
        for match in INSTANCE.finditer(body):
            kind, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            if kind not in cells:
                sys.exit(f"eco_cones.py: {path}: cell {kind} of {name} is in no Liberty file")
            self.instances[name] = (kind, self.read_pins(connections))
        for name, (kind, pins) in self.instances.items():
            cell = cells[kind]
            for pin, net in pins.items():
                if net is None:
                    continue
                way = cell.directions.get(re.sub(r"\[.*", "", pin))
                if way == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones.py: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif way == "input":
                    self.loads[net].append((name, pin))

    def read_pins(self, text):
        pins = {}
        starts = [(match.group(1), match.end()) for match in CONNECTION.finditer(text)]
        for index, (pin, start) in enumerate(starts):
            end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
            expression = text[start:end]
            expression = expression[:expression.rfind(")")]
            bits = self.expand(expression)
            if len(bits) == 1 and not expression.strip().startswith("{"):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            if not bits:
                pins[pin] = None
        return pins

    def expand(self, expression):
        bits = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if "'" in token and token[0].isdigit():
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                bits += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
                continue
            name = clean(token)
            if name in self.vectors:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    # Registers and clock gates by key, macros by instance name
    def state_elements(self):
        found = {}
        for name, (kind, _pins) in self.instances.items():
            cell = self.cells[kind]
            if cell.state:
                found[register_key(name)] = name
        return found


def drive_class(kind):
    return re.sub(r"_\d+$", "", kind)


def is_buffer(cell):
    if len(cell.outputs()) != 1 or len(cell.inputs()) != 1:
        return False
    function = cell.functions.get(cell.outputs()[0], "")
    return function.strip("() ") == cell.inputs()[0]


def constant_value(cell):
    if len(cell.outputs()) != 1 or cell.inputs():
        return None
    function = cell.functions.get(cell.outputs()[0], "").strip("() ")
    return int(function) if function in ("0", "1") else None


# ----------------------------------------------------------------------------
# Structure of every net
# ----------------------------------------------------------------------------

class Structure:
    """Gives each net a number that two netlists share exactly when the
    nets' cones match: cell class, pin and the cut points behind them."""

    def __init__(self, by_drive):
        self.table = {}
        self.by_drive = by_drive

    def number(self, shape):
        return self.table.setdefault(shape, len(self.table))


class Cones:
    def __init__(self, netlist, structure):
        self.netlist = netlist
        self.structure = structure
        self.numbers = {}
        self.inputs = set(netlist.inputs)

    def kind_of(self, net):
        """What drives a net: port, constant, cut, buffer, gate or none."""
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if net in self.inputs:
            return ("port", net)
        if net not in self.netlist.driver:
            return ("none", net)
        name, pin = self.netlist.driver[net]
        kind, pins = self.netlist.instances[name]
        cell = self.netlist.cells[kind]
        if cell.state:
            return ("reg", register_key(name), pin)
        if cell.macro:
            return ("macro", name, pin)
        value = constant_value(cell)
        if value is not None:
            return ("const", value)
        if is_buffer(cell):
            return ("buffer", name, pins.get(cell.inputs()[0]))
        return ("gate", name)

    def net(self, net):
        if net in self.numbers:
            return self.numbers[net]
        kind = self.kind_of(net)
        if kind[0] == "buffer":
            number = self.net(kind[2]) if kind[2] else self.structure.number(("none", kind[1]))
        elif kind[0] == "gate":
            name = kind[1]
            cell_kind, pins = self.netlist.instances[name]
            cell = self.netlist.cells[cell_kind]
            label = cell_kind if self.structure.by_drive else drive_class(cell_kind)
            fanin = tuple((pin, self.net(pins[pin]) if pins.get(pin) else -1) for pin in cell.inputs())
            number = self.structure.number(("gate", label, self.netlist.driver[net][1], fanin))
        else:
            number = self.structure.number(kind)
        self.numbers[net] = number
        return number

    def cone(self, net, found):
        """Gates and buffers of a net's cone, up to the cut points."""
        stack = [net]
        while stack:
            net = stack.pop()
            kind = self.kind_of(net)
            if kind[0] not in ("gate", "buffer"):
                continue
            name = kind[1]
            if name in found:
                continue
            found.add(name)
            cell_kind, pins = self.netlist.instances[name]
            for pin in self.netlist.cells[cell_kind].inputs():
                if pins.get(pin):
                    stack.append(pins[pin])
        return found


def element_pins(netlist, cones, name):
    """Input pins of a register, clock gate or macro with their numbers."""
    kind, pins = netlist.instances[name]
    cell = netlist.cells[kind]
    numbers = {}
    for pin, net in pins.items():
        if cell.directions.get(re.sub(r"\[.*", "", pin)) != "input":
            continue
        numbers[pin] = cones.net(net) if net else -1
    return numbers


# ----------------------------------------------------------------------------
# Functions of the cones, for cones that differ in structure
# ----------------------------------------------------------------------------

class Simulation:
    def __init__(self, netlist, cones, values, mask):
        self.netlist = netlist
        self.cones = cones
        self.values = values
        self.mask = mask
        self.cache = {}
        self.functions = {}

    def cut_value(self, label):
        if label not in self.values:
            self.values[label] = random.getrandbits(self.mask.bit_length())
        return self.values[label]

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        kind = self.cones.kind_of(net)
        if kind[0] == "const":
            value = self.mask if kind[1] else 0
        elif kind[0] == "buffer":
            value = self.net(kind[2]) if kind[2] else self.cut_value(("none", kind[1]))
        elif kind[0] == "gate":
            cell_kind, pins = self.netlist.instances[kind[1]]
            cell = self.netlist.cells[cell_kind]
            pin = self.netlist.driver[net][1]
            if (cell_kind, pin) not in self.functions:
                self.functions[(cell_kind, pin)] = parse_function(cell.functions[pin])
            inputs = {name: self.net(pins[name]) if pins.get(name) else 0 for name in cell.inputs()}
            value = evaluate(self.functions[(cell_kind, pin)], inputs, self.mask)
        else:
            value = self.cut_value(kind)
        self.cache[net] = value
        return value


class TooLarge(Exception):
    pass


class Diagrams:
    """Reduced ordered decision diagrams of cone functions, for the proof
    that two cones compute the same function of their cut points."""

    def __init__(self, limit):
        self.limit = limit
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.memo = {}
        self.variables = {}

    def variable(self, label):
        if label not in self.variables:
            self.variables[label] = self.make(len(self.variables), 0, 1)
        return self.variables[label]

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.level) >= self.limit:
                raise TooLarge()
            node = len(self.level)
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = node
        return node

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.memo:
            return self.memo[key]
        top = min(self.level[f], self.level[g], self.level[h])

        def split(node, side):
            if self.level[node] != top:
                return node
            return self.high[node] if side else self.low[node]

        result = self.make(top, self.ite(split(f, 0), split(g, 0), split(h, 0)),
                           self.ite(split(f, 1), split(g, 1), split(h, 1)))
        self.memo[key] = result
        return result

    def apply(self, node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return self.ite(self.apply(node[1], values), 0, 1)
        left = self.apply(node[1], values)
        right = self.apply(node[2], values)
        if kind == "and":
            return self.ite(left, right, 0)
        if kind == "or":
            return self.ite(left, 1, right)
        return self.ite(left, self.ite(right, 0, 1), right)


class Proof:
    def __init__(self, netlist, cones, diagrams, functions):
        self.netlist = netlist
        self.cones = cones
        self.diagrams = diagrams
        self.functions = functions
        self.cache = {}

    def net(self, net):
        if net in self.cache:
            return self.cache[net]
        kind = self.cones.kind_of(net)
        if kind[0] == "const":
            value = kind[1]
        elif kind[0] == "buffer":
            value = self.net(kind[2]) if kind[2] else self.diagrams.variable(("none", kind[1]))
        elif kind[0] == "gate":
            cell_kind, pins = self.netlist.instances[kind[1]]
            cell = self.netlist.cells[cell_kind]
            pin = self.netlist.driver[net][1]
            if (cell_kind, pin) not in self.functions:
                self.functions[(cell_kind, pin)] = parse_function(cell.functions[pin])
            inputs = {name: self.net(pins[name]) if pins.get(name) else 0 for name in cell.inputs()}
            value = self.diagrams.apply(self.functions[(cell_kind, pin)], inputs)
        else:
            value = self.diagrams.variable(kind)
        self.cache[net] = value
        return value


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

DISTRIBUTED = {"CLK", "RESET_B", "SET_B"}


class Edits:
    def __init__(self, base, patched, base_cones, patched_cones, anchors, prefix, reuse=None):
        self.reuse = reuse
        self.taken = 0
        self.inverted = 0
        self.base = base
        self.patched = patched
        self.base_cones = base_cones
        self.patched_cones = patched_cones
        self.anchors = anchors
        self.prefix = prefix
        self.made = {}
        self.cells = []
        self.count = 0
        self.anchor_lists = {}
        self.reused = 0

    def anchor(self, number):
        if number not in self.anchor_lists:
            self.anchor_lists[number] = f"A{len(self.anchor_lists) + 1}"
        return ["near", self.anchor_lists[number]]

    def reference(self, net, distributed=False):
        """How the ECO reaches a net of the patched netlist in the routed
        database."""
        cones = self.patched_cones
        number = cones.net(net)
        kind = cones.kind_of(net)
        if distributed and number in self.anchors and kind[0] != "const":
            return self.anchor(number)
        if distributed == "CLK":
            sys.exit(f"eco_cones.py: clock net {net} of the patched netlist clocks no register of the base")
        if kind[0] == "const":
            return ["const", str(kind[1])]
        if kind[0] == "port":
            return ["port", kind[1]]
        if kind[0] == "reg":
            return ["reg", kind[1], kind[2]]
        if kind[0] == "macro":
            return ["pin", kind[1], kind[2]]
        if kind[0] == "none":
            sys.exit(f"eco_cones.py: net {net} of the patched netlist has no driver")
        if kind[0] == "buffer":
            return self.reference(kind[2], distributed)
        if number in self.anchors:
            self.reused += 1
            return self.anchor(number)
        if number in self.made:
            return self.made[number]
        if self.reuse is not None and not distributed:
            found = self.reuse.find(net)
            if found is not None:
                routed_net, inverted = found
                if not inverted:
                    self.taken += 1
                    self.made[number] = ["dbnet", routed_net]
                    return self.made[number]
                self.inverted += 1
                self.count += 1
                index = self.count
                new_net = f"{self.prefix}net_{index}"
                self.made[number] = ["net", new_net]
                self.cells.append((f"{self.prefix}{index}", self.reuse.inverter,
                                   [["A", ["dbnet", routed_net]], ["Y", ["net", new_net]]],
                                   f"inverse of {routed_net}"))
                return self.made[number]
        name, pin = self.patched.driver[net]
        cell_kind, pins = self.patched.instances[name]
        cell = self.patched.cells[cell_kind]
        self.count += 1
        index = self.count
        new_net = f"{self.prefix}net_{index}"
        self.made[number] = ["net", new_net]
        connections = [[input_pin, self.reference(pins[input_pin])] for input_pin in cell.inputs() if pins.get(input_pin)]
        connections.append([pin, ["net", new_net]])
        self.cells.append((f"{self.prefix}{index}", cell_kind, connections, name))
        return ["net", new_net]


class Reuse:
    """Nets of the routed base netlist by their function. A net of the
    patched cones that the routed netlist already computes, or its inverse,
    is taken from the database in place of a copy of its cone. Random
    values of the shared cut points find the candidates, and decision
    diagrams prove each one; a candidate left unproved is not taken."""

    def __init__(self, netlist, cones, simulation, patched_simulation, equal, mask, inverter):
        self.netlist = netlist
        self.simulation = simulation
        self.patched_simulation = patched_simulation
        self.equal = equal
        self.mask = mask
        self.inverter = inverter
        self.index = {}
        self.found = {}
        self.unproved = 0
        self.cones = cones
        for net, (name, _pin) in sorted(netlist.driver.items()):
            kind = cones.kind_of(net)
            if kind[0] != "gate":
                continue
            value = simulation.net(net)
            if value in (0, mask):
                continue
            self.index.setdefault(value, net)

    def find(self, net):
        if net not in self.found:
            self.found[net] = self.search(net)
        return self.found[net]

    def search(self, net):
        value = self.patched_simulation.net(net)
        for inverted, key in ((False, value), (True, ~value & self.mask)):
            candidate = self.index.get(key)
            if candidate is None:
                continue
            verdict = self.equal(candidate, net, inverted)
            if verdict:
                return candidate, inverted
            if verdict is None:
                self.unproved += 1
        return None


# A changed pin is rebuilt as a select between its base net and a patch:
# out = S ? X : B, with S and X nets of the patched cone and B the base
# net at that pin in the routed database. Constant patches take a
# two-input gate in place of the multiplexer.
SELECTS = {
    # (X constant or None, S inverted): (cell, output, {role: pin})
    (None, False): ("sg13g2_mux2_1", "X", {"S": "S", "X": "A1", "B": "A0"}),
    (None, True): ("sg13g2_mux2_1", "X", {"S": "S", "X": "A0", "B": "A1"}),
    (1, False): ("sg13g2_or2_1", "X", {"S": "A", "B": "B"}),
    (1, True): ("sg13g2_nand2b_1", "Y", {"S": "B", "B": "A_N"}),
    (0, False): ("sg13g2_nor2b_1", "Y", {"S": "A", "B": "B_N"}),
    (0, True): ("sg13g2_and2_1", "X", {"S": "A", "B": "B"}),
}


class Rectify:
    """Patches of changed pins as a select in front of the base net, where
    that costs fewer new cells than a copy of the pin's whole cone. Random
    values find the select S, which covers every pattern where patched and
    base differ, and the patch X, which equals the patched net where S
    holds; decision diagrams prove out = S ? X : B before it is taken."""

    def __init__(self, edits, patched, patched_cones, simulation, routed, routed_simulation, nodes, node, reset,
                 mask, pool, tries=400, pair_width=24):
        self.nodes = nodes
        self.node = node
        self.reset = reset
        self.pair_width = pair_width
        self.conjunctions = {}
        self.pool = sorted(set(net for start in pool for net in self.cone_nets_of(patched_cones, patched, start)))
        self.edits = edits
        self.patched = patched
        self.cones = patched_cones
        self.simulation = simulation
        self.routed = routed
        self.routed_simulation = routed_simulation
        self.routed_elements = routed.state_elements()
        self.mask = mask
        self.tries = tries
        self.taken = 0
        self.refused = 0

    def cost(self, net, seen):
        """New cells that referencing a net would add, by random values."""
        edits = self.edits
        stack = [net]
        count = 0
        while stack:
            net = stack.pop()
            kind = self.cones.kind_of(net)
            if kind[0] == "buffer":
                if kind[2]:
                    stack.append(kind[2])
                continue
            if kind[0] != "gate":
                continue
            number = self.cones.net(net)
            if number in edits.anchors or number in edits.made or number in seen:
                continue
            seen.add(number)
            if edits.reuse is not None:
                found = edits.reuse.find(net)
                if found is not None:
                    count += 1 if found[1] else 0
                    continue
            count += 1
            cell_kind, pins = self.patched.instances[kind[1]]
            for pin in self.patched.cells[cell_kind].inputs():
                if pins.get(pin):
                    stack.append(pins[pin])
        return count

    def sample(self, diagrams, node, count):
        """Values of the cut points on patterns drawn at random from the
        paths to 1 of a decision diagram; cut points off a path keep
        random values."""
        labels = {diagrams.level[variable]: label for label, variable in diagrams.variables.items()}
        bits = defaultdict(int)
        held = defaultdict(int)
        for index in range(count):
            at = node
            while at > 1:
                label = labels[diagrams.level[at]]
                low, high = diagrams.low[at], diagrams.high[at]
                take = 1 if low == 0 else 0 if high == 0 else random.getrandbits(1)
                held[label] |= 1 << index
                if take:
                    bits[label] |= 1 << index
                at = high if take else low
        mask = (1 << count) - 1
        return {label: bits[label] | (random.getrandbits(count) & ~held[label] & mask) for label in held}, mask

    def density(self, diagrams, node, memo):
        """Share of all patterns on which a decision diagram is 1."""
        if node <= 1:
            return float(node)
        if node not in memo:
            memo[node] = (self.density(diagrams, diagrams.low[node], memo)
                          + self.density(diagrams, diagrams.high[node], memo)) / 2
        return memo[node]

    @staticmethod
    def cone_nets_of(cones, netlist, net):
        names = cones.cone(net, set())
        nets = set()
        for name in names:
            for pin_net in netlist.instances[name][1].values():
                if pin_net:
                    nets.add(pin_net)
        nets.add(net)
        return nets

    def cone_nets(self, net):
        names = self.cones.cone(net, set())
        nets = set()
        for name in names:
            for pin_net in self.patched.instances[name][1].values():
                if pin_net:
                    nets.add(pin_net)
        nets.add(net)
        return sorted(nets)

    def pin(self, key, pin, patched_net):
        """A reference for the changed pin, or None for a copy of the cone."""
        if key not in self.routed_elements:
            return None
        base_net = self.routed.instances[self.routed_elements[key]][1].get(pin)
        if not base_net or base_net.startswith("1'b"):
            return None
        try:
            best = self.search(patched_net, base_net)
        except TooLarge:
            self.reset()
            best = None
        whole = self.cost(patched_net, set())
        if best is None or best[0] >= whole:
            self.refused += 1
            return None
        _total, select, inverted, patch = best
        edits = self.edits
        if len(select) == 2:
            select_ref = self.conjunction(select)
        else:
            select_ref = edits.reference(select[0][0])
            inverted = select[0][1]
        constant = patch[1] if patch[0] == "const" else None
        cell, output, roles = SELECTS[(constant, inverted)]
        connections = [[roles["S"], select_ref], [roles["B"], ["dbnet", base_net]]]
        if constant is None:
            connections.append([roles["X"], edits.reference(patch[1])])
        edits.count += 1
        index = edits.count
        new_net = f"{edits.prefix}net_{index}"
        connections.append([output, ["net", new_net]])
        edits.cells.append((f"{edits.prefix}{index}", cell, connections, f"select in front of {key}/{pin}"))
        self.taken += 1
        return ["net", new_net]

    # Two-input AND of two literals, by their polarities: (cell, output,
    # pin of the first, pin of the second)
    CONJUNCTIONS = {
        (False, False): ("sg13g2_and2_1", "X", "A", "B"),
        (True, True): ("sg13g2_nor2_1", "Y", "A", "B"),
        (False, True): ("sg13g2_nor2b_1", "Y", "B_N", "A"),
        (True, False): ("sg13g2_nor2b_1", "Y", "A", "B_N"),
    }

    def conjunction(self, select):
        """The net of a two-literal select, made once."""
        if select in self.conjunctions:
            return self.conjunctions[select]
        (first, first_inverted), (second, second_inverted) = select
        cell, output, first_pin, second_pin = self.CONJUNCTIONS[(first_inverted, second_inverted)]
        edits = self.edits
        connections = [[first_pin, edits.reference(first)], [second_pin, edits.reference(second)]]
        edits.count += 1
        index = edits.count
        new_net = f"{edits.prefix}net_{index}"
        connections.append([output, ["net", new_net]])
        edits.cells.append((f"{edits.prefix}{index}", cell, connections, "select of changed pins"))
        self.conjunctions[select] = ["net", new_net]
        return self.conjunctions[select]

    def select_cost(self, select):
        if len(select) == 2:
            if select in self.conjunctions:
                return 0
            seen = set()
            return 1 + self.cost(select[0][0], seen) + self.cost(select[1][0], seen)
        return self.cost(select[0][0], set())

    def search(self, patched_net, base_net):
        """The cheapest proved select and patch: (cost, select, inverted,
        patch), or None."""
        diagrams, patched_node, base_node = self.nodes(patched_net, base_net)
        difference = diagrams.ite(patched_node, diagrams.ite(base_node, 0, 1), base_node)
        if difference == 0:
            return None
        # Literals of the pool that hold wherever the two nets differ
        values, mask = self.sample(diagrams, difference, 256)
        drawn = Simulation(self.patched, self.cones, values, mask)
        literals = []
        for net in self.pool:
            value = drawn.net(net)
            for inverted in (False, True):
                if (~value & mask if inverted else value) == mask:
                    literals.append((net, inverted))
        memo = {}
        scored = []
        nodes = {}
        for net, inverted in literals:
            node = self.node(net)
            if inverted:
                node = diagrams.ite(node, 0, 1)
            nodes[(net, inverted)] = node
            scored.append((self.density(diagrams, node, memo), ((net, inverted),), node))
        scored.sort(key=lambda item: item[0])
        # Conjunctions of two among the tightest literals
        tight = scored[:self.pair_width]
        for left in range(len(tight)):
            for right in range(left + 1, len(tight)):
                node = diagrams.ite(tight[left][2], tight[right][2], 0)
                density = self.density(diagrams, node, memo)
                if density < min(tight[left][0], tight[right][0]):
                    select = tuple(sorted(tight[left][1] + tight[right][1]))
                    scored.append((density, select, node))
        scored.sort(key=lambda item: (item[0], len(item[1])))
        best = None
        for _density, select, node in scored[:self.tries]:
            if best is not None and best[0] <= 1:
                break
            select_cost = self.select_cost(select)
            if best is not None and select_cost + 1 >= best[0]:
                continue
            # Patches: nets equal to the patched net wherever the select holds
            values, mask = self.sample(diagrams, node, 128)
            drawn = Simulation(self.patched, self.cones, values, mask)
            target = drawn.net(patched_net)
            patches = []
            if target == mask:
                patches.append((0, ("const", 1)))
            if target == 0:
                patches.append((0, ("const", 0)))
            for net in self.pool:
                if net != patched_net and drawn.net(net) == target:
                    patches.append((self.cost(net, set()), ("net", net)))
            patches.sort(key=lambda item: item[0])
            for patch_cost, patch in patches:
                total = select_cost + patch_cost + 1
                if best is not None and total >= best[0]:
                    break
                patch_node = patch[1] if patch[0] == "const" else self.node(patch[1])
                if diagrams.ite(node, patch_node, base_node) == patched_node:
                    best = (total, select, False, patch)
                    break
        return best

def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    if re.fullmatch(r"[\w.\[\]$/:-]+", value) and "[" not in value:
        return value
    return "{" + value + "}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Registers whose next state differs between two netlists")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--diagram-limit", type=int, default=2000000)
    parser.add_argument("--reuse", help="routed netlist of the base, whose nets the ECO may take")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    options = parser.parse_args()
    random.seed(options.seed)

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    base = Netlist(options.base, cells)
    patched = Netlist(options.patched, cells)

    # Structure by cell type with its drive, and by cell class
    exact = Structure(by_drive=True)
    loose = Structure(by_drive=False)
    base_exact, patched_exact = Cones(base, exact), Cones(patched, exact)
    base_cones, patched_cones = Cones(base, loose), Cones(patched, loose)

    base_elements = base.state_elements()
    patched_elements = patched.state_elements()
    common = sorted(set(base_elements) & set(patched_elements))
    new = sorted(set(patched_elements) - set(base_elements))
    removed = sorted(set(base_elements) - set(patched_elements))

    macros = sorted(name for name, (kind, _pins) in patched.instances.items() if cells[kind].macro)
    base_macros = {name for name, (kind, _pins) in base.instances.items() if cells[kind].macro}
    if set(macros) != base_macros:
        sys.exit("eco_cones.py: the two netlists have other macros: "
                 + " ".join(sorted(set(macros) ^ base_macros)))
    if base.outputs != patched.outputs or base.inputs != patched.inputs:
        sys.exit("eco_cones.py: the two netlists have other ports")

    # Pins compared: registers and clock gates by key, macro inputs and
    # output ports by name
    def compare(base_numbers, patched_numbers):
        return sorted(pin for pin in set(base_numbers) | set(patched_numbers)
                      if base_numbers.get(pin) != patched_numbers.get(pin))

    changed_pins = {}
    class_changed = []
    drive_only = 0
    for key in common:
        base_name, patched_name = base_elements[key], patched_elements[key]
        base_kind, patched_kind = base.instances[base_name][0], patched.instances[patched_name][0]
        if drive_class(base_kind) != drive_class(patched_kind):
            class_changed.append(key)
            continue
        pins = compare(element_pins(base, base_cones, base_name), element_pins(patched, patched_cones, patched_name))
        exact_pins = compare(element_pins(base, base_exact, base_name), element_pins(patched, patched_exact, patched_name))
        if pins:
            changed_pins[key] = pins
        elif exact_pins:
            drive_only += 1
    new += class_changed
    removed += class_changed
    removed.sort()
    new.sort()

    macro_pins = {}
    for name in macros:
        pins = compare(element_pins(base, base_cones, name), element_pins(patched, patched_cones, name))
        if pins:
            macro_pins[name] = pins
    ports = [port for port in patched.outputs if base_cones.net(port) != patched_cones.net(port)]

    # Pins whose cones differ in structure but not in function are left as
    # they are. Random values of the cut points sort out most differences,
    # and decision diagrams prove the rest equal or not. A cone whose
    # diagram outgrows the limit counts as changed.
    mask = (1 << options.patterns) - 1
    cut_values = {}
    base_simulation = Simulation(base, base_cones, cut_values, mask)
    patched_simulation = Simulation(patched, patched_cones, cut_values, mask)
    functions = {}
    state = {"diagrams": None, "unproved": 0}

    routed = Netlist(options.reuse, cells) if options.reuse else None
    routed_cones = Cones(routed, loose) if routed else None

    def fresh():
        state["diagrams"] = Diagrams(options.diagram_limit)
        state["base"] = Proof(base, base_cones, state["diagrams"], functions)
        state["patched"] = Proof(patched, patched_cones, state["diagrams"], functions)
        if routed:
            state["routed"] = Proof(routed, routed_cones, state["diagrams"], functions)

    fresh()

    def same_function(base_net, patched_net):
        if base_net is None or patched_net is None:
            return base_net == patched_net
        if base_simulation.net(base_net) != patched_simulation.net(patched_net):
            return False
        for attempt in range(2):
            try:
                return state["base"].net(base_net) == state["patched"].net(patched_net)
            except TooLarge:
                fresh()
        state["unproved"] += 1
        return False

    restructured = []
    for key in list(changed_pins):
        base_pins = base.instances[base_elements[key]][1]
        patched_pins = patched.instances[patched_elements[key]][1]
        kept = [pin for pin in changed_pins[key] if not same_function(base_pins.get(pin), patched_pins.get(pin))]
        if not kept:
            restructured.append(key)
            del changed_pins[key]
        else:
            changed_pins[key] = kept
    restructured_macros = []
    for name in list(macro_pins):
        base_pins, patched_pins = base.instances[name][1], patched.instances[name][1]
        kept = [pin for pin in macro_pins[name] if not same_function(base_pins.get(pin), patched_pins.get(pin))]
        if kept:
            macro_pins[name] = kept
        else:
            restructured_macros.append(name)
            del macro_pins[name]
    restructured_ports = [port for port in ports if same_function(port, port)]
    ports = [port for port in ports if port not in restructured_ports]

    # Anchors: pins that keep their net in both netlists, where the routed
    # database holds the same signal
    anchors = defaultdict(list)
    for key in common:
        if key in class_changed:
            continue
        pins = element_pins(patched, patched_cones, patched_elements[key])
        for pin, number in pins.items():
            if pin in changed_pins.get(key, []) or number < 0:
                continue
            anchors[number].append((key, pin))
    for name in macros:
        for pin, number in element_pins(patched, patched_cones, name).items():
            if pin not in macro_pins.get(name, []) and number >= 0:
                anchors[number].append((name, pin))

    # True, False, or None for a proof that outgrew the limit
    def same_as_routed(routed_net, patched_net, inverted):
        for attempt in range(2):
            try:
                left = state["routed"].net(routed_net)
                right = state["patched"].net(patched_net)
                if inverted:
                    right = state["diagrams"].ite(right, 0, 1)
                return left == right
            except TooLarge:
                fresh()
        return None

    reuse = None
    if routed:
        reuse = Reuse(routed, routed_cones, Simulation(routed, routed_cones, cut_values, mask),
                      patched_simulation, same_as_routed, mask, options.inverter)

    edits = Edits(base, patched, base_cones, patched_cones, anchors, options.prefix, reuse)
    lines = []
    for key in new:
        name = patched_elements[key]
        kind, pins = patched.instances[name]
        lines.append(["register", name, kind])
    for key in new:
        name = patched_elements[key]
        kind, pins = patched.instances[name]
        for pin in cells[kind].inputs():
            if pins.get(pin):
                lines.append(["connect", key, pin, edits.reference(pins[pin], pin if pin in DISTRIBUTED else "")])
    rectify = None
    if routed:
        # Decision diagrams of a changed pin's patched and base nets, and
        # of the pool's nets in the same diagrams; a diagram that outgrows
        # the limit raises TooLarge, and reset starts afresh.
        def nodes(patched_net, base_net):
            return state["diagrams"], state["patched"].net(patched_net), state["routed"].net(base_net)

        def node(net):
            return state["patched"].net(net)

        rectify = Rectify(edits, patched, patched_cones, patched_simulation, routed, reuse.simulation,
                          nodes, node, fresh, mask,
                          [patched.instances[patched_elements[key]][1][pin] for key in changed_pins
                           for pin in changed_pins[key] if patched.instances[patched_elements[key]][1].get(pin)])
    for key in sorted(changed_pins):
        pins = patched.instances[patched_elements[key]][1]
        for pin in changed_pins[key]:
            if pins.get(pin):
                reference = None
                if rectify is not None and pin not in DISTRIBUTED:
                    reference = rectify.pin(key, pin, pins[pin])
                if reference is None:
                    reference = edits.reference(pins[pin], pin if pin in DISTRIBUTED else "")
                lines.append(["connect", key, pin, reference])
    for name in sorted(macro_pins):
        pins = patched.instances[name][1]
        for pin in macro_pins[name]:
            lines.append(["macro", name, pin, edits.reference(pins[pin])])
    for port in ports:
        lines.append(["output", port, edits.reference(port)])
    for key in removed:
        lines.append(["remove", key])

    gates = [key for key in new if cells[patched.instances[patched_elements[key]][0]].gate]
    if gates:
        sys.exit("eco_cones.py: new clock gates need an edit of the clock tree: " + " ".join(gates))

    # Cells of the changed cones on each side
    patched_cone, base_cone = set(), set()
    for key in new:
        for net in patched.instances[patched_elements[key]][1].values():
            if net:
                patched_cones.cone(net, patched_cone)
    for key, pins in changed_pins.items():
        for pin in pins:
            net = patched.instances[patched_elements[key]][1].get(pin)
            if net:
                patched_cones.cone(net, patched_cone)
            net = base.instances[base_elements[key]][1].get(pin)
            if net:
                base_cones.cone(net, base_cone)
    for key in removed:
        for pin, net in base.instances[base_elements[key]][1].items():
            if net and cells[base.instances[base_elements[key]][0]].directions.get(pin) == "input":
                base_cones.cone(net, base_cone)
    for name, pins in macro_pins.items():
        for pin in pins:
            patched_cones.cone(patched.instances[name][1][pin], patched_cone)
            base_cones.cone(base.instances[name][1][pin], base_cone)
    for port in ports:
        patched_cones.cone(port, patched_cone)
        base_cones.cone(port, base_cone)

    def numbers_of(netlist, cones, names):
        found = defaultdict(int)
        for name in names:
            kind, pins = netlist.instances[name]
            cell = cells[kind]
            if is_buffer(cell):
                continue
            for pin in cell.outputs():
                if pins.get(pin):
                    found[cones.net(pins[pin])] += 1
        return found

    def buffers(netlist, names):
        return sum(1 for name in names if is_buffer(cells[netlist.instances[name][0]]))

    base_numbers = numbers_of(base, base_cones, base_cone)
    patched_numbers = numbers_of(patched, patched_cones, patched_cone)
    added = sum(max(0, count - base_numbers.get(number, 0)) for number, count in patched_numbers.items())
    gone = sum(max(0, count - patched_numbers.get(number, 0)) for number, count in base_numbers.items())

    # Registers that differ in structure alone, by unit
    units = defaultdict(int)
    for key in restructured:
        units[key.split(".")[0]] += 1

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "edits.tcl", "w") as target:
        target.write(f"# ECO edits from {options.base} to {options.patched}\n")
        target.write("# register NAME CELL | connect KEY PIN NET | macro INSTANCE PIN NET | output PORT NET |\n")
        target.write("# remove KEY | anchor LABEL {KEY PIN}.. | cell NAME CELL {PIN NET}..\n")
        target.write("# NET: net NAME | reg KEY PIN | pin INSTANCE PIN | port NAME | const 0/1 | near LABEL | dbnet NAME (a net of the routed base)\n\n")
        for number, label in edits.anchor_lists.items():
            target.write(f"anchor {label} " + " ".join(tcl_word([key, pin]) for key, pin in sorted(anchors[number])) + "\n")
        target.write("\n")
        for name, kind, connections, source in edits.cells:
            target.write(f"# {source}\n")
            target.write(" ".join(["cell", name, kind] + [tcl_word(connection) for connection in connections]) + "\n")
        target.write("\n")
        for line in lines:
            target.write(" ".join(tcl_word(word) for word in line) + "\n")

    reconnected = sum(len(pins) for pins in changed_pins.values()) + sum(len(pins) for pins in macro_pins.values()) + len(ports)
    summary = []
    summary.append(f"base      {options.base}")
    summary.append(f"patched   {options.patched}")
    summary.append("")
    summary.append(f"registers and clock gates   base {len(base_elements)}, patched {len(patched_elements)}")
    summary.append(f"  changed                   {len(changed_pins)}")
    summary.append(f"  new                       {len(new)}")
    summary.append(f"  removed                   {len(removed)}")
    summary.append(f"  other cell class          {len(class_changed)} (counted as removed and new)")
    summary.append(f"  other structure, same function  {len(restructured)}"
                   + (" (" + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) + ")" if units else ""))
    summary.append(f"  other drive strength only {drive_only}")
    summary.append(f"  too large to prove        {state['unproved']} pins (counted as changed)")
    summary.append(f"macro input pins changed    {sum(len(pins) for pins in macro_pins.values())}"
                   f" (other structure, same function: {len(restructured_macros)} macros)")
    summary.append(f"output ports changed        {len(ports)} (other structure, same function: {len(restructured_ports)})")
    summary.append("")
    summary.append(f"cells in the changed cones  base {len(base_cone)} ({buffers(base, base_cone)} buffers), "
                   f"patched {len(patched_cone)} ({buffers(patched, patched_cone)} buffers)")
    summary.append(f"difference between the two synthesized netlists  {added + gone} cells "
                   f"({added} added, {gone} gone; buffers not counted)")
    summary.append(f"ECO                         {len(edits.cells)} cells to add, {len(new)} registers to add, "
                   f"{len(removed)} to remove, {reconnected} pins to reconnect, "
                   f"{edits.reused} nets taken from the database")
    if reuse:
        summary.append(f"routed nets taken           {edits.taken} as they are, {edits.inverted} through an inverter "
                       f"({reuse.unproved} candidates too large to prove, not taken; from {options.reuse})")
        summary.append(f"changed pins as a select    {rectify.taken} (whole cone copied: {rectify.refused})")
    summary.append("")
    for key in sorted(changed_pins):
        summary.append(f"changed   {key}  " + " ".join(changed_pins[key]))
    for key in new:
        summary.append(f"new       {key}")
    for key in removed:
        summary.append(f"removed   {key}")
    for name in sorted(macro_pins):
        summary.append(f"macro     {name}  " + " ".join(macro_pins[name]))
    for port in ports:
        summary.append(f"output    {port}")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[:16]))


if __name__ == "__main__":
    main()
