#!/usr/bin/env python3
"""Spare cell clusters of the routed layout."""

import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy as np

REACH_LIMIT = 15.0
OPEN_END_LIMIT = 15.0
LEAF_LIMIT = 10.0
CLOCK_PORT = "clk"
SHOWN_PER_RULE = 25
# Distances come from float means of cell centres, so limits are compared with a tolerance far under the 1 nm grid.
ROUNDING = 1e-6

NEW_NET = "eco2_"
SPARE_NAME = re.compile(r"^spare_(\d{2,})_(\w+)$")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")
NOT_JUDGED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "regular", "L": "LVT", "SL": "SLVT"}

RULES = ("layout", "names", "mix", "ties", "edits", "scan", "clock", "reach", "channels", "open ends")

SECTIONS_WITH_END = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS",
                     "NETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COUNT_LINE = re.compile(r"^([A-Z]+)\s+(\d+)\s*;$")


class InputError(Exception):
    pass


def say(text):
    print(f"check_spare: {text}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {what} {path}: {error}")


# Library views

class Master:
    __slots__ = ("name", "width", "height", "kind", "pins", "shapes")

    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = ""
        self.pins = {}
        self.shapes = defaultdict(list)

    def pins_of(self, direction, clock=None):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")
                and (clock is None or (use == "CLOCK") == clock)]


def read_lef(path, masters, sites):
    macro = pin = block = site = None
    properties = False
    for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
        tokens = line.replace(";", " ; ").split()
        if not tokens or tokens[0].startswith("#"):
            continue
        key = tokens[0]
        where = f"{path}:{number}"
        if macro is None:
            if site is not None:
                if key == "SIZE":
                    sites[site] = (float(tokens[1]), float(tokens[3]))
                elif key == "END" and tokens[1:2] == [site]:
                    site = None
            elif properties:
                properties = key != "END"
            elif key == "PROPERTYDEFINITIONS":
                properties = True
            elif key == "MACRO" and ";" not in tokens:
                macro = Master(tokens[1])
            elif key == "SITE" and ";" not in tokens:
                site = tokens[1]
            continue
        if block == "port":
            if key == "RECT":
                numbers = [float(token) for token in tokens[1:] if re.fullmatch(r"-?[\d.]+", token)]
                if len(numbers) < 4:
                    raise InputError(f"{where}: unparsed pin shape: {line.strip()}")
                macro.shapes[pin].append(tuple(numbers[-4:]))
            elif key == "END" and len(tokens) == 1:
                block = None
        elif block == "obstruction":
            if key == "END" and len(tokens) == 1:
                block = None
        elif pin is not None:
            if key == "DIRECTION":
                macro.pins[pin] = (tokens[1], macro.pins[pin][1])
            elif key == "USE":
                macro.pins[pin] = (macro.pins[pin][0], tokens[1])
            elif key == "PORT":
                block = "port"
            elif key == "END" and tokens[1:2] == [pin]:
                pin = None
        elif key == "CLASS":
            macro.kind = " ".join(token for token in tokens[1:] if token != ";")
        elif key == "SIZE":
            try:
                macro.width, macro.height = float(tokens[1]), float(tokens[3])
            except (IndexError, ValueError):
                raise InputError(f"{where}: unparsed size: {line.strip()}")
        elif key == "PIN":
            pin = tokens[1]
            macro.pins[pin] = (None, "SIGNAL")
        elif key == "OBS":
            block = "obstruction"
        elif key == "END" and tokens[1:2] == [macro.name]:
            if macro.width is None:
                raise InputError(f"{where}: macro {macro.name} has no SIZE")
            for name, (direction, use) in macro.pins.items():
                if direction is None and use not in ("POWER", "GROUND"):
                    raise InputError(f"{where}: pin {name} of macro {macro.name} has no DIRECTION")
            masters[macro.name] = macro
            macro = None
    if macro is not None:
        raise InputError(f"{path}: macro {macro.name} is not closed")


# Layout

class Layout:
    def __init__(self):
        self.units = None
        self.rows = []
        self.names = []
        self.masters = []
        self.x = []
        self.y = []
        self.orient = []
        self.unplaced = []
        self.blockages = []
        self.nets = {}
        self.sections = set()


def parse_component(text, layout, where):
    tokens = text.split(None, 3)
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{where}: unparsed component: {text[:120]}")
    name, master = tokens[1], tokens[2]
    placed = PLACEMENT.search(text)
    if placed is None:
        layout.unplaced.append(name)
        return
    layout.names.append(name)
    layout.masters.append(master)
    layout.x.append(int(placed.group(2)))
    layout.y.append(int(placed.group(3)))
    layout.orient.append(placed.group(4))


