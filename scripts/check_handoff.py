#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

NAME = "check_handoff"
# A port path's slack from the Liberty view may differ from the routed block's
# by this much. The largest difference seen was 1.4 ps, from the view's tables
# and the path reports' four significant digits; a clock driver counted into
# the arcs (about 25 ps) or a view of another corner (25 ps and more) stands
# well outside it.
TOLERANCE_PS = 3.0
# A view that reads a port slower than the block only costs the chip margin,
# so it may differ by more. On the r09 layout the view of cfg_out_ready, whose
# path runs through twelve stages from the ideal port edge, read its setup
# slack 6.6 ps below the block's at SS.
PESSIMISM_PS = 10.0
# Every mode must have a setup path compared at these ports.
REQUIRED_PORTS = {
    "func": ("pkt_hit_index[0]", "cfg_in_data[0]", "color_value[0]"),
    "shift": ("scan_in[0]", "scan_out[0]", "pkt_hit_index[0]"),
    "capture": ("pkt_hit_index[0]", "cfg_in_data[0]", "color_value[0]", "scan_out[0]"),
}
# A release that touches no port path must keep each view's arcs and port
# slack within this, well above the tables' 0.01 ps rounding.
BOUND_PS = 1.0
# Pin capacitance may move by this much. At SS it moves the specified port
# driver (BUFx2_ASAP7_75t_R, about 3.5 ps/fF) by under 0.4 ps.
BOUND_FF = 0.1
OBSTRUCTED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
POWER_LAYERS = ("M8", "M9")


class Unreadable(Exception):
    """An input that can't be read or has a form the check does not know."""


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))


