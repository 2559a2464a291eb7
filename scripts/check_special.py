#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(
    description="compare the special wiring (SPECIALNETS) of a layout DEF with that of a reference DEF")
parser.add_argument("layout")
parser.add_argument("reference")
arguments = parser.parse_args()

SUPPLIES = ("VDD", "VSS")
STATUSES = ("ROUTED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90")
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "VOLTAGE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
               "FREQUENCY": 1, "SHIELDNET": 1, "FIXEDBUMP": 0, "WIDTH": 2}
QUOTED = re.compile(r'"[^"]*"|\S+')


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, path, lines, section):
        self.path = path
        self.lines = lines
        self.section = section
        self.buffer = collections.deque()
        self.line = 0

    def fill(self, count):
        while len(self.buffer) < count:
            number, line = next(self.lines, (None, None))
            if line is None:
                return False
            words = QUOTED.findall(line) if '"' in line else line.split()
            for word in words:
                if word.startswith("#"):
                    break
                self.buffer.append((number, word))
        return True

    def peek(self, ahead=0):
        if not self.fill(ahead + 1):
            return None
        return self.buffer[ahead][1]

    def next(self):
        if not self.fill(1):
            raise Unreadable(f"{self.path}: the file ends inside {self.section}")
        self.line, word = self.buffer.popleft()
        return word

    def expect(self, wanted):
        word = self.next()
        if word != wanted:
            self.fail(f"{wanted} expected, found {word}")

    def number(self):
        word = self.next()
        try:
            return int(word)
        except ValueError:
            self.fail(f"a number expected, found {word}")

    def fail(self, message):
        raise Unreadable(f"{self.path}:{self.line}: {message}")


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.vias = {}
        self.declared = None
        self.nets = {}

    def add(self, net, layer, kind, key):
        self.nets.setdefault(net, {}).setdefault((layer, kind), collections.Counter())[key] += 1