def parse_connections(tokens, start, connections, where, line):
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise InputError(f"{where}: unparsed connection: {line.strip()[:120]}")
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        elif token in ("+", ";"):
            return False
        else:
            raise InputError(f"{where}: unparsed connection: {line.strip()[:120]}")
    return True


def read_def(path):
    layout = Layout()
    section = None
    declared = {}
    pending = ""
    net = None
    listing = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            if section is None:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                head = text.split(None, 1)[0]
                if head == "UNITS":
                    layout.units = int(float(text.split()[3]))
                elif head == "ROW":
                    fields = text.replace(";", " ").split()
                    try:
                        if fields[6] != "DO" or fields[9] != "1":
                            raise ValueError
                        step = int(fields[11]) if len(fields) > 11 and fields[10] == "STEP" else 0
                        layout.rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), step))
                    except (IndexError, ValueError):
                        raise InputError(f"{where}: unparsed row (one site high rows only): {text}")
                elif head in SECTIONS_WITH_END:
                    section = head
                    layout.sections.add(head)
                    counted = COUNT_LINE.match(text)
                    if counted:
                        declared[head] = int(counted.group(2))
                continue
            text = line.strip()
            if text == f"END {section}":
                if pending:
                    raise InputError(f"{where}: {section} statement not closed: {pending[:120]}")
                section = None
                net = None
                continue
            if section == "COMPONENTS":
                pending = f"{pending} {text}" if pending else text
                if pending.endswith(";"):
                    parse_component(pending, layout, where)
                    pending = ""
            elif section == "BLOCKAGES":
                pending = f"{pending} {text}" if pending else text
                if pending.endswith(";"):
                    statement, pending = pending, ""
                    if not statement.startswith("-"):
                        raise InputError(f"{where}: unparsed blockage: {statement[:120]}")
                    if statement.split()[1] == "PLACEMENT":
                        soft = "+ SOFT" in statement or "+ PARTIAL" in statement
                        rects = RECT.findall(statement)
                        if not rects:
                            raise InputError(f"{where}: placement blockage without a rectangle: {statement[:120]}")
                        for rect in rects:
                            x0, y0, x1, y1 = map(int, rect)
                            layout.blockages.append((soft, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif section == "NETS":
                if text.startswith("- "):
                    tokens = text.split()
                    net = []
                    layout.nets[tokens[1]] = net
                    listing = parse_connections(tokens, 2, net, where, line)
                elif text.startswith("(") and listing:
                    listing = parse_connections(text.split(), 0, net, where, line)
                elif (text.startswith("+") or text.startswith("NEW")) and net is not None:
                    listing = False
                elif text:
                    raise InputError(f"{where}: unparsed line in NETS: {text[:120]}")
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in layout.sections:
            raise InputError(f"{path}: no {needed} section")
    if layout.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if not layout.rows:
        raise InputError(f"{path}: no ROW statements")
    components = len(layout.names) + len(layout.unplaced)
    if declared.get("COMPONENTS", components) != components:
        raise InputError(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, {components} read")
    if declared.get("NETS", len(layout.nets)) != len(layout.nets):
        raise InputError(f"{path}: NETS declares {declared['NETS']}, {len(layout.nets)} read")
    return layout


# Project files

def read_settings(path):
    text = read_text(path, "settings")
    widths_line = re.search(r"^\s*set\s+channel_widths\s+\{([^}]*)\}", text, re.MULTILINE)
    if not widths_line:
        raise InputError(f"{path}: no 'set channel_widths {{...}}' line")
    fields = widths_line.group(1).split()
    if not fields or len(fields) % 2:
        raise InputError(f"{path}: channel_widths is not a list of master and width pairs")
    try:
        widths = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}
    except ValueError:
        raise InputError(f"{path}: unparsed channel width in '{widths_line.group(1)}'")
    halo_line = re.search(r"^\s*set\s+macro_halo\s+(\S+)\s*$", text, re.MULTILINE)
    if not halo_line:
        raise InputError(f"{path}: no 'set macro_halo' line")
    try:
        halo = float(halo_line.group(1))
    except ValueError:
        raise InputError(f"{path}: unparsed macro_halo '{halo_line.group(1)}'")
    return widths, halo


def read_mix(path):
    rows = {}
    for number, line in enumerate(read_text(path, "mix table").splitlines(), 1):
        fields = [field.strip() for field in line.split("\t")]
        if not line.strip() or line.startswith("#") or fields == ["role", "master", "inputs"]:
            continue
        if len(fields) != 3 or fields[2] not in ("low", "high", "-") or fields[0] in rows:
            raise InputError(f"{path}:{number}: unparsed mix row: {line}")
        rows[fields[0]] = (fields[1], fields[2])
    if not rows:
        raise InputError(f"{path}: no roles")
    return rows


def read_chains(path):
    registers = set()
    for number, line in enumerate(read_text(path, "scan chains").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "chain":
            continue
        if len(fields) != 1:
            raise InputError(f"{path}:{number}: unparsed chain line: {line}")
        registers.add(fields[0].replace("\\", ""))
    if not registers:
        raise InputError(f"{path}: no registers in the chains file")
    return registers


class Edit:
    __slots__ = ("number", "instance", "pin", "from_net", "to_net", "reason")

    def __init__(self, number, fields):
        self.number = number
        self.instance, self.pin, self.from_net, self.to_net, self.reason = fields


def read_edits(path):
    edits = {}
    for number, line in enumerate(read_text(path, "table of edits").splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if (len(fields) != 5 or not fields[4].strip() or fields[3] == "-"
                or any(not field or re.search(r"\s", field) for field in fields[:4])):
            raise InputError(f"{path}:{number}: unparsed edit row (instance, pin, from_net, to_net and reason "
                             f"separated by tabs): {line}")
        edit = Edit(number, fields)
        if (edit.instance, edit.pin) in edits:
            raise InputError(f"{path}:{number}: {edit.instance} pin {edit.pin} has a row already, at line "
                             f"{edits[(edit.instance, edit.pin)].number}")
        edits[(edit.instance, edit.pin)] = edit
    if not edits:
        raise InputError(f"{path}: no edit rows")
    return edits


# Geometry

class Geometry:
    def __init__(self, layout, masters):
        units = layout.units
        count = len(layout.names)
        self.width = np.zeros(count, dtype=np.int64)
        self.height = np.zeros(count, dtype=np.int64)
        self.missing = []
        for index, master_name in enumerate(layout.masters):
            master = masters.get(master_name)
            if master is None:
                self.missing.append((layout.names[index], master_name))
                continue
            width, height = round(master.width * units), round(master.height * units)
            if layout.orient[index] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.width[index], self.height[index] = width, height
        self.x = np.asarray(layout.x, dtype=np.int64)
        self.y = np.asarray(layout.y, dtype=np.int64)
        self.centre_x = (self.x * 2 + self.width) / (2.0 * units)
        self.centre_y = (self.y * 2 + self.height) / (2.0 * units)


def flip_side(side, orient):
    flips = {"N": {}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"}, "FN": {"W": "E", "E": "W"},
             "FS": {"N": "S", "S": "N"}}
    if orient not in flips:
        return None
    return flips[orient].get(side, side)


def pin_side(master):
    tolerance = 0.001
    common = None
    for pin, (direction, use) in master.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        shapes = master.shapes.get(pin)
        if not shapes:
            raise InputError(f"macro {master.name} pin {pin} has no shape")
        x0 = min(min(rect[0], rect[2]) for rect in shapes)
        y0 = min(min(rect[1], rect[3]) for rect in shapes)
        x1 = max(max(rect[0], rect[2]) for rect in shapes)
        y1 = max(max(rect[1], rect[3]) for rect in shapes)
        edges = set()
        if x0 <= tolerance:
            edges.add("W")
        if x1 >= master.width - tolerance:
            edges.add("E")
        if y0 <= tolerance:
            edges.add("S")
        if y1 >= master.height - tolerance:
            edges.add("N")
        common = edges if common is None else common & edges
    if not common or len(common) != 1:
        return None
    return common.pop()


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def nearest(points_x, points_y, centres):
    """Manhattan distance from each point to its nearest centre, and that centre's index."""
    best = np.full(len(points_x), np.inf)
    which = np.zeros(len(points_x), dtype=np.int64)
    for start in range(0, len(points_x), 8192):
        part_x = points_x[start:start + 8192, None]
        part_y = points_y[start:start + 8192, None]
        distance = np.abs(part_x - centres[None, :, 0]) + np.abs(part_y - centres[None, :, 1])
        which[start:start + 8192] = distance.argmin(axis=1)
        best[start:start + 8192] = distance.min(axis=1)
    return best, which


# Checks

class Misses:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, rule, text):
        self.items[rule].append(text)

    def count(self, rule=None):
        if rule is None:
            return sum(len(items) for items in self.items.values())
        return len(self.items[rule])


def check_used_spare(name, master, value, tie_nets, edits, net_of, layout, misses):
    """Pins of a spare that the table names: those without a row must still be as at release 1.2."""
    inputs = master.pins_of("INPUT", clock=False)
    outputs = master.pins_of("OUTPUT")

    def is_open(pin):
        return not any(item != (name, pin) for item in layout.nets.get(net_of.get((name, pin)), ()))

    if all(net_of.get((name, pin)) == tie_nets.get(value) for pin in inputs) and all(map(is_open, outputs)):
        misses.add("edits", f"{name} is a used spare left tied: every input is still on its tie {value} net "
                            f"{tie_nets.get(value)} and its output is open")
        return
    for pin in inputs + outputs:
        if (name, pin) in edits:
            continue
        net_name = net_of.get((name, pin))
        if pin in outputs and is_open(pin):
            misses.add("edits", f"{name} is used, but its output {pin} is open and no row gives it a net")
        elif net_name is None:
            misses.add("edits", f"{name} is used, but its pin {pin} is open and no row gives it a net")
        elif pin in inputs and net_name in tie_nets.values():
            misses.add("edits", f"{name} pin {pin} is on its tie net {net_name}, which no row gives")
        else:
            misses.add("edits", f"{name} pin {pin} is on net {net_name}: used but not listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--table")
    parser.add_argument("--edits", help="table of edits of the metal-only change that uses the spares")
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        say(f"error: {error}")
        say("FAIL")
        return 2


def check(args):
    started = time.monotonic()
    misses = Misses()

    # Read the libraries and project files
    masters, sites = {}, {}
    for path in args.lef:
        before = len(masters)
        read_lef(path, masters, sites)
        say(f"read {path}: {len(masters) - before} masters")
    channel_widths, halo = read_settings(args.settings)
    say("channel widths " + ", ".join(f"{name} {width} um" for name, width in channel_widths.items())
        + f", macro halo {halo} um")
    mix = read_mix(args.mix)
    say(f"mix {args.mix}: {len(mix)} roles")
    for role, (master_name, inputs) in mix.items():
        if master_name not in masters:
            raise InputError(f"mix role {role}: master {master_name} is in no LEF")
    chained = read_chains(args.chains) if args.chains else None
    if chained is not None:
        say(f"chains {args.chains}: {len(chained)} registers")
    edits = read_edits(args.edits) if args.edits else None
    if edits is not None:
        say(f"edits {args.edits}: {len(edits)} rows")

    # Read the layout
    layout = read_def(args.def_file)
    units = layout.units
    say(f"read {args.def_file}: {len(layout.names)} placed components, {len(layout.nets)} nets, "
        f"{len(layout.rows)} rows in {time.monotonic() - started:.1f} s")
    for name in layout.unplaced:
        misses.add("layout", f"component {name} is not placed")
    geometry = Geometry(layout, masters)
    for name, master_name in geometry.missing:
        misses.add("layout", f"component {name}: master {master_name} is in no LEF")
    index_of = {name: index for index, name in enumerate(layout.names)}
    net_of = {}
    for net_name, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net_name

    def master_of(name):
        return masters.get(layout.masters[index_of[name]]) if name in index_of else None

    def point(name):
        index = index_of[name]
        return geometry.centre_x[index], geometry.centre_y[index]

    def driver(net_name):
        for instance, pin in layout.nets.get(net_name, ()):
            master = master_of(instance)
            if instance != "PIN" and master is not None and master.pins.get(pin, ("",))[0] == "OUTPUT":
                return instance
        return None

    # Group the spares into clusters
    clusters = defaultdict(dict)
    spares = set()
    for index, name in enumerate(layout.names):
        if not name.startswith("spare_"):
            continue
        spares.add(name)
        matched = SPARE_NAME.match(name)
        if not matched or matched.group(2) not in mix:
            misses.add("names", f"{name} ({layout.masters[index]}) is named as a spare but not spare_<cluster>_<role> "
                                f"with a role of the mix table")
            continue
        clusters[matched.group(1)][matched.group(2)] = name
    for name in layout.unplaced:
        if name.startswith("spare_"):
            spares.add(name)
    say(f"{len(clusters)} clusters, {len(spares)} spare cells")
    if not clusters:
        raise InputError(f"no clusters: no component named spare_<cluster>_<role> in {args.def_file}")
    order = sorted(clusters, key=int)
    centres = np.array([[np.mean([point(name)[axis] for name in clusters[cluster].values()]) for axis in (0, 1)]
                        for cluster in order])
    centre_of = {cluster: centres[position] for position, cluster in enumerate(order)}

    # Check the mix and thresholds
    for role, (master_name, inputs) in mix.items():
        vt = VT_SUFFIX.search(master_name)
        if not vt or vt.group(1) != "R":
            misses.add("mix", f"mix table role {role}: {master_name} is not a regular-threshold master")
    for cluster in order:
        cells = clusters[cluster]
        for role in mix:
            if role not in cells:
                misses.add("mix", f"cluster {cluster} lacks role {role}")
        for role, name in cells.items():
            master_name = layout.masters[index_of[name]]
            vt = VT_SUFFIX.search(master_name)
            if vt and vt.group(1) != "R":
                misses.add("mix", f"{name} is an {VT_NAMES[vt.group(1)]} cell ({master_name})")
            elif not vt:
                misses.add("mix", f"{name} is of no known threshold ({master_name})")
            if master_name != mix[role][0]:
                misses.add("mix", f"{name} is a {master_name}, the mix table gives {mix[role][0]}")
    say(f"mix: {misses.count('mix')} misses")

    # Find the tie cells by value
    tie_roles = {}
    for role, (master_name, inputs) in mix.items():
        if inputs != "-":
            continue
        kind = masters[master_name].kind
        value = "low" if "TIELOW" in kind else "high" if "TIEHIGH" in kind else None
        if value is None:
            raise InputError(f"mix role {role}: {master_name} is not a tie cell (LEF CLASS {kind})")
        tie_roles[value] = role

    # Check the ties and open outputs
    # A spare that the table of edits names is judged by its rows below, and only its pins without a row here.
    used = set()
    if edits is not None:
        used = {instance for instance, pin in edits if instance in spares and SPARE_NAME.match(instance)}
    tie_owner = {}
    planned_tie = {}
    flops = []
    for cluster in order:
        cells = clusters[cluster]
        members = set(cells.values())
        tie_nets = {}
        for value, role in tie_roles.items():
            tie = cells.get(role)
            master = master_of(tie) if tie else None
            if master is None:
                continue
            outputs = master.pins_of("OUTPUT")
            tie_nets[value] = net_of.get((tie, outputs[0])) if outputs else None
            if tie_nets[value] is not None:
                tie_owner[tie_nets[value]] = cluster
        for role, name in cells.items():
            master = master_of(name)
            if master is None or mix[role][1] == "-":
                continue
            value = mix[role][1]
            planned_tie[name] = tie_nets.get(value)
            if master.pins_of("INPUT", clock=True):
                flops.append((cluster, role, name))
            if name in used:
                check_used_spare(name, master, value, tie_nets, edits, net_of, layout, misses)
                continue
            for pin in master.pins_of("INPUT", clock=False):
                net_name = net_of.get((name, pin))
                if net_name is None:
                    misses.add("ties", f"{name} pin {pin} is open, it must be tied {value}")
                elif net_name != tie_nets.get(value):
                    source = driver(net_name)
                    if edits is not None and net_name not in tie_nets.values():
                        misses.add("edits", f"{name} is used but not listed: pin {pin} is on net {net_name} "
                                            f"driven by {source or 'nothing'}")
                    else:
                        misses.add("ties", f"{name} pin {pin} is on net {net_name} driven by {source or 'nothing'}, "
                                           f"not by the tie {value} cell of cluster {cluster}")
            for pin in master.pins_of("OUTPUT"):
                net_name = net_of.get((name, pin))
                others = [f"{instance} {other}" for instance, other in layout.nets.get(net_name, ())
                          if (instance, other) != (name, pin)]
                if others and edits is not None:
                    misses.add("edits", f"{name} is used but not listed: output {pin} drives net {net_name}, "
                                        f"which also holds {others[0]}")
                elif others:
                    misses.add("ties", f"{name} output {pin} is not open: net {net_name} also holds {others[0]}")
        for value, net_name in tie_nets.items():
            if net_name is None:
                continue
            for instance, pin in layout.nets[net_name]:
                if instance == cells[tie_roles[value]]:
                    continue
                role = SPARE_NAME.match(instance).group(2) if instance in members else None
                master = master_of(instance)
                held = (instance in used and instance in members and (instance, pin) in edits
                        and edits[(instance, pin)].to_net == net_name)
                if held and master is not None and pin in master.pins_of("INPUT", clock=False):
                    continue
                if (role is None or mix[role][1] != value or master is None
                        or pin not in master.pins_of("INPUT", clock=False)):
                    misses.add("ties", f"tie {value} net {net_name} of cluster {cluster} also holds {instance} {pin}")
    say(f"ties: {misses.count('ties')} misses")

    # Check every row of the table on the layout
    used_roles = {}
    if edits is not None:
        for edit in sorted(edits.values(), key=lambda row: row.number):
            where = f"table line {edit.number} ({edit.instance} {edit.pin})"
            if edit.instance not in index_of:
                misses.add("edits", f"{where}: no placed component {edit.instance} in the layout")
                continue
            master = master_of(edit.instance)
            if master is None:
                continue
            if edit.pin not in master.pins:
                misses.add("edits", f"{where}: {master.name} has no pin {edit.pin}")
                continue
            if edit.to_net not in layout.nets:
                misses.add("edits", f"{where}: net {edit.to_net} is not in the layout")
                continue
            net_name = net_of.get((edit.instance, edit.pin))
            if net_name != edit.to_net:
                misses.add("edits", f"{where}: the pin is on {net_name or 'no net'}, the table gives {edit.to_net}")
            owner = tie_owner.get(edit.to_net)
            matched = SPARE_NAME.match(edit.instance)
            if owner is not None and (edit.instance not in used or matched.group(1) != owner):
                misses.add("edits", f"{where}: {edit.to_net} is the tie net of cluster {owner}")
            if edit.instance in used and edit.instance in planned_tie:
                direction, use = master.pins[edit.pin]
                if direction == "OUTPUT" and edit.from_net != "-":
                    misses.add("edits", f"{where}: a spare output is open at release 1.2, the table gives "
                                        f"from_net {edit.from_net}")
                elif direction == "INPUT" and use != "CLOCK" and edit.from_net != planned_tie[edit.instance]:
                    misses.add("edits", f"{where}: the pin was on tie net {planned_tie[edit.instance]} at release "
                                        f"1.2, the table gives from_net {edit.from_net}")

        # Check the new nets
        new_nets = {edit.to_net for edit in edits.values() if edit.to_net.startswith(NEW_NET)}
        new_nets.update(name for name in layout.nets if name.startswith(NEW_NET))
        for net_name in sorted(new_nets & set(layout.nets)):
            drivers = 0
            for instance, pin in layout.nets[net_name]:
                master = master_of(instance)
                if master is not None and master.pins.get(pin, ("",))[0] == "OUTPUT":
                    drivers += 1
                row = edits.get((instance, pin))
                if row is None or row.to_net != net_name:
                    listed = "used but not listed, " if instance in spares else ""
                    misses.add("edits", f"new net {net_name} holds {instance} {pin}, {listed}which no row gives")
            if drivers != 1:
                misses.add("edits", f"new net {net_name} has {drivers} drivers")

        # Count the used and unused cells of each cluster
        for cluster in order:
            roles = [role for role in mix if role in clusters[cluster] and mix[role][1] != "-"]
            used_roles[cluster] = [role for role in roles if clusters[cluster][role] in used]
            if used_roles[cluster]:
                unused = [role for role in roles if role not in used_roles[cluster]]
                say(f"cluster {cluster}: used {', '.join(used_roles[cluster])}; {len(unused)} unused "
                    f"({', '.join(unused) or 'none'})")
        say(f"edits: {len(edits)} rows, {len(used)} spares used in "
            f"{sum(1 for roles in used_roles.values() if roles)} clusters, {len(new_nets)} new nets, "
            f"{misses.count('edits')} misses")

    # Keep the spares off the scan chains
    if chained is not None:
        for name in sorted(spares):
            if name.replace("\\", "") in chained:
                misses.add("scan", f"{name} is on a scan chain")
        say(f"scan: {misses.count('scan')} spares on a chain")
    else:
        say("scan: no chains file given, spares on chains not judged")

    # Trace the free-running clock to its leaves
    parity = {}
    leaf_driver = {}
    frontier = [net_name for net_name, connections in layout.nets.items() if ("PIN", CLOCK_PORT) in connections]
    if not frontier:
        raise InputError(f"no net holds the port {CLOCK_PORT}")
    for net_name in frontier:
        parity[net_name] = 0
    while frontier:
        net_name = frontier.pop()
        for instance, pin in layout.nets[net_name]:
            if instance == "PIN" or instance not in index_of:
                continue
            master = master_of(instance)
            if master is None or not CLOCK_CELL.match(master.name) or pin not in master.pins_of("INPUT"):
                continue
            flip = 1 if INVERTING.match(master.name) else 0
            for output in master.pins_of("OUTPUT"):
                next_net = net_of.get((instance, output))
                if next_net is None:
                    continue
                next_parity = parity[net_name] ^ flip
                if next_net in parity:
                    if parity[next_net] != next_parity:
                        misses.add("clock", f"net {next_net} is reached from {CLOCK_PORT} with both polarities")
                    continue
                parity[next_net] = next_parity
                leaf_driver[next_net] = instance
                frontier.append(next_net)
    say(f"clock: {len(parity)} nets of the free-running {CLOCK_PORT} tree")
    leaves = {}
    worst_leaf = (-1.0, None)
    for cluster, role, name in flops:
        master = master_of(name)
        clock_pin = master.pins_of("INPUT", clock=True)[0]
        net_name = net_of.get((name, clock_pin))
        if net_name is None:
            misses.add("clock", f"{name} {clock_pin} is open")
            continue
        if net_name not in parity:
            source = driver(net_name)
            source_master = layout.masters[index_of[source]] if source in index_of else "no cell"
            misses.add("clock", f"{name} {clock_pin} is on net {net_name} driven by {source} ({source_master}), "
                                f"not on a free-running leaf of {CLOCK_PORT}")
            continue
        if net_name not in leaf_driver:
            misses.add("clock", f"{name} {clock_pin} is on net {net_name}, which no buffer or inverter drives")
            continue
        if parity[net_name]:
            misses.add("clock", f"{name} {clock_pin} is on net {net_name}, an odd number of inversions "
                                f"from {CLOCK_PORT}")
            continue
        buffer = leaf_driver[net_name]
        flop_x, flop_y = point(name)
        buffer_x, buffer_y = point(buffer)
        distance = abs(flop_x - buffer_x) + abs(flop_y - buffer_y)
        leaves[name] = (buffer, distance)
        if distance > worst_leaf[0]:
            worst_leaf = (distance, name)
        if distance > LEAF_LIMIT + ROUNDING:
            misses.add("clock", f"{name} is {distance:.3f} um from its leaf buffer {buffer}, over {LEAF_LIMIT} um")
    say(f"clock: {len(flops)} spare flops, {misses.count('clock')} misses")

    # Build the pin-side channels
    channels = []
    macro_rects = []
    halo_dbu = round(halo * units)
    for index, master_name in enumerate(layout.masters):
        master = masters.get(master_name)
        if master is None or not master.kind.startswith("BLOCK"):
            continue
        name = layout.names[index]
        x0, y0 = int(geometry.x[index]), int(geometry.y[index])
        x1, y1 = x0 + int(geometry.width[index]), y0 + int(geometry.height[index])
        macro_rects.append((x0 - halo_dbu, y0 - halo_dbu, x1 + halo_dbu, y1 + halo_dbu))
        side = pin_side(master)
        if side is None:
            raise InputError(f"macro {name} ({master_name}): its signal pins are not all on one edge")
        side = flip_side(side, layout.orient[index])
        if side is None:
            raise InputError(f"macro {name}: orientation {layout.orient[index]} is not handled")
        if master_name not in channel_widths:
            raise InputError(f"macro {name}: {master_name} has no entry in channel_widths")
        width = round(channel_widths[master_name] * units)
        rect = {"W": (x0 - width, y0, x0, y1), "E": (x1, y0, x1 + width, y1),
                "S": (x0, y0 - width, x1, y0), "N": (x0, y1, x1, y1 + width)}[side]
        channels.append((name, side, rect))
    say(f"channels: {len(channels)} pin-side channels")

    # Cross-check the hold strips
    soft = [blockage[1:] for blockage in layout.blockages if blockage[0]]
    holding = set()
    for rect in soft:
        owners = [name for name, side, channel in channels
                  if inside(rect[:2], channel) and inside(rect[2:], channel)]
        if not owners:
            misses.add("channels", f"soft placement blockage ({rect[0] / units:.3f}, {rect[1] / units:.3f}) "
                                   f"({rect[2] / units:.3f}, {rect[3] / units:.3f}) lies in no pin-side channel")
        holding.update(owners)
    say(f"channels: {len(soft)} soft placement blockages, {len(holding)} of {len(channels)} channels hold one")

    # Measure the reach of every logic cell
    judged = np.ones(len(layout.names), dtype=bool)
    for index, (name, master_name) in enumerate(zip(layout.names, layout.masters)):
        master = masters.get(master_name)
        if (name in spares or master is None or NOT_JUDGED.match(master_name)
                or master.kind.startswith("BLOCK")):
            judged[index] = False
    for name, side, rect in channels:
        x0, y0, x1, y1 = (value / units for value in rect)
        judged &= ~((geometry.centre_x >= x0) & (geometry.centre_x <= x1) &
                    (geometry.centre_y >= y0) & (geometry.centre_y <= y1))
    cells = np.flatnonzero(judged)
    if not len(cells):
        raise InputError("no standard cell to judge for reach")
    distance, which = nearest(geometry.centre_x[cells], geometry.centre_y[cells], centres)
    worst = int(distance.argmax())
    worst_reach = (float(distance[worst]), layout.names[cells[worst]])
    for position in np.flatnonzero(distance > REACH_LIMIT + ROUNDING):
        index = cells[position]
        misses.add("reach", f"{layout.names[index]} ({layout.masters[index]}) at ({geometry.centre_x[index]:.3f}, "
                            f"{geometry.centre_y[index]:.3f}) is {distance[position]:.3f} um from the nearest cluster "
                            f"{order[which[position]]}")
    say(f"reach: {len(cells)} cells judged, {misses.count('reach')} beyond {REACH_LIMIT} um")

    # Measure the open channel ends
    # An end is open where the point one database unit beyond its middle lies in a row and outside every macro
    # and its halo.
    site_height = {name: round(size[1] * units) for name, size in sites.items()}
    site_width = {name: round(size[0] * units) for name, size in sites.items()}
    row_rects = []
    for site, row_x, row_y, count, step in layout.rows:
        if site not in site_height:
            raise InputError(f"row site {site} is in no LEF")
        row_rects.append((row_x, row_y, row_x + (count - 1) * step + site_width[site], row_y + site_height[site]))

    def open_core(probe):
        in_core = any(rect[0] <= probe[0] < rect[2] and rect[1] <= probe[1] < rect[3] for rect in row_rects)
        return in_core and not any(inside(probe, rect) for rect in macro_rects)

    worst_end = (-1.0, None)
    ends = 0
    for name, side, (x0, y0, x1, y1) in channels:
        if side in ("W", "E"):
            middle = (x0 + x1) // 2
            candidates = [("south", (middle, y0), (middle, y0 - 1)), ("north", (middle, y1), (middle, y1 + 1))]
        else:
            middle = (y0 + y1) // 2
            candidates = [("west", (x0, middle), (x0 - 1, middle)), ("east", (x1, middle), (x1 + 1, middle))]
        found = [(label, edge) for label, edge, probe in candidates if open_core(probe)]
        if not found:
            misses.add("open ends", f"channel of {name} has no open end")
            continue
        for label, edge in found:
            ends += 1
            edge_x, edge_y = edge[0] / units, edge[1] / units
            gaps = np.abs(centres[:, 0] - edge_x) + np.abs(centres[:, 1] - edge_y)
            gap = float(gaps.min())
            if gap > worst_end[0]:
                worst_end = (gap, f"{name} {label} end")
            if gap > OPEN_END_LIMIT + ROUNDING:
                misses.add("open ends", f"channel of {name}: its {label} end ({edge_x:.3f}, {edge_y:.3f}) is "
                                        f"{gap:.3f} um from the nearest cluster {order[int(gaps.argmin())]}")
    say(f"open ends: {ends} open ends of {len(channels)} channels, {misses.count('open ends')} misses")

    # Write the hand-off table
    if args.table:
        lines = ["cluster\tcentre_x_um\tcentre_y_um\tcells\tmasters\tclock_leaves"
                 + ("\tused\tunused" if edits is not None else "")]
        for cluster in order:
            cells_of = clusters[cluster]
            listed = [(role, cells_of[role]) for role in mix if role in cells_of]
            roles = ",".join(f"{role}={layout.masters[index_of[name]]}" for role, name in listed)
            leaf_list = ",".join(f"{role}={leaves[name][0]}:{leaves[name][1]:.3f}"
                                 for role, name in listed if name in leaves)
            centre = centre_of[cluster]
            line = f"{cluster}\t{centre[0]:.3f}\t{centre[1]:.3f}\t{len(cells_of)}\t{roles}\t{leaf_list or '-'}"
            if edits is not None:
                unused = [role for role, name in listed if mix[role][1] != "-" and role not in used_roles[cluster]]
                line += f"\t{','.join(used_roles[cluster]) or '-'}\t{','.join(unused) or '-'}"
            lines.append(line)
        try:
            Path(args.table).write_text("\n".join(lines) + "\n")
        except OSError as error:
            raise InputError(f"cannot write {args.table}: {error}")
        say(f"wrote {args.table}: {len(order)} clusters")

    # Report the figures and the verdict
    say(f"clusters {len(order)}")
    say(f"spare cells {len(spares)}")
    if edits is not None:
        logic_cells = sum(len(cells_of) - sum(1 for role in cells_of if mix[role][1] == "-")
                          for cells_of in clusters.values())
        say(f"used spare cells {sum(len(roles) for roles in used_roles.values())}")
        say(f"unused spare cells {logic_cells - sum(len(roles) for roles in used_roles.values())}")
    say(f"cells judged for reach {len(cells)}")
    say(f"channels {len(channels)}")
    say(f"worst reach {worst_reach[0]:.3f} um at {worst_reach[1]}")
    if worst_end[1] is not None:
        say(f"worst open end {worst_end[0]:.3f} um at the channel of {worst_end[1]}")
    else:
        say("worst open end: no open end measured")
    if worst_leaf[1] is not None:
        say(f"worst flop to leaf {worst_leaf[0]:.3f} um at {worst_leaf[1]}")
    else:
        say("worst flop to leaf: no spare flop measured")
    say(f"run time {time.monotonic() - started:.1f} s")
    total = misses.count()
    if total == 0:
        say("PASS")
        return 0
    say(f"FAIL: {total} misses (" + ", ".join(f"{rule} {misses.count(rule)}" for rule in RULES
                                                if misses.count(rule)) + ")")
    for rule in RULES:
        items = misses.items.get(rule, [])
        for text in items[:SHOWN_PER_RULE]:
            say(f"MISS {rule}: {text}")
        if len(items) > SHOWN_PER_RULE:
            say(f"MISS {rule}: and {len(items) - SHOWN_PER_RULE} more")
    return 1


if __name__ == "__main__":
    sys.exit(main())