class Judge:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, passed, detail):
        say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.simple = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("file", [])
    position = parse_statements(tokens, 0, root, path)
    if position != len(tokens):
        raise Unreadable(f"{path}: unmatched '}}' near token {position}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def parse_statements(tokens, position, group, path):
    def expect(index, what):
        if index >= len(tokens):
            raise Unreadable(f"{path}: ends inside group {group.kind}({group.name}), expected {what}")
        return tokens[index]

    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return position + 1
        if token == ";":
            position += 1
            continue
        if token in "(){}:,":
            raise Unreadable(f"{path}: unexpected '{token}' in group {group.kind}({group.name})")
        name = token
        after = expect(position + 1, "':' or '('")
        if after == ":":
            value = expect(position + 2, "a value")
            if expect(position + 3, "';'") != ";":
                raise Unreadable(f"{path}: attribute {name} in {group.kind}({group.name}) has no ';'")
            group.simple[name] = unquote(value)
            position += 4
        elif after == "(":
            args = []
            position += 2
            while expect(position, "')'") != ")":
                if tokens[position] != ",":
                    args.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(name, args)
                group.groups.append(child)
                position = parse_statements(tokens, position + 1, child, path)
            else:
                group.complex.setdefault(name, []).append(args)
        else:
            raise Unreadable(f"{path}: statement {name} in {group.kind}({group.name}) is neither attribute nor group")
    if group.kind != "file":
        raise Unreadable(f"{path}: group {group.kind}({group.name}) is not closed")
    return position


def liberty_units(library, path):
    """Factors from the library's time and capacitance units to ps and fF."""
    time = re.fullmatch(r"1(ps|ns)", library.simple.get("time_unit", ""))
    load = library.complex.get("capacitive_load_unit")
    if not time or not load or len(load[0]) != 2 or load[0][1].lower() not in ("ff", "pf"):
        raise Unreadable(f"{path}: time_unit or capacitive_load_unit missing or of an unknown form")
    to_ps = 1.0 if time.group(1) == "ps" else 1000.0
    to_ff = float(load[0][0]) * (1.0 if load[0][1].lower() == "ff" else 1000.0)
    return to_ps, to_ff


def liberty_cell(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected the block alone")
    return cells[0]


def liberty_ports(library, cell, path):
    """{port: (direction, width or None for a scalar, {bit: pin group})}."""
    types = {}
    for group in library.children("type") + cell.children("type"):
        try:
            width = int(group.simple["bit_width"])
            first, last = int(group.simple["bit_from"]), int(group.simple["bit_to"])
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: bus type {group.name} lacks bit_width, bit_from or bit_to")
        types[group.name] = (width, first, last)
    ports = {}
    for group in cell.children("pin"):
        ports[group.name] = (group.simple.get("direction"), None, {None: group})
    for bus in cell.children("bus"):
        kind = bus.simple.get("bus_type")
        if kind not in types:
            raise Unreadable(f"{path}: bus {bus.name} has no known bus_type")
        width, first, last = types[kind]
        bits = {}
        directions = {bus.simple.get("direction")} - {None}
        for pin in bus.children("pin"):
            match = re.fullmatch(rf"{re.escape(bus.name)}\[(\d+)\]", pin.name)
            if not match:
                raise Unreadable(f"{path}: pin {pin.name} of bus {bus.name} is not one bit of it")
            bits[int(match.group(1))] = pin
            directions |= {pin.simple.get("direction")} - {None}
        if set(bits) != set(range(min(first, last), max(first, last) + 1)) or abs(first - last) + 1 != width:
            raise Unreadable(f"{path}: the pins of bus {bus.name} do not fill its type {kind}")
        ports[bus.name] = (directions.pop() if len(directions) == 1 else None, width, bits)
    return ports


def pin_group(ports, name):
    """The pin group of a port or bus bit, and its direction."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if name in ports and ports[name][1] is None:
        return ports[name][2][None], ports[name][0]
    if match and match.group(1) in ports and int(match.group(2)) in ports[match.group(1)][2]:
        return ports[match.group(1)][2][int(match.group(2))], ports[match.group(1)][0]
    return None, None


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.name) if group.name != "scalar" else None
        if group.name != "scalar" and template is None:
            raise Unreadable(f"{path}: table template {group.name} is not defined")
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.simple.get(f"variable_{number}") if template else None
            if variable is None:
                break
            source = group if f"index_{number}" in group.complex else template
            try:
                index = [float(value) for value in source.complex[f"index_{number}"][0][0].split(",")]
            except (KeyError, ValueError):
                raise Unreadable(f"{path}: table {group.kind} has no readable index_{number}")
            self.variables.append(variable)
            self.indices.append(index)
        try:
            rows = group.complex["values"][0]
            self.values = [[float(value) for value in row.split(",")] for row in rows]
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: table {group.kind} has no readable values")
        shape = [len(index) for index in self.indices]
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            raise Unreadable(f"{path}: table {group.kind} values do not fit its indices")
        if len(shape) == 1:
            if len(self.values) == 1 and len(self.values[0]) == shape[0]:
                self.values = self.values[0]
            elif len(self.values) == shape[0] and all(len(row) == 1 for row in self.values):
                self.values = [row[0] for row in self.values]
            else:
                raise Unreadable(f"{path}: table {group.kind} values do not fit its index")
        if not shape and (len(self.values) != 1 or len(self.values[0]) != 1):
            raise Unreadable(f"{path}: scalar table {group.kind} holds more than one value")

    def lookup(self, **point):
        """Value at the named variables, linear between and beyond the index points."""
        try:
            place = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise Unreadable(f"table variable {missing} has no value in the path")
        if not place:
            return self.values[0][0]
        if len(place) == 1:
            return interpolate(self.indices[0], self.values, place[0])
        column = [interpolate(self.indices[1], row, place[1]) for row in self.values]
        return interpolate(self.indices[0], column, place[0])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = next((number for number, value in enumerate(index) if value >= at), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (at - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


# Netlist

def netlist_ports(path, module):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unreadable(f"{path}: no module {module}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);")
    for found in declaration.finditer(match.group(2)):
        direction, msb, lsb, names = found.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise Unreadable(f"{path}: module {module} declares no ports")
    undeclared = [name for name in header if name not in ports]
    if undeclared:
        raise Unreadable(f"{path}: ports without a declaration: {', '.join(undeclared[:5])}")
    return ports


def check_liberty(args, judge):
    say(f"reading {args.netlist}")
    netlist = netlist_ports(args.netlist, args.module)
    for path in args.lib:
        say(f"reading {path}")
        library = parse_liberty(path)
        cell = liberty_cell(library, path)
        ports = liberty_ports(library, cell, path)
        label = Path(path).name
        judge.check(f"{label} cell", cell.name == args.module,
                    f"cell {cell.name}, netlist module {args.module}")
        missing = sorted(set(netlist) - set(ports))
        extra = sorted(set(ports) - set(netlist))
        judge.check(f"{label} port names", not missing and not extra,
                    f"{len(ports)} in the view, {len(netlist)} in the netlist"
                    + (f"; missing {', '.join(missing[:8])}" if missing else "")
                    + (f"; not in the netlist {', '.join(extra[:8])}" if extra else ""))
        wrong = []
        bits = 0
        for name, (direction, width) in sorted(netlist.items()):
            if name not in ports:
                continue
            view_direction, view_width, _ = ports[name]
            bits += width or 1
            if view_direction != direction:
                wrong.append(f"{name} is {view_direction or 'of no single direction'} for {direction}")
            if view_width != width:
                wrong.append(f"{name} is {view_width or 'a scalar'} bits wide for {width or 'a scalar'}")
        judge.check(f"{label} directions and widths", not wrong,
                    f"{bits} bits compared" + (f"; {'; '.join(wrong[:8])}" if wrong else ""))


# Placed views: LEF and DEF

def read_lef(path):
    text = read_text(path)
    text = re.sub(r"#[^\n]*", " ", text)
    words = text.split()
    macros = {}
    position = 0

    def statement(start):
        end = words.index(";", start)
        return words[start:end], end + 1

    try:
        while position < len(words):
            if words[position] != "MACRO":
                position += 1
                continue
            name = words[position + 1]
            macro = {"size": None, "pins": {}, "obstructions": []}
            macros[name] = macro
            position += 2
            while words[position] != "END" or words[position + 1] != name:
                word = words[position]
                if word == "SIZE":
                    fields, position = statement(position)
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif word == "PIN":
                    pin_name = words[position + 1]
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][pin_name] = pin
                    position += 2
                    layer = None
                    while words[position] != "END" or words[position + 1] != pin_name:
                        if words[position] in ("DIRECTION", "USE"):
                            fields, position = statement(position)
                            pin[fields[0].lower()] = fields[1]
                        elif words[position] == "LAYER":
                            fields, position = statement(position)
                            layer = fields[1]
                        elif words[position] == "RECT":
                            fields, position = statement(position)
                            pin["shapes"].append((layer, *map(float, fields[-4:])))
                        elif words[position] in ("PORT", "END"):
                            position += 1
                        else:
                            _, position = statement(position)
                    position += 2
                elif word == "OBS":
                    position += 1
                    layer = None
                    while words[position] != "END":
                        fields, position = statement(position)
                        if fields[0] == "LAYER":
                            layer = fields[1]
                        elif fields[0] == "RECT":
                            macro["obstructions"].append((layer, *map(float, fields[-4:])))
                        else:
                            raise Unreadable(f"{path}: OBS statement {fields[0]} is not read")
                    position += 1
                elif word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
                    _, position = statement(position)
                else:
                    raise Unreadable(f"{path}: MACRO statement {word} is not read")
            position += 2
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path}: cut short or malformed ({error})")
    return macros


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def place_shape(shape, origin, orientation):
    layer, x1, y1, x2, y2 = shape
    turn = ORIENTATIONS[orientation]
    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
    return (layer, min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


def read_def(path):
    """Design name, units, die and pins, with each power net's stripes on the power layers."""
    design = {"name": None, "units": None, "die": None, "pins": {}, "stripes": {}}
    section = None
    pin = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(points) != 4:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                    design["die"] = tuple(points)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                if pin:
                    raise Unreadable(f"{path}: pin {pin['name']} has no placement")
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    design["pins"][pin["name"]] = pin
                if pin is None:
                    raise Unreadable(f"{path}: PINS line outside a pin: {line.strip()}")
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                for found in re.finditer(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                         line):
                    pin["shapes"].append((found.group(1), *map(int, found.groups()[1:])))
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    if len(pin["shapes"]) == 0:
                        raise Unreadable(f"{path}: pin {pin['name']} is placed with no shape")
                    origin = (int(placed.group(1)), int(placed.group(2)))
                    pin["shapes"] = [place_shape(shape, origin, placed.group(3)) for shape in pin["shapes"]]
                    pin = None
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                wire = re.search(r"(M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if wire and wire.group(1) in POWER_LAYERS:
                    layer, width, x1, y1 = wire.group(1), int(wire.group(2)), int(wire.group(3)), int(wire.group(4))
                    x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                    y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                    half = width // 2
                    if y1 == y2:
                        rectangle = (layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    elif x1 == x2:
                        rectangle = (layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        raise Unreadable(f"{path}: diagonal special wire on {layer}")
                    design["stripes"].setdefault(net, set()).add(rectangle)
    if None in (design["name"], design["units"], design["die"]) or not design["pins"]:
        raise Unreadable(f"{path}: DESIGN, UNITS, DIEAREA or PINS missing")
    return design


def edges(shapes, width, height):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        found |= {side for side, touches in (("west", x1 == 0), ("east", x2 == width),
                                              ("south", y1 == 0), ("north", y2 == height)) if touches}
    return found


def union_area(rectangles):
    xs = sorted({x for _, x1, _, x2, _ in rectangles for x in (x1, x2)})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for _, x1, y1, x2, y2 in rectangles if x1 <= left and x2 >= right)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


def overlaps(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] \
        and first[2] < second[4] and second[2] < first[4]


def check_lef(args, judge):
    say(f"reading {args.lef}")
    macros = read_lef(args.lef)
    say(f"reading {args.def_file}")
    design = read_def(args.def_file)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    name = design["name"]
    label = Path(args.lef).name

    judge.check(f"{label} macro", list(macros) == [name],
                f"macros {', '.join(macros) or 'none'}, DEF design {name}")
    if name not in macros:
        return
    macro = macros[name]

    def to_units(shape):
        return (shape[0], *(round(value * units) for value in shape[1:]))

    size = tuple(round(value * units) for value in macro["size"] or (0, 0))
    judge.check(f"{label} size", size == (width, height) and (x0, y0) == (0, 0),
                f"LEF {size[0] / units:.3f} x {size[1] / units:.3f} um, DEF die {width / units:.3f} x "
                f"{height / units:.3f} um from ({x0 / units:.3f}, {y0 / units:.3f})")

    lef_pins = macro["pins"]
    def_pins = design["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    judge.check(f"{label} pin names", not missing and not extra,
                f"{len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
                + (f"; missing {', '.join(missing[:8])}" if missing else "")
                + (f"; not in the DEF {', '.join(extra[:8])}" if extra else ""))

    wrong = []
    sides = {}
    layers = {}
    for pin_name, def_pin in sorted(def_pins.items()):
        lef_pin = lef_pins.get(pin_name)
        if lef_pin is None or def_pin["use"] in ("POWER", "GROUND"):
            continue
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            wrong.append(f"{pin_name} is {lef_pin['direction']} {lef_pin['use']} for "
                         f"{def_pin['direction']} {def_pin['use']}")
        lef_shapes = sorted(to_units(shape) for shape in lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        if lef_shapes != def_shapes:
            wrong.append(f"{pin_name} has {describe_shapes(lef_shapes, units)} for {describe_shapes(def_shapes, units)}")
        lef_sides = edges(lef_shapes, width, height)
        def_sides = edges(def_shapes, width, height)
        if len(def_sides) != 1 or lef_sides != def_sides:
            wrong.append(f"{pin_name} is on edge {'/'.join(sorted(lef_sides)) or 'none'} for "
                         f"{'/'.join(sorted(def_sides)) or 'none'}")
        for side in lef_sides:
            sides[side] = sides.get(side, 0) + 1
        for shape in lef_shapes:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
    summary = ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
    on_layers = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    judge.check(f"{label} signal pins", not wrong,
                f"edges {summary or 'none'}; shapes {on_layers or 'none'}"
                + (f"; {'; '.join(wrong[:8])}" if wrong else ""))

    power = [pin_name for pin_name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")]
    judge.check(f"{label} supplies", bool(power), f"DEF supply pins {', '.join(sorted(power)) or 'none'}")
    for pin_name in sorted(power):
        lef_pin = lef_pins.get(pin_name)
        if lef_pin is None:
            continue
        lef_shapes = {to_units(shape) for shape in lef_pin["shapes"]}
        stripes = design["stripes"].get(pin_name, set())
        counts = ", ".join(f"{layer} {sum(1 for shape in lef_shapes if shape[0] == layer)}" for layer in POWER_LAYERS)
        problems = []
        if lef_pin["use"] != def_pins[pin_name]["use"]:
            problems.append(f"USE {lef_pin['use']} for {def_pins[pin_name]['use']}")
        for layer in POWER_LAYERS:
            lef_layer = {shape for shape in lef_shapes if shape[0] == layer}
            def_layer = {shape for shape in stripes if shape[0] == layer}
            if not def_layer:
                problems.append(f"the DEF has no {layer} stripes")
            elif lef_layer != def_layer:
                problems.append(f"{len(lef_layer - def_layer)} {layer} shapes not in the DEF, "
                                f"{len(def_layer - lef_layer)} DEF stripes missing")
        others = sorted({shape[0] for shape in lef_shapes} - set(POWER_LAYERS))
        if others:
            problems.append(f"shapes on {', '.join(others)}")
        pin_shapes = set(def_pins[pin_name]["shapes"])
        if not pin_shapes <= lef_shapes:
            problems.append(f"{len(pin_shapes - lef_shapes)} DEF pin shapes missing")
        judge.check(f"{label} {pin_name}", not problems,
                    f"{counts} shapes" + (f"; {'; '.join(problems)}" if problems else ""))

    obstructions = [to_units(shape) for shape in macro["obstructions"]]
    signal_shapes = [shape for pin_name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")
                     for shape in pin["shapes"]]
    obstructed = sorted({shape[0] for shape in obstructions})
    judge.check(f"{label} obstruction layers", obstructed == sorted(OBSTRUCTED_LAYERS),
                f"{', '.join(obstructed) or 'none'}, expected {', '.join(OBSTRUCTED_LAYERS)}")
    for layer in OBSTRUCTED_LAYERS:
        blocked = [shape for shape in obstructions if shape[0] == layer]
        pins_here = [shape for shape in signal_shapes if shape[0] == layer]
        hidden = sum(1 for pin in pins_here if any(overlaps(pin, shape) for shape in blocked))
        outside = sum(1 for _, a, b, c, d in blocked if a < 0 or b < 0 or c > width or d > height)
        open_area = width * height - union_area(blocked + pins_here)
        judge.check(f"{label} {layer} obstruction", blocked and not hidden and not outside and open_area == 0,
                    f"{len(blocked)} shapes, {len(pins_here)} pins, {hidden} pins covered, {outside} shapes off the "
                    f"die, {open_area / units ** 2:.4f} um2 open")


def describe_shapes(shapes, units):
    return " ".join(f"{layer}({a / units:.3f},{b / units:.3f} {c / units:.3f},{d / units:.3f})"
                    for layer, a, b, c, d in shapes[:2]) + (" ..." if len(shapes) > 2 else "") if shapes else "none"


# Timing of port paths

def read_sdc_context(path):
    """Clocks with their port, period and uncertainty, and the design-wide derates."""
    text = read_text(path)
    text = re.sub(r"\\\n", " ", text)
    number = r"(-?\d+(?:\.\d+)?)"
    clocks = {}
    for found in re.finditer(rf"^create_clock -name (\S+) -period {number}(.*)$", text, re.M):
        name, period, rest = found.groups()
        if "-waveform" in rest:
            raise Unreadable(f"{path}: clock {name} has a waveform, which the check does not read")
        port = re.search(r"\[get_ports \{?([^}\]]+?)\}?\]", rest)
        clocks[name] = {"period": float(period), "port": port.group(1) if port else None,
                        "setup": 0.0, "hold": 0.0}
    for found in re.finditer(rf"^set_clock_uncertainty -(setup|hold) {number} (.*)$", text, re.M):
        side, value, targets = found.groups()
        names = re.findall(r"[\w\[\].]+", targets.replace("get_clocks", " "))
        for name in names:
            if name in clocks:
                clocks[name][side] = float(value)
    derates = {}
    for found in re.finditer(rf"^set_timing_derate -(early|late) {number}\s*$", text, re.M):
        derates[found.group(1)] = float(found.group(2))
    if not clocks:
        raise Unreadable(f"{path}: no create_clock")
    return clocks, derates.get("early", 1.0), derates.get("late", 1.0)


def read_paths(path):
    text = read_text(path)
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
            checks.extend(document["checks"])
        except (ValueError, KeyError, TypeError) as error:
            raise Unreadable(f"{path}: not a sequence of path reports ({error})")
    return checks


def timing_groups(pin, related, kinds):
    return [group for group in pin.children("timing")
            if group.simple.get("related_pin") == related and group.simple.get("timing_type") in kinds]


def view_slack(check, ports, templates, clocks, derates, units, path):
    """Slack of one reported path, from the Liberty view and the path's context."""
    to_ps, to_ff = units
    side = check["path_type"]
    clock_name = check.get("target_clock") or check.get("source_clock")
    if check.get("source_clock") != clock_name or clock_name not in clocks or not clocks[clock_name]["port"]:
        raise Unreadable(f"{path}: {check['startpoint']} to {check['endpoint']} is not timed within one port clock")
    clock = clocks[clock_name]
    edge = check["target_clock_edge"] if check["type"] == "check" else check["source_clock_edge"]
    if edge not in ("rise", "fall") or check.get("source_clock_edge") != check.get("target_clock_edge"):
        raise Unreadable(f"{path}: {check['endpoint']} is launched and captured on different edges")
    edge_name = "rising" if edge == "rise" else "falling"
    clock_slew = check["source_clock_path"][0]["slew"] * 1e12 if check.get("source_clock_path") else 0.0

    def tables(group, names):
        found = [Table(child, templates, path) for child in group.groups if child.kind in names]
        if not found:
            raise Unreadable(f"{path}: timing group of {check['startpoint']} has no {' or '.join(names)} table")
        return found

    if check["type"] == "check":
        port = check["startpoint"]
        pin, direction = pin_group(ports, port)
        if direction != "input":
            raise Unreadable(f"{path}: start point {port} is no input of the view")
        kind = f"{'setup' if side == 'max' else 'hold'}_{edge_name}"
        groups = timing_groups(pin, clock["port"], {kind})
        if len(groups) != 1:
            raise Unreadable(f"{path}: {port} has {len(groups)} {kind} groups for {clock['port']}")
        if check.get("target_clock_path"):
            clock_slew = check["target_clock_path"][0]["slew"] * 1e12
        point = {"related_pin_transition": clock_slew / to_ps,
                 "constrained_pin_transition": check["source_path"][0]["slew"] * 1e12 / to_ps}
        constraint = max(table.lookup(**point) for table in tables(groups[0], ("rise_constraint", "fall_constraint")))
        constraint *= to_ps
        arrival = check["source_path"][0]["arrival"] * 1e12
        if side == "max":
            return clock["period"] - clock["setup"] - constraint - arrival
        return arrival - constraint - clock["hold"]

    if check["type"] == "output_delay":
        port = check["endpoint"]
        pin, direction = pin_group(ports, port)
        if direction != "output":
            raise Unreadable(f"{path}: end point {port} is no output of the view")
        groups = timing_groups(pin, clock["port"], {f"{edge_name}_edge"})
        early = [group for group in groups if "sdf_cond" in group.simple]
        late = [group for group in groups if "sdf_cond" not in group.simple]
        chosen = (late or early) if side == "max" else (early or late)
        if len(chosen) != 1:
            raise Unreadable(f"{path}: {port} has {len(groups)} {edge_name}_edge groups for {clock['port']}")
        loads = [point["capacitance"] for point in check["source_path"][:-1] if "capacitance" in point]
        if not loads:
            raise Unreadable(f"{path}: the path to {port} gives no load")
        point = {"input_net_transition": clock_slew / to_ps, "total_output_net_capacitance": loads[-1] * 1e15 / to_ff}
        delays = [table.lookup(**point) * to_ps for table in tables(chosen[0], ("cell_rise", "cell_fall"))]
        required = check["required_time"] * 1e12
        if side == "max":
            return required - max(delays) * derates[1]
        return min(delays) * derates[0] - required

    raise Unreadable(f"{path}: a {check['type']} path from {check['startpoint']} is not compared")


def read_periods(path):
    """{clock: least period in ps} from the timer's minimum period report."""
    periods = {}
    for line in read_text(path).splitlines():
        line = line.strip()
        if not line or line.startswith("["):
            continue
        found = re.fullmatch(r"(\S+) period_min = (-?\d+(?:\.\d+)?) fmax = \S+", line)
        if not found:
            raise Unreadable(f"{path}: line of no known form: {line}")
        periods[found.group(1)] = float(found.group(2))
    if not periods:
        raise Unreadable(f"{path}: no clock period")
    return periods


def view_period(ports, clock, path):
    pin, _ = pin_group(ports, clock["port"])
    groups = [group for group in pin.children("timing") if group.simple.get("timing_type") == "minimum_period"] \
        if pin is not None else []
    if len(groups) != 1:
        return None
    tables = [Table(child, {}, path) for child in groups[0].groups if child.kind in ("rise_constraint", "fall_constraint")]
    if not tables:
        raise Unreadable(f"{path}: minimum_period of {clock['port']} has no table")
    return max(table.lookup() for table in tables)


def check_slack(args, judge):
    say(f"reading {args.lib}")
    library = parse_liberty(args.lib)
    cell = liberty_cell(library, args.lib)
    ports = liberty_ports(library, cell, args.lib)
    templates = {group.name: group for group in library.children("lu_table_template")}
    units = liberty_units(library, args.lib)
    say(f"reading {args.sdc}")
    clocks, early, late = read_sdc_context(args.sdc)
    say(f"derates early {early:.3f}, late {late:.3f}; tolerance {args.tolerance:.1f} ps optimistic, "
        f"{args.pessimism:.1f} ps pessimistic")
    say(f"reading {args.paths}")
    checks = read_paths(args.paths)
    label = Path(args.lib).name
    compared = {"max": set(), "min": set()}
    for check in checks:
        side = check.get("path_type")
        if side not in compared:
            raise Unreadable(f"{args.paths}: path of type {side} is not compared")
        try:
            block = check["slack"] * 1e12
            view = view_slack(check, ports, templates, clocks, (early, late), units, args.paths)
            port = check["startpoint"] if check["type"] == "check" else check["endpoint"]
        except (KeyError, IndexError, TypeError) as error:
            raise Unreadable(f"{args.paths}: a path report lacks {error}")
        compared[side].add(port)
        difference = view - block
        judge.check(f"{label} {'setup' if side == 'max' else 'hold'} {port}",
                    -args.pessimism <= difference <= args.tolerance,
                    f"view {view:.1f} ps, block {block:.1f} ps, difference {difference:+.1f} ps "
                    f"(reconvergence credit {check.get('crpr', 0) * 1e12:.1f} ps)")
    for port in args.ports if args.ports is not None else REQUIRED_PORTS[args.mode]:
        judge.check(f"{label} {port} reported", port in compared["max"],
                    "setup path compared" if port in compared["max"] else f"no setup path in {args.paths}")
    judge.check(f"{label} paths", bool(compared["max"]),
                f"{len(compared['max'])} setup and {len(compared['min'])} hold paths compared")

    say(f"reading {args.period}")
    for name, block in sorted(read_periods(args.period).items()):
        if name not in clocks or not clocks[name]["port"]:
            raise Unreadable(f"{args.period}: clock {name} is not defined on a port in {args.sdc}")
        view = view_period(ports, clocks[name], args.lib)
        if view is None:
            judge.check(f"{label} period {name}", False, f"no single minimum_period on pin {clocks[name]['port']}")
            continue
        view *= units[0]
        judge.check(f"{label} period {name}", abs(view - block) <= args.tolerance,
                    f"view {view:.1f} ps, block {block:.1f} ps, difference {view - block:+.1f} ps")


# One release's views against another's

TIME_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
CAPACITANCE_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance",
                          "min_capacitance")
CAPACITANCE_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
TIME_ATTRIBUTES = ("max_transition", "min_transition")


class View:
    """A Liberty view read for comparison: its pins, their attributes and their arcs."""

    def __init__(self, path):
        say(f"reading {path}")
        self.path = path
        library = parse_liberty(path)
        self.name = library.name
        self.to_ps, self.to_ff = liberty_units(library, path)
        self.templates = {group.name: group for group in library.children("lu_table_template")}
        self.defined = {args[0] for args in library.complex.get("define", []) if args[1:] == ["pin", "string"]}
        cell = liberty_cell(library, path)
        self.cell = cell.name
        self.ports = liberty_ports(library, cell, path)
        self.pins = {}
        for _, _, bits in self.ports.values():
            for group in bits.values():
                self.pins[group.name] = group
        self.arcs = {name: self.read_arcs(group) for name, group in self.pins.items()}

    def read_arcs(self, pin):
        arcs = {}
        for timing in pin.children("timing"):
            label = timing.simple.get("timing_type", "combinational")
            if "related_pin" in timing.simple:
                label += f" from {timing.simple['related_pin']}"
            if "timing_sense" in timing.simple:
                label += f" {timing.simple['timing_sense']}"
            if "sdf_cond" in timing.simple:
                label += f" when {timing.simple['sdf_cond']}"
            if label in arcs:
                raise Unreadable(f"{self.path}: pin {pin.name} has two arcs {label}")
            tables = {}
            for child in timing.groups:
                if child.kind not in TIME_TABLES:
                    raise Unreadable(f"{self.path}: table {child.kind} of {pin.name} {label} is not compared")
                if child.kind in tables:
                    raise Unreadable(f"{self.path}: {pin.name} {label} has two {child.kind} tables")
                tables[child.kind] = Table(child, self.templates, self.path)
            if not tables:
                raise Unreadable(f"{self.path}: {pin.name} {label} has no table")
            arcs[label] = tables
        return arcs

    def scale(self, variable):
        return self.to_ff if "capacitance" in variable else self.to_ps

    def pin_values(self, name):
        """A pin's times in ps, capacitances in fF and its other attributes as written."""
        pin = self.pins[name]
        times, capacitances, others = {}, {}, {}
        try:
            for key, value in pin.simple.items():
                if key in CAPACITANCE_ATTRIBUTES:
                    capacitances[key] = float(value) * self.to_ff
                elif key in TIME_ATTRIBUTES:
                    times[key] = float(value) * self.to_ps
                elif key in self.defined:
                    # The timing-model writer adds a pin attribute of its own on
                    # ports with a path port to port: a count and a figure that
                    # falls from SS to FF like a delay. Compare the count exactly
                    # and the figure as a time in the library's unit.
                    for number, word in enumerate(value.split()):
                        if re.fullmatch(r"-?\d+", word):
                            others[f"{key}[{number}]"] = word
                        else:
                            times[f"{key}[{number}]"] = float(word) * self.to_ps
                else:
                    others[key] = value
            for key in CAPACITANCE_RANGES:
                for number, value in enumerate(pin.complex.get(key, [[]])[0]):
                    capacitances[f"{key}[{number}]"] = float(value) * self.to_ff
        except ValueError:
            raise Unreadable(f"{self.path}: pin {name} has an attribute that is not a number")
        return times, capacitances, others


def table_points(table):
    if not table.indices:
        yield (), table.values[0][0]
    elif len(table.indices) == 1:
        yield from (((place,), value) for place, value in zip(table.indices[0], table.values))
    else:
        for first, row in zip(table.indices[0], table.values):
            yield from (((first, second), value) for second, value in zip(table.indices[1], row))


def table_change(base, base_view, new, new_view):
    """Largest change in ps over the base table's points, with the point, both values and whether the indices moved."""
    if base.variables != new.variables:
        return None
    moved = any([at * base_view.scale(variable) for at in index] != [at * new_view.scale(variable) for at in other]
                for variable, index, other in zip(base.variables, base.indices, new.indices))
    new_points = dict(table_points(new))
    largest = (-1.0, (), 0.0, 0.0)
    for place, value in table_points(base):
        if moved:
            # Read the new table at the base table's points
            point = {variable: at * base_view.scale(variable) / new_view.scale(variable)
                     for variable, at in zip(base.variables, place)}
            other = new.lookup(**point)
        else:
            other = new_points[place]
        before, after = value * base_view.to_ps, other * new_view.to_ps
        if abs(after - before) > largest[0]:
            largest = (abs(after - before), place, before, after)
    return (*largest, moved)


def describe_place(table, place, view):
    return ", ".join(f"{variable} {at * view.scale(variable):g} {'fF' if 'capacitance' in variable else 'ps'}"
                     for variable, at in zip(table.variables, place))


def describe_change(largest, unit, bound, digits):
    change, where, before, after = largest
    if round(change, digits) == 0:
        return f"no change ({bound})"
    return (f"largest change {change:.{digits}f} {unit} ({bound}) at {where}, "
            f"{before:.{digits}f} to {after:.{digits}f} {unit}")


def compare_pins(base, new, label, args, judge):
    missing = sorted(set(base.pins) - set(new.pins))
    extra = sorted(set(new.pins) - set(base.pins))
    changed = []
    capacitance = (0.0, "", 0.0, 0.0)
    time = (0.0, "", 0.0, 0.0)
    for name in sorted(set(base.pins) & set(new.pins)):
        base_times, base_capacitances, base_others = base.pin_values(name)
        new_times, new_capacitances, new_others = new.pin_values(name)
        keys = {key for key in set(base_others) | set(new_others) if base_others.get(key) != new_others.get(key)}
        keys |= (set(base_times) ^ set(new_times)) | (set(base_capacitances) ^ set(new_capacitances))
        if keys:
            changed.append(f"{name} {', '.join(sorted(keys))}")
        for key in sorted(set(base_capacitances) & set(new_capacitances)):
            change = abs(new_capacitances[key] - base_capacitances[key])
            if change > capacitance[0]:
                capacitance = (change, f"{name} {key}", base_capacitances[key], new_capacitances[key])
        for key in sorted(set(base_times) & set(new_times)):
            change = abs(new_times[key] - base_times[key])
            if change > time[0]:
                time = (change, f"{name} {key}", base_times[key], new_times[key])

    judge.check(f"{label} pins", not missing and not extra and not changed,
                f"{len(new.pins)} in the new view, {len(base.pins)} in the base"
                + (f"; missing {', '.join(missing[:8])}" if missing else "")
                + (f"; not in the base {', '.join(extra[:8])}" if extra else "")
                + (f"; attributes changed: {'; '.join(changed[:8])}" if changed else ""))
    judge.check(f"{label} pin capacitance", capacitance[0] <= args.bound_ff,
                describe_change(capacitance, "fF", f"bound {args.bound_ff:g} fF", 4))
    judge.check(f"{label} pin times", time[0] <= args.bound_ps,
                describe_change(time, "ps", f"bound {args.bound_ps:g} ps", 3))


def compare_arcs(base, new, label, args, judge):
    missing, extra, reshaped = [], [], []
    largest = (0.0, "", 0.0, 0.0)
    arcs = points = moved = 0
    for pin in sorted(set(base.pins) & set(new.pins)):
        base_arcs, new_arcs = base.arcs[pin], new.arcs[pin]
        missing += [f"{pin} {arc}" for arc in sorted(set(base_arcs) - set(new_arcs))]
        extra += [f"{pin} {arc}" for arc in sorted(set(new_arcs) - set(base_arcs))]
        for arc in sorted(set(base_arcs) & set(new_arcs)):
            arcs += 1
            base_tables, new_tables = base_arcs[arc], new_arcs[arc]
            if set(base_tables) != set(new_tables):
                reshaped.append(f"{pin} {arc} has tables {', '.join(sorted(new_tables))} for "
                                f"{', '.join(sorted(base_tables))}")
            for kind in sorted(set(base_tables) & set(new_tables)):
                found = table_change(base_tables[kind], base, new_tables[kind], new)
                if found is None:
                    reshaped.append(f"{pin} {arc} {kind} has variables {', '.join(new_tables[kind].variables)} for "
                                    f"{', '.join(base_tables[kind].variables)}")
                    continue
                change, place, before, after, reindexed = found
                points += sum(1 for _ in table_points(base_tables[kind]))
                moved += reindexed
                if change > largest[0]:
                    where = describe_place(base_tables[kind], place, base)
                    largest = (change, f"{pin} {arc} {kind}" + (f" at {where}" if where else ""), before, after)

    judge.check(f"{label} arcs", not missing and not extra and not reshaped,
                f"{arcs} arcs in both"
                + (f"; missing {'; '.join(missing[:6])}" if missing else "")
                + (f"; not in the base {'; '.join(extra[:6])}" if extra else "")
                + (f"; {'; '.join(reshaped[:4])}" if reshaped else ""))
    judge.check(f"{label} arc values", arcs > 0 and largest[0] <= args.bound_ps,
                f"{points} table points, {moved} tables read at the base's indices; "
                + describe_change(largest, "ps", f"bound {args.bound_ps:g} ps", 2))


def half_step(seconds):
    """Half the last digit, in ps, of a path report figure, which has four significant digits."""
    return 0.5 * 10 ** (math.floor(math.log10(abs(seconds))) - 3) * 1e12 if seconds else 0.0


def port_slacks(view, reports, module):
    """{(setup or hold, port): slack figures in ps} and the budgets' reference pins, from one release's reports."""
    found = re.fullmatch(rf"{re.escape(module)}_(\w+)", view.name)
    if not found:
        raise Unreadable(f"{view.path}: library {view.name} does not name a mode and corner after {module}")
    paths = Path(reports) / f"{found.group(1)}_paths.json"
    sdc = Path(reports) / f"{found.group(1)}_view.sdc"
    say(f"reading {paths} and {sdc}")
    clocks, early, late = read_sdc_context(sdc)
    references = sorted({braced or bare for braced, bare in
                         re.findall(r"-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+?))\]", read_text(sdc))})
    slacks = {}
    for check in read_paths(paths):
        try:
            side = {"max": "setup", "min": "hold"}[check["path_type"]]
            port = check["startpoint"] if check["type"] == "check" else check["endpoint"]
            block = check["slack"] * 1e12
            estimate = view_slack(check, view.ports, view.templates, clocks, (early, late),
                                  (view.to_ps, view.to_ff), paths)
            crpr = check.get("crpr", 0.0)
        except (KeyError, IndexError, TypeError) as error:
            raise Unreadable(f"{paths}: a path report lacks {error}")
        if (side, port) in slacks:
            raise Unreadable(f"{paths}: two {side} paths at {port}")
        # The reports give the reconvergence credit positive on setup paths and
        # negative on hold paths, and count it into the slack either way
        credit = crpr * 1e12 if side == "setup" else -crpr * 1e12
        slacks[(side, port)] = {"block": block - credit, "view": estimate - credit, "reported": block,
                                "credit": credit, "rounding": half_step(check["slack"]) + half_step(crpr)}
    if not slacks:
        raise Unreadable(f"{paths}: no port path")
    return slacks, references


def compare_slack(base, new, label, args, judge):
    base_slacks, base_references = port_slacks(base, args.reports[0], args.module)
    new_slacks, new_references = port_slacks(new, args.reports[1], args.module)
    missing = sorted(f"{side} {port}" for side, port in set(base_slacks) - set(new_slacks))
    extra = sorted(f"{side} {port}" for side, port in set(new_slacks) - set(base_slacks))
    judge.check(f"{label} port paths", not missing and not extra,
                f"{len(new_slacks)} in the new reports, {len(base_slacks)} in the base"
                + (f"; missing {', '.join(missing[:8])}" if missing else "")
                + (f"; not in the base {', '.join(extra[:8])}" if extra else ""))
    if base_references != new_references:
        say(f"{label}: the port budgets refer to {', '.join(new_references) or 'no pin'} "
            f"for {', '.join(base_references) or 'no pin'} in the base")

    # Compare the slack without the reconvergence credit, which follows the
    # budgets' reference register and not the port path. Each path is also
    # allowed the rounding of its report figures, which carry four significant
    # digits, so 1 ps for a slack of some nanoseconds.
    common = sorted(set(base_slacks) & set(new_slacks))
    for source in ("block", "view"):
        largest = (0.0, "", 0.0, 0.0)
        over = []
        for key in common:
            before, after = base_slacks[key][source], new_slacks[key][source]
            change = abs(after - before)
            if change > largest[0]:
                largest = (change, " ".join(key), before, after)
            if change > args.bound_ps + base_slacks[key]["rounding"] + new_slacks[key]["rounding"]:
                over.append(" ".join(key))
        judge.check(f"{label} {source} port slack", not over,
                    f"{len(common)} paths, without the reconvergence credit; "
                    + describe_change(largest, "ps", f"bound {args.bound_ps:g} ps and the rounding", 1)
                    + (f"; over the bound at {', '.join(over[:6])}" if over else ""))

    reported = max(((abs(new_slacks[key]["reported"] - base_slacks[key]["reported"]), key) for key in common),
                   default=(0.0, None))
    if reported[0]:
        key = reported[1]
        say(f"{label}: reported slack with the credit changed by up to {reported[0]:.1f} ps, at {' '.join(key)} "
            f"({base_slacks[key]['reported']:.1f} to {new_slacks[key]['reported']:.1f} ps), where the credit went "
            f"from {base_slacks[key]['credit']:.1f} to {new_slacks[key]['credit']:.1f} ps")


def check_compare(args, judge):
    base = View(args.base)
    new = View(args.new)
    label = Path(args.new).name
    judge.check(f"{label} library", base.name == new.name and base.cell == new.cell,
                f"library {new.name}, cell {new.cell}; base library {base.name}, cell {base.cell}")
    compare_pins(base, new, label, args, judge)
    compare_arcs(base, new, label, args, judge)
    if args.reports:
        compare_slack(base, new, label, args, judge)


def check_abstract(args, judge):
    """Outline and pins of an abstract against another release's, obstructions aside"""
    base_macros = read_lef(args.base)
    new_macros = read_lef(args.new)
    label = Path(args.new).name
    if args.macro not in base_macros or args.macro not in new_macros:
        raise Unreadable(f"macro {args.macro} is missing from {args.base if args.macro not in base_macros else args.new}")
    base = base_macros[args.macro]
    new = new_macros[args.macro]
    judge.check(f"{label} outline", base["size"] is not None and base["size"] == new["size"],
                f"{new['size'][0]:.3f} x {new['size'][1]:.3f} um; base {base['size'][0]:.3f} x {base['size'][1]:.3f} um"
                if base["size"] and new["size"] else "no SIZE")
    missing = sorted(set(base["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(base["pins"]))
    judge.check(f"{label} pin names", not missing and not added and bool(base["pins"]),
                f"{len(new['pins'])} pins; base {len(base['pins'])}"
                + (f", missing {missing[:4]}" if missing else "") + (f", added {added[:4]}" if added else ""))
    differ = []
    for name in sorted(set(base["pins"]) & set(new["pins"])):
        old, now = base["pins"][name], new["pins"][name]
        if old["direction"] != now["direction"] or old["use"] != now["use"] \
                or sorted(old["shapes"]) != sorted(now["shapes"]):
            differ.append(name)
    judge.check(f"{label} pin shapes", not differ and bool(base["pins"]),
                f"{len(base['pins']) - len(differ)} of {len(base['pins'])} pins with the same direction, use, "
                "layers and shapes" + (f", differ {differ[:4]} ({len(differ)} in all)" if differ else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="the LEF abstract against the DEF it came from")
    lef.add_argument("lef")
    lef.add_argument("def_file", metavar="def")
    liberty = commands.add_parser("liberty", help="each Liberty view's pins against the netlist's ports")
    liberty.add_argument("netlist")
    liberty.add_argument("lib", nargs="+")
    liberty.add_argument("--module", default="hogfish_cmr")
    slack = commands.add_parser("slack", help="port path slack from a Liberty view against the block's own")
    slack.add_argument("lib")
    slack.add_argument("paths", help="the block's path reports (JSON) at the view's corner and mode")
    slack.add_argument("sdc", help="the constraints that the view was made from, as written by the timer")
    slack.add_argument("period", help="the block's minimum period report at the view's corner and mode")
    slack.add_argument("--mode", choices=sorted(REQUIRED_PORTS), required=True)
    slack.add_argument("--tolerance", type=float, default=TOLERANCE_PS,
                       help="ps that a view's port slack may exceed the block's, and its period differ")
    slack.add_argument("--pessimism", type=float, default=PESSIMISM_PS,
                       help="ps that a view's port slack may fall below the block's")
    slack.add_argument("--ports", nargs="*", help="ports that must have a setup path compared, in place of the mode's")
    compare = commands.add_parser("compare", help="a Liberty view against the same mode and corner of another release")
    compare.add_argument("base", help="the earlier release's view")
    compare.add_argument("new")
    compare.add_argument("--reports", nargs=2, metavar=("BASE", "NEW"),
                         help="each release's view report folder, to compare the port paths' slack as well")
    compare.add_argument("--module", default="hogfish_cmr")
    compare.add_argument("--bound-ps", type=float, default=BOUND_PS,
                         help="ps that any arc value, pin time or port slack may change by")
    compare.add_argument("--bound-ff", type=float, default=BOUND_FF,
                         help="fF that any pin capacitance may change by")
    abstract = commands.add_parser("abstract", help="an abstract's outline and pins against another release's")
    abstract.add_argument("base", help="the other release's LEF")
    abstract.add_argument("new")
    abstract.add_argument("--macro", default="hogfish_cmr")
    args = parser.parse_args()

    judge = Judge()
    try:
        {"lef": check_lef, "liberty": check_liberty, "slack": check_slack,
         "compare": check_compare, "abstract": check_abstract}[args.command](args, judge)
    except Unreadable as error:
        say(f"FAIL {error}")
        return 1
    if judge.failures or not judge.passes:
        say(f"{judge.failures} failed, {judge.passes} passed")
        return 1
    say(f"PASS {args.command}: {judge.passes} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
