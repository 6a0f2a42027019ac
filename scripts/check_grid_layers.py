#!/usr/bin/env python3
# ============================================================================
# check_grid_layers.py  Supply wiring layers of a finished DEF
# ============================================================================

import argparse
import sys
from pathlib import Path


class InputError(Exception):
    pass


# Supply wires allowed at each level, as (layer, shape); None takes any shape
ALLOWED = {
    "lane": {
        ("Metal1", "FOLLOWPIN"),
        ("Metal5", None),
        ("TopMetal1", None),
    },
    "onehunga_bf": {
        ("Metal1", "FOLLOWPIN"),
        ("TopMetal1", None),
        ("TopMetal2", None),
    },
}

# The grid generator adds a short DRCFILL patch, centred on a via, to the
# landing of a via stack to meet the layer's rules. Such a patch is counted
# as part of the via, and a patch off a via is judged as a wire.
VIA_PATCH_SHAPE = "DRCFILL"

WIRE_STATEMENTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
ELEMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")
NET_OPTIONS = ("USE", "VOLTAGE", "SOURCE", "WEIGHT", "FIXEDBUMP", "ORIGINAL",
               "PATTERN", "ESTCAP", "PROPERTY")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_lef_vias(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    names.add(words[1])
    return names


def read_section(path):
    units = None
    header = None
    tokens = []
    vias = set()
    inside = False
    in_vias = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "VIAS":
                    in_vias = True
                elif words[:2] == ["END", "VIAS"]:
                    in_vias = False
                elif in_vias and words[0] == "-" and len(words) > 1:
                    vias.add(words[1])
                elif words[0] == "SPECIALNETS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot parse the section header")
                    header = (int(words[1]), number)
                    inside = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                return units, header, tokens, vias
            tokens.extend((word, number) for word in words)
    if header is None:
        raise InputError(f"{path}: no SPECIALNETS section")
    raise InputError(f"{path}: SPECIALNETS has no END")


class Wire:
    def __init__(self, net, layer, width, shape, line):
        self.net = net
        self.layer = layer
        self.width = width
        self.shape = shape
        self.line = line
        self.points = []


