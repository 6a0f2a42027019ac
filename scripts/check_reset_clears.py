#!/usr/bin/env python3
# ============================================================================
# check_reset_clears.py  Reset sources of every asynchronous set and clear
# ============================================================================

import argparse
import json
import re
import sys
from collections import deque
from pathlib import Path


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            position += 1
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if position + 1 >= count:
            raise InputError(f"{path}: ends inside a statement at '{token}'")
        following = tokens[position + 1]

        # Simple attribute, whose ';' the SRAM views leave out after some
        # quoted values
        if following == ":":
            if position + 2 < count and tokens[position + 2].startswith('"'):
                stack[-1].attributes[token] = unquote(tokens[position + 2])
                position += 3
                if position < count and tokens[position] == ";":
                    position += 1
                continue
            end = position + 2
            while end < count and tokens[end] != ";":
                if tokens[end] in "{}":
                    raise InputError(f"{path}: attribute {token} has no ';'")
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
            continue

        # Group or complex attribute
        if following != "(":
            raise InputError(f"{path}: cannot read the statement at '{token} {following}'")
        end = position + 2
        while end < count and tokens[end] != ")":
            end += 1
        names = [unquote(word) for word in tokens[position + 2:end] if word != ","]
        after = tokens[end + 1] if end + 1 < count else ";"
        if after == "{":
            group = Group(token, names)
            stack[-1].groups.append(group)
            stack.append(group)
            position = end + 2
        else:
            stack[-1].attributes.setdefault(token, names)
            position = end + 2 if after == ";" else end + 1
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} groups left open")
    return root


EXPRESSION_NAME = re.compile(r"[A-Za-z_][\w\[\]]*")


def expression_pins(expression, pins):
    return sorted({name for name in EXPRESSION_NAME.findall(expression or "") if name in pins})


class Cell:
    def __init__(self, group):
        self.name = group.names[0]
        self.inputs = set()
        self.outputs = set()
        functions = {}
        for pin in group.children("pin"):
            self.add_pin(pin.names[0], pin.get("direction", ""), pin.get("function"), functions)
        for bus in group.children("bus") + group.children("bundle"):
            direction = bus.get("direction", "")
            self.add_pin(bus.names[0], direction, bus.get("function"), functions)
            for pin in bus.children("pin"):
                self.add_pin(pin.names[0], pin.get("direction", direction), pin.get("function"), functions)
        pins = self.inputs | self.outputs

        # Storage groups
        storage = [child for child in group.groups
                   if child.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]
        self.sequential = bool(storage)
        self.async_pins = set()
        for child in storage:
            for attribute in ("clear", "preset"):
                self.async_pins.update(expression_pins(child.get(attribute), pins))

        # Data pins, from the test view where there is one, so that scan
        # flops are followed through D and not through SCD.
        functional = storage
        for test_cell in group.children("test_cell"):
            functional = [child for child in test_cell.groups if child.kind in ("ff", "latch")] or functional
        self.data_pins = set()
        for child in functional:
            self.data_pins.update(expression_pins(child.get("next_state"), pins))
            self.data_pins.update(expression_pins(child.get("data_in"), pins))

        self.combinational = (not self.sequential and bool(self.outputs)
                              and all(functions.get(pin) for pin in self.outputs))
        self.follower = self.combinational and len(self.inputs) == 1 and len(self.outputs) == 1

    def add_pin(self, name, direction, function, functions):
        direction = unquote(direction)
        if direction == "input":
            self.inputs.add(name)
        elif direction in ("output", "inout"):
            self.outputs.add(name)
            if function:
                functions[name] = function
        if direction == "inout":
            self.inputs.add(name)