# header, via definitions and special nets
# Reading stops at END SPECIALNETS, so the signal nets of a routed DEF are never read.
def read_layout(path):
    layout = Layout(path)
    try:
        file = open(path, encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with file:
        lines = enumerate(file, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise Unreadable(f"{path}:{number}: unreadable units: {line.strip()}")
                layout.units = tuple(words)
            elif words[0] == "DIEAREA":
                layout.die = tuple(words)
            elif words[0] == "VIAS":
                read_vias(layout, Tokens(path, lines, "VIAS"))
            elif words[0] == "SPECIALNETS":
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise Unreadable(f"{path}:{number}: unreadable section header: {line.strip()}")
                layout.declared = int(words[1])
                read_special_nets(layout, Tokens(path, lines, "SPECIALNETS"))
                break
        else:
            raise Unreadable(f"{path}: no SPECIALNETS section")
    if layout.units is None:
        raise Unreadable(f"{path}: no UNITS statement ahead of SPECIALNETS")
    return layout


def read_vias(layout, tokens):
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect("VIAS")
            if tokens.buffer:
                tokens.fail(f"{tokens.buffer[0][1]} after END VIAS")
            return
        if word != "-":
            tokens.fail(f"a via definition expected, found {word}")
        name = tokens.next()
        definition = []
        while (word := tokens.next()) != ";":
            definition.append(word)
        layout.vias[name] = tuple(definition)


def read_special_nets(layout, tokens):
    count = 0
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect("SPECIALNETS")
            break
        if word != "-":
            tokens.fail(f"a net expected, found {word}")
        read_net(layout, tokens, tokens.next())
        count += 1
    if count != layout.declared:
        raise Unreadable(f"{layout.path}: SPECIALNETS declares {layout.declared} nets but holds {count}")


def read_net(layout, tokens, net):
    # connected pins, which name cells and are not compared
    while tokens.peek() == "(":
        tokens.next()
        tokens.next()
        tokens.next()
        if tokens.peek() == "+":
            tokens.next()
            tokens.expect("SYNTHESIZED")
        tokens.expect(")")

    status = None
    shape = None
    mask = None
    while True:
        word = tokens.next()
        if word == ";":
            return
        if word != "+":
            tokens.fail(f"+ or ; expected, found {word}")
        keyword = tokens.next()
        if keyword in STATUSES or keyword == "SHIELD":
            status = (keyword, tokens.next()) if keyword == "SHIELD" else (keyword,)
            shape = None
            mask = None
            if tokens.peek() not in ("+", ";"):
                read_wiring(layout, tokens, net, status)
        elif keyword == "SHAPE":
            shape = tokens.next()
        elif keyword == "MASK":
            mask = tokens.number()
        elif keyword == "RECT":
            layer = tokens.next()
            rect_mask = read_mask(tokens) or mask
            (x0, y0), (x1, y1) = read_point(tokens, None)[:2], read_point(tokens, None)[:2]
            corners = ((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1)))
            layout.add(net, layer, "wires", ("rect", status, shape, rect_mask, corners))
        elif keyword == "POLYGON":
            layer = tokens.next()
            polygon_mask = read_mask(tokens) or mask
            points = []
            while tokens.peek() == "(":
                points.append(read_point(tokens, points[-1] if points else None)[:2])
            if len(points) < 3:
                tokens.fail(f"a polygon on {layer} with {len(points)} points")
            layout.add(net, layer, "wires", ("polygon", status, shape, polygon_mask, tuple(points)))
        elif keyword == "VIA":
            name = tokens.next()
            via_mask = read_mask(tokens) or mask
            orientation = tokens.next() if tokens.peek() in ORIENTATIONS else None
            points = []
            while tokens.peek() == "(":
                points.append(read_point(tokens, points[-1] if points else None)[:2])
            if not points:
                tokens.fail(f"via {name} without a point")
            for point in points:
                key = ("via", status, shape, None, name, layout.vias.get(name), orientation, via_mask, (point,))
                layout.add(net, name, "vias", key)
        elif keyword in NET_OPTIONS:
            for _ in range(NET_OPTIONS[keyword]):
                tokens.next()
        elif keyword == "SPACING":
            tokens.next()
            tokens.next()
            if tokens.peek() == "RANGE":
                tokens.next()
                tokens.next()
                tokens.next()
        elif keyword == "PROPERTY":
            while tokens.peek() not in ("+", ";", None):
                tokens.next()
        else:
            tokens.fail(f"unknown net option + {keyword}")


def read_mask(tokens):
    if tokens.peek() == "+" and tokens.peek(1) == "MASK":
        tokens.next()
        tokens.next()
        return tokens.number()
    return None


def read_point(tokens, previous):
    tokens.expect("(")
    values = []
    for axis in range(2):
        if tokens.peek() == "*":
            tokens.next()
            if previous is None:
                tokens.fail("* with no earlier point")
            values.append(previous[axis])
        else:
            values.append(tokens.number())
    extension = None
    if tokens.peek() != ")":
        extension = tokens.number()
    tokens.expect(")")
    return values[0], values[1], extension


# paths, split into segments and vias
# A segment is kept with its ends in order, so that a wire written in the other direction compares equal.
def read_wiring(layout, tokens, net, status):
    while True:
        layer = tokens.next()
        width = tokens.number()
        shape = None
        style = None
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE"):
            tokens.next()
            if tokens.next() == "SHAPE":
                shape = tokens.next()
            else:
                style = tokens.number()

        previous = None
        mask = None
        shapes = 0
        while True:
            word = tokens.peek()
            if word == "(":
                point = read_point(tokens, previous)
                if previous is not None:
                    ends = tuple(sorted((previous, point), key=lambda end: (end[0], end[1], end[2] or 0)))
                    key = ("segment", status, shape, style, width, ends[0][2], ends[1][2], mask,
                           (ends[0][:2], ends[1][:2]))
                    layout.add(net, layer, "wires", key)
                    shapes += 1
                previous = point
                mask = None
            elif word == "MASK":
                tokens.next()
                mask = tokens.number()
            elif word in ("+", ";", "NEW", None):
                break
            else:
                name = tokens.next()
                if previous is None:
                    tokens.fail(f"via {name} ahead of any point")
                orientation = tokens.next() if tokens.peek() in ORIENTATIONS else None
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if tokens.peek() == "DO":
                    tokens.next()
                    columns = tokens.number()
                    tokens.expect("BY")
                    rows = tokens.number()
                    tokens.expect("STEP")
                    step_x = tokens.number()
                    step_y = tokens.number()
                for column in range(columns):
                    for row in range(rows):
                        point = (previous[0] + column * step_x, previous[1] + row * step_y)
                        key = ("via", status, shape, style, name, layout.vias.get(name), orientation, mask, (point,))
                        layout.add(net, layer, "vias", key)
                        shapes += 1
                mask = None
        if mask is not None:
            tokens.fail("MASK at the end of a path")
        if previous is None:
            tokens.fail(f"a path on {layer} without a point")
        if shapes == 0:
            layout.add(net, layer, "wires", ("segment", status, shape, style, width, previous[2], previous[2], None,
                                             (previous[:2], previous[:2])))
        if tokens.peek() != "NEW":
            return
        tokens.next()


def layer_order(group):
    layer, kind = group
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    order = (match.group(1), int(match.group(2))) if match else (layer, 0)
    return order + (layer, kind != "wires")


def extent(keys, units):
    points = [point for key in keys for point in key[-1]]
    low = (min(x for x, _ in points) / units, min(y for _, y in points) / units)
    high = (max(x for x, _ in points) / units, max(y for _, y in points) / units)
    return f"( {low[0]:g} {low[1]:g} ) ( {high[0]:g} {high[1]:g} ) um"


def main():
    try:
        layout = read_layout(arguments.layout)
        reference = read_layout(arguments.reference)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1

    problems = []
    if layout.units != reference.units:
        problems.append(f"the units differ ({' '.join(layout.units)} against {' '.join(reference.units)})")
    if layout.die != reference.die:
        problems.append("the die areas differ")
    for side in (layout, reference):
        for net in SUPPLIES:
            if not sum(sum(shapes.values()) for shapes in side.nets.get(net, {}).values()):
                problems.append(f"{side.path} has no special wiring on {net}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    units = int(layout.units[3])
    total = 0
    differing = 0
    for net in sorted(set(layout.nets) | set(reference.nets)):
        layout_groups = layout.nets.get(net, {})
        reference_groups = reference.nets.get(net, {})
        for group in sorted(set(layout_groups) | set(reference_groups), key=layer_order):
            in_layout = layout_groups.get(group, collections.Counter())
            in_reference = reference_groups.get(group, collections.Counter())
            extra = in_layout - in_reference
            missing = in_reference - in_layout
            count = sum(extra.values()) + sum(missing.values())
            line = (f"{net} {group[0]} {group[1]}: {sum(in_layout.values())} in layout, "
                    f"{sum(in_reference.values())} in reference, {count} differ")
            if count:
                line += (f" ({sum(extra.values())} only in layout, {sum(missing.values())} only in reference,"
                         f" within {extent(list(extra) + list(missing), units)})")
            print(line)
            total += sum(in_layout.values())
            differing += count

    if differing:
        print(f"FAIL {differing} special shapes differ between {arguments.layout} and {arguments.reference}")
        return 1
    print(f"PASS the {total} special shapes of {arguments.layout} equal those of {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