class Reader:
    def __init__(self, path, tokens, via_names):
        self.path = path
        self.tokens = tokens
        self.via_names = via_names
        self.position = 0
        self.wires = []
        self.vias = {}
        self.nets = []

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][0] if index < len(self.tokens) else None

    def line(self):
        index = min(self.position, len(self.tokens) - 1)
        return self.tokens[index][1] if self.tokens else 0

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise InputError(f"{self.path}: SPECIALNETS ends inside a net")
        word = self.tokens[self.position][0]
        if expected is not None and word != expected:
            self.fail(f"'{expected}'")
        self.position += 1
        return word

    def fail(self, wanted):
        raise InputError(f"{self.path}:{self.line()}: cannot parse '{self.peek()}' in SPECIALNETS,"
                         f" {wanted} expected")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            self.position -= 1
            self.fail("a number")

    def read(self):
        while self.peek() is not None:
            self.net()

    def net(self):
        self.take("-")
        name = self.take()
        self.nets.append(name)

        # Connections
        while self.peek() == "(":
            self.take("(")
            self.take()
            self.take()
            if self.peek() == "+":
                self.take("+")
                self.take("SYNTHESIZED")
            self.take(")")

        while self.peek() != ";":
            self.take("+")
            keyword = self.take()
            if keyword in WIRE_STATEMENTS:
                if keyword == "SHIELD":
                    self.take()
                self.element(name)
                while self.peek() == "NEW":
                    self.take("NEW")
                    self.element(name)
            elif keyword == "RECT":
                wire = Wire(name, self.take(), 0, "RECT", self.line())
                wire.points = [self.point(None), self.point(None)]
                self.wires.append(wire)
            elif keyword == "POLYGON":
                wire = Wire(name, self.take(), 0, "POLYGON", self.line())
                previous = None
                while self.peek() == "(":
                    previous = self.point(previous)
                    wire.points.append(previous)
                if len(wire.points) < 3:
                    self.fail("three or more polygon points")
                self.wires.append(wire)
            elif keyword in NET_OPTIONS:
                while self.peek() not in ("+", ";", None):
                    self.take()
            else:
                self.position -= 1
                self.fail("a net attribute")
        self.take(";")

    def element(self, net):
        layer = self.take()
        width = self.number()
        shape = None
        line = self.line()
        while self.peek() == "+" and self.peek(1) in ELEMENT_OPTIONS:
            self.take("+")
            option = self.take()
            value = self.take()
            if option == "SHAPE":
                shape = value
        wire = Wire(net, layer, width, shape, line)
        previous = None
        while True:
            word = self.peek()
            if word == "(":
                previous = self.point(previous)
                wire.points.append(previous)
            elif word == "MASK":
                self.take()
                self.take()
            elif word in ("NEW", "+", ";", None):
                break
            elif word in self.via_names:
                if previous is None:
                    self.fail("a point before the via")
                self.take()
                self.vias.setdefault(net, set()).add(previous)
                if self.peek() == "DO":
                    for expected in ("DO", None, "BY", None, "STEP", None, None):
                        self.take(expected)
            else:
                self.fail("a point, via or the next wire")
        if not wire.points:
            self.fail("a routing point")
        if len(wire.points) >= 2:
            self.wires.append(wire)

    def point(self, previous):
        self.take("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*":
                if previous is None or len(values) > 1:
                    self.fail("a coordinate")
                values.append(previous[len(values)])
            else:
                self.position -= 1
                values.append(self.number())
        self.take(")")
        if len(values) not in (2, 3):
            self.fail("a point of two coordinates")
        return (values[0], values[1])


def length(wire):
    if wire.shape == "RECT":
        (x0, y0), (x1, y1) = wire.points
        return max(abs(x1 - x0), abs(y1 - y0))
    points = wire.points + ([wire.points[0]] if wire.shape == "POLYGON" else [])
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        total += abs(x1 - x0) + abs(y1 - y0)
    return total / 2 if wire.shape == "POLYGON" else total


def is_via_patch(wire, vias):
    if wire.shape != VIA_PATCH_SHAPE or len(wire.points) != 2:
        return False
    (x0, y0), (x1, y1) = wire.points
    if (x0 + x1) % 2 or (y0 + y1) % 2:
        return False
    return ((x0 + x1) // 2, (y0 + y1) // 2) in vias.get(wire.net, set())


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def counted(count, noun):
    plural = noun + ("es" if noun.endswith("ch") else "s")
    return f"{count} {noun if count == 1 else plural}"


def describe(allowed):
    names = []
    for layer, shape in sorted(allowed):
        names.append(f"{layer} {shape.lower()}s" if shape else layer)
    return ", ".join(names)


def check(path, level, lef_vias):
    label = f"{level} {path}"
    allowed = ALLOWED[level]
    try:
        if not Path(path).is_file():
            raise InputError(f"{path} is missing")
        units, header, tokens, def_vias = read_section(path)
        if units is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
        reader = Reader(path, tokens, def_vias | lef_vias)
        reader.read()
        if header[0] != len(reader.nets):
            raise InputError(f"{path}:{header[1]}: SPECIALNETS names {header[0]} nets and holds {len(reader.nets)}")
        if not reader.wires:
            raise InputError(f"{path}: SPECIALNETS holds no wires")
    except (InputError, OSError) as error:
        print(f"GRID LAYERS FAIL  {label}: {error}")
        return False

    outside = {}
    inside = {}
    patches = 0
    for wire in reader.wires:
        if is_via_patch(wire, reader.vias):
            patches += 1
            continue
        key = (wire.layer, wire.net, wire.shape or "-")
        judged = inside if (wire.layer, wire.shape) in allowed or (wire.layer, None) in allowed else outside
        count, total = judged.get(key, (0, 0))
        judged[key] = (count + 1, total + length(wire))

    for (layer, net, shape), (count, total) in sorted(outside.items()):
        print(f"  {layer:10s} {net:8s} {shape:10s} {counted(count, 'wire'):>12s} {total / units:12.1f} um")
    wires = sum(count for count, _ in outside.values())
    kept = sum(count for count, _ in inside.values())
    if outside:
        layers = ", ".join(sorted({layer for layer, _, _ in outside}))
        print(f"GRID LAYERS FAIL  {label}: {counted(wires, 'supply wire')} on {layers}, outside"
              f" {describe(allowed)} ({kept} inside, {counted(patches, 'via patch')})")
        return False
    print(f"GRID LAYERS PASS  {label}: {counted(kept, 'supply wire')} on {describe(allowed)},"
          f" {counted(patches, 'via patch')}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(ALLOWED))
    parser.add_argument("--lef", action="append", default=[], help="LEF whose vias the grid may use")
    parser.add_argument("layouts", nargs="+", metavar="DEF")
    arguments = parser.parse_args()
    try:
        lef_vias = read_lef_vias(arguments.lef)
    except OSError as error:
        print(f"GRID LAYERS FAIL  {arguments.level}: cannot read the LEF: {error}")
        sys.exit(1)
    results = [check(path, arguments.level, lef_vias) for path in arguments.layouts]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