def read_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"Liberty file {path} is missing")
        root = parse_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise InputError(f"{path}: no library group")
        for library in libraries:
            for group in library.children("cell"):
                cells.setdefault(group.names[0], Cell(group))
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Gate-level Verilog
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group(0)
            if kind == "space":
                line += value.count("\n")
                continue
            if kind == "other":
                raise InputError(f"{self.path}:{line}: cannot read '{value}'")
            self.tokens.append((kind, value, line))
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            kind, value, line = self.tokens[self.position]
            if value != "module":
                self.unexpected("'module'")
            modules += 1
            if modules > 1:
                raise InputError(f"{self.path}:{line}: more than one module, the check reads flat netlists only")
            self.module()
        if not modules:
            raise InputError(f"{self.path}: no module")

    # Token helpers

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.unexpected(f"'{expected}'")
        if token[0] == "end":
            raise InputError(f"{self.path}: ends early")
        self.position += 1
        return token

    def unexpected(self, wanted):
        kind, value, line = self.peek()
        raise InputError(f"{self.path}:{line}: cannot parse, found '{value}' where {wanted} was expected")

    def identifier(self):
        kind, value, line = self.take()
        if kind in ("name", "escaped"):
            return value
        self.position -= 1
        self.unexpected("a name")

    def integer(self):
        kind, value, line = self.take()
        if kind != "number" or not value.isdigit():
            self.position -= 1
            self.unexpected("a number")
        return int(value)

    # Statements

    def module(self):
        self.take("module")
        self.name = self.identifier()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if kind == "end":
                raise InputError(f"{self.path}: no endmodule")
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif value == "assign":
                self.assign()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.unexpected("a declaration, assign or instance")

    def declaration(self):
        kind, direction, line = self.take()
        if self.peek()[1] == "wire":
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            most = self.integer()
            self.take(":")
            least = self.integer()
            self.take("]")
            width = (most, least)
        while True:
            name = self.identifier()
            if width is not None:
                self.vectors[name] = width
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self):
        self.take("assign")
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                kind, value, line = self.peek()
                raise InputError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
            self.assigns.extend(zip(target, source))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.unexpected("an instance without parameters")
        name = self.identifier()
        line = self.peek()[2]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.unexpected("a named connection")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, connections, line))

    # Connections as lists of single-bit nets, most significant first

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                repeat = self.integer()
                inner = self.expression_list()
                self.take("}")
                return inner * repeat
            return self.expression_list(opened=True)
        kind, value, line = self.peek()
        if kind == "number":
            self.take()
            return self.constant(value, line)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            most = self.integer()
            least = most
            if self.peek()[1] == ":":
                self.take(":")
                least = self.integer()
            self.take("]")
            step = -1 if most >= least else 1
            return [f"{name}[{index}]" for index in range(most, least + step, step)]
        if name in self.vectors:
            most, least = self.vectors[name]
            step = -1 if most >= least else 1
            return [f"{name}[{index}]" for index in range(most, least + step, step)]
        return [name]

    def expression_list(self, opened=False):
        if not opened:
            self.take("{")
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take("}")
        return bits

    def constant(self, text, line):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
        if not match:
            raise InputError(f"{self.path}:{line}: cannot read the constant {text}")
        size = int(match.group(1) or 32)
        return [f"constant {text}"] * size


# ----------------------------------------------------------------------------
# Reset sources
# ----------------------------------------------------------------------------

def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    def __init__(self, netlist, cells, resets, bypasses):
        self.netlist = netlist
        self.resets = resets
        self.bypasses = bypasses
        self.drivers = {}
        self.instances = {}
        self.synchronizers = {}

        for port, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for net in self.port_bits(port):
                    self.drive(net, ("port", port))
        for cell_name, name, connections, line in netlist.instances:
            cell = cells.get(cell_name)
            if cell is None:
                raise InputError(f"{netlist.path}:{line}: no Liberty cell {cell_name} for {plain(name)}")
            for pin in connections:
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise InputError(f"{netlist.path}:{line}: {cell_name} has no pin {pin}")
            self.instances[name] = (cell, connections)
            for pin in cell.outputs:
                for net in connections.get(pin, []):
                    if not net.startswith("constant "):
                        self.drive(net, ("pin", name, pin))
        for target, source in netlist.assigns:
            self.drive(target, ("assign", source))

    def port_bits(self, name):
        if name in self.netlist.vectors:
            most, least = self.netlist.vectors[name]
            step = -1 if most >= least else 1
            return [f"{name}[{index}]" for index in range(most, least + step, step)]
        return [name]

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise InputError(f"{self.netlist.path}: net {plain(net)} has more than one driver")
        self.drivers[net] = driver

    def port_of(self, net):
        driver = self.drivers.get(net)
        if driver and driver[0] == "port":
            return driver[1].split("[")[0]
        return None

    # A flop is a synchronizer when every data path, through buffers,
    # inverters and further flops, starts at one reset port.
    def synchronized_port(self, flop):
        memo = self.synchronizers
        if flop in memo:
            return memo[flop]
        memo[flop] = None
        cell, connections = self.instances[flop]
        ports = set()
        pending = deque(net for pin in cell.data_pins for net in connections.get(pin, []))
        seen = set()
        if not pending:
            return None
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                ports.add(self.port_of(net))
            elif driver[0] == "assign":
                pending.append(driver[1])
            else:
                source_cell, source_connections = self.instances[driver[1]]
                if source_cell.follower:
                    pending.extend(source_connections.get(next(iter(source_cell.inputs)), []))
                elif source_cell.sequential and source_cell.data_pins:
                    pending.extend(net for pin in source_cell.data_pins
                                   for net in source_connections.get(pin, []))
                else:
                    return None
        port = ports.pop() if len(ports) == 1 else None
        memo[flop] = port if port in self.resets else None
        return memo[flop]

    # Sources of one net, each with the synchronizers it came through
    def sources(self, start):
        found = {}
        problems = []
        pending = deque([start])
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("constant "):
                continue
            driver = self.drivers.get(net)
            if driver is None:
                problems.append(f"net {plain(net)} has no driver")
                continue
            if driver[0] == "port":
                port = self.port_of(net)
                if port in self.bypasses:
                    continue
                found.setdefault(port if port in self.resets else f"port {port}", set()).add("the port")
                continue
            if driver[0] == "assign":
                pending.append(driver[1])
                continue
            name = driver[1]
            cell, connections = self.instances[name]
            if cell.combinational:
                for pin in cell.inputs:
                    pending.extend(connections.get(pin, []))
            elif cell.sequential:
                port = self.synchronized_port(name)
                if port:
                    found.setdefault(port, set()).add(plain(name))
                else:
                    found.setdefault(f"register {plain(name)}", set())
            else:
                found.setdefault(f"macro {plain(name)}/{driver[2]}", set())
        return found, problems


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check_netlist(path, cells, resets, bypasses, label):
    if not Path(path).is_file():
        print(f"RESET CLEARS FAIL  {label}: netlist {path} is missing")
        return False
    try:
        netlist = Netlist(path)
        missing = sorted(port for port in resets if port not in netlist.ports)
        if missing:
            raise InputError(f"{path}: no reset port {', '.join(missing)}")
        design = Design(netlist, cells, resets, bypasses)
    except InputError as error:
        print(f"RESET CLEARS FAIL  {label}: {error}")
        return False

    pins = 0
    joined = []
    problems = []
    totals = {}
    for name, (cell, connections) in design.instances.items():
        for pin in sorted(cell.async_pins):
            nets = connections.get(pin, [])
            if len(nets) != 1:
                problems.append(f"{plain(name)}/{pin} is unconnected")
                continue
            pins += 1
            found, trouble = design.sources(nets[0])
            problems.extend(f"{plain(name)}/{pin}: {text}" for text in trouble)
            for source in found or ["no source"]:
                totals[source] = totals.get(source, 0) + 1
            if len(found) > 1:
                joined.append((plain(name), pin, found))

    for name, pin, found in joined:
        listed = ", ".join(f"{source} (from {' and '.join(sorted(ways))})" if ways else source
                           for source, ways in sorted(found.items()))
        print(f"  {name}/{pin}  {listed}")
    for problem in problems:
        print(f"  {problem}")
    summary = ", ".join(f"{source} {count}" for source, count in sorted(totals.items()))

    if not pins:
        print(f"RESET CLEARS FAIL  {label}: no asynchronous set or clear pin in {path}")
        return False
    if joined or problems:
        unresolved = f", {len(problems)} unresolved" if problems else ""
        print(f"RESET CLEARS FAIL  {label}: {len(joined)} of {pins} asynchronous pins join reset sources"
              f"{unresolved} ({summary})")
        return False
    print(f"RESET CLEARS PASS  {label}: {pins} asynchronous pins, one source each ({summary})")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--reset", action="append", default=[], help="reset port")
    parser.add_argument("--design", help="design.json, whose reset ports are added")
    parser.add_argument("--bypass", action="append", default=[], help="test-mode or scan-enable port")
    parser.add_argument("--level", default="")
    arguments = parser.parse_args()

    try:
        resets = set(arguments.reset)
        if arguments.design:
            description = json.loads(Path(arguments.design).read_text())
            resets.add(description["reset"]["port"])
            resets.update(entry["port"] for entry in description.get("more_resets", []))
        if not resets:
            raise InputError("no reset port given")
        cells = read_cells(arguments.liberty)
    except (InputError, OSError, KeyError, json.JSONDecodeError) as error:
        for path in arguments.netlists:
            print(f"RESET CLEARS FAIL  {arguments.level} {path}: cannot read the inputs: {error}")
        sys.exit(1)

    results = []
    for path in arguments.netlists:
        label = f"{arguments.level} {path}".strip()
        results.append(check_netlist(path, cells, resets, set(arguments.bypass), label))
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
