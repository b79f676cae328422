#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_128x64.lef",
]
EDGES = {"west", "east", "north", "south"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            value = value[1:-1]
        try:
            value = float(value)
        except ValueError:
            pass
        settings[name] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin_use = "SIGNAL"
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_use = "SIGNAL"
            elif words[0] == "USE":
                pin_use = words[1]
            elif words[0] == "RECT" and pin_use == "SIGNAL":
                masters[name]["pins"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "blockages": [], "wiring": []}

    for row in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units))

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        location = None
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
        design["components"][words[1].replace("\\", "")] = (words[2], location)

    for statement in statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if not layer or not placed:
            design["pins"][name] = None
            continue
        x, y = float(placed.group(2)), float(placed.group(3))
        rect = [float(v) for v in layer.groups()[1:]]
        box = ((x + rect[0]) / units, (y + rect[1]) / units, (x + rect[2]) / units, (y + rect[3]) / units)
        design["pins"][name] = (layer.group(1), box, use.group(1) if use else "SIGNAL")

    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        kind = "soft" if "+ SOFT" in statement else ("partial" if "+ PARTIAL" in statement else "hard")
        for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            design["blockages"].append((kind, tuple(float(v) / units for v in rect)))

    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            use = re.search(r"\+ USE (\S+)", statement)
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", statement))
            design["wiring"].append((section, statement.split()[1], use.group(1) if use else "SIGNAL", layers))
    return design


def spec_edges(path):
    """Map each port of the specification's port table to its edge."""
    edges = {}
    text = Path(path).read_text()
    table = text[text.index("\nPorts\n"):text.index("\nPort timing\n")]
    for row in re.split(r"\n   \* - ", table)[1:]:
        cells = [c.strip() for c in re.split(r"\n     - ", row)]
        if len(cells) < 4 or cells[3] not in EDGES:
            continue
        for port in re.findall(r"``(\w+)", cells[0]):
            edges[port] = cells[3]
    return edges


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def orient_side(side, orient):
    """Turn a side of the master into a side of the die for a DEF orientation."""
    turn = {
        "N": {}, "FS": {"south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
        "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
        "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
        "FE": {"west": "north", "north": "west", "east": "south", "south": "east"},
    }
    return turn[orient].get(side, side)


def pin_side(master):
    width, height = master["size"]
    sides = set()
    for x0, y0, x1, y1 in master["pins"]:
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        sides.add(min(distances, key=distances.get))
    return sides


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", nargs="?", default=ROOT / "build/flow/2_place.def")
    parser.add_argument("--floorplan", help="floorplan DEF, by default 1_floorplan.def beside the placed DEF")
    parser.add_argument("--settings", default=ROOT / "flow/settings.tcl")
    parser.add_argument("--spec", default=ROOT / "doc/interface.rst")
    parser.add_argument("--pins", help="DEF whose signal pins the placed DEF must repeat exactly (a speed grade's slot)")
    args = parser.parse_args()
    floorplan_path = args.floorplan or Path(args.placed).with_name("1_floorplan.def")

    settings = read_settings(args.settings)
    masters = read_lef([PLATFORM / "lef" / name for name in LEF_FILES])
    edges = spec_edges(args.spec)
    print(f"check_floorplan: reading {args.placed} and {floorplan_path}", flush=True)
    placed = read_def(args.placed)
    floorplan = read_def(floorplan_path)
    report = Report()

    margin = settings["core_margin"]
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    core = (die_x0 + margin, die_y0 + margin, die_x1 - margin, die_y1 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    report.check("die aspect", abs(aspect - settings["die_aspect"]) <= 0.005,
                 f"{die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, {aspect:.4f} (target {settings['die_aspect']})")
    fixed = (settings["die_width"], settings["die_height"])
    report.check("die outline", abs(die_x1 - die_x0 - fixed[0]) <= 1e-3 and abs(die_y1 - die_y0 - fixed[1]) <= 1e-3,
                 f"{die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um (fixed {fixed[0]:.3f} x {fixed[1]:.3f} um)")
    rows_inside = all(core[0] - 1e-3 <= r[0] and r[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= r[1] < core[3]
                      for r in placed["rows"])
    report.check("rows in core", rows_inside and bool(placed["rows"]),
                 f"{len(placed['rows'])} rows, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")

    # Starting utilization
    # Cells of the netlist and macros over the core, as the floorplan sized it;
    # taps and end caps come after and are left out.
    def area(design, physical):
        total = 0.0
        for master_name, _ in design["components"].values():
            master = masters.get(master_name)
            if master is None:
                raise SystemExit(f"check_floorplan: master {master_name} is in no LEF read")
            if not physical and ("WELLTAP" in master["class"] or "ENDCAP" in master["class"]):
                continue
            total += master["size"][0] * master["size"][1]
        return total

    start = area(floorplan, False) / core_area
    target = settings["core_utilization"]
    tolerance = settings["utilization_tolerance"]
    report.check("starting utilization", abs(start - target) <= tolerance,
                 f"{100 * start:.2f}% (target {100 * target:.0f} +/- {100 * tolerance:.0f}%)")
    print(f"INFO placed utilization: {100 * area(placed, True) / core_area:.2f}% with taps, scan and repair",
          flush=True)

    # Macros
    macros = {name: (master_name, location) for name, (master_name, location) in placed["components"].items()
              if masters.get(master_name, {}).get("class", "").startswith("BLOCK")}
    boxes = {}
    for name, (master_name, location) in macros.items():
        width, height = masters[master_name]["size"]
        if location is None:
            report.check(f"macro {name} placed", False, "unplaced")
            continue
        x, y, orient = location
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height, orient)
    report.check("macros present", len(boxes) > 0, f"{len(boxes)} macros")

    facing = [orient_side(side, box[4]) for name, box in boxes.items()
              for side in pin_side(masters[macros[name][0]])]
    wrong = sorted(name for name, box in boxes.items()
                   if {orient_side(s, box[4]) for s in pin_side(masters[macros[name][0]])} != {"west"})
    report.check("macro pins face west", not wrong and bool(facing),
                 f"{len(boxes) - len(wrong)} of {len(boxes)}" + (f", not {wrong[:4]}" if wrong else ""))

    loose = sorted(name for name, box in boxes.items()
                   if abs(box[1] - core[1]) > 1e-3 and abs(box[3] - core[3]) > 1e-3)
    report.check("macros flush with core edges", not loose,
                 f"{len(boxes) - len(loose)} of {len(boxes)}" + (f", not {loose[:4]}" if loose else ""))

    # Pin-side channels and keep-outs
    # Each channel must be as wide as its macro's setting, and the west band
    # keeps what the macro bands leave.
    words = str(settings["channel_widths"]).split()
    channel_widths = {master: float(width) for master, width in zip(words[::2], words[1::2])}
    halo = settings["macro_halo"]
    narrow = []
    no_keepout = []
    in_halo = []
    westmost = core[2]
    for name, box in boxes.items():
        x0, y0, x1, y1, _ = box
        required = channel_widths.get(macros[name][0])
        if required is None:
            raise SystemExit(f"check_floorplan: no channel width for {macros[name][0]} in the settings")
        west = core[0]
        for other, other_box in boxes.items():
            if other != name and other_box[2] <= x0 + 1e-6 and min(y1, other_box[3]) - max(y0, other_box[1]) > 1e-6:
                west = max(west, other_box[2])
        width = x0 - west
        if width < required - 1e-3:
            narrow.append(f"{name} {width:.2f} < {required:.2f}")
        westmost = min(westmost, x0 - required)
        strip = (x0 - required + halo, y0 + 1e-3, x0 - halo - 1e-3, y1 - 1e-3)
        covered = any(kind in ("soft", "partial") and rect[0] <= strip[0] + 0.06 and rect[2] >= strip[2]
                      and rect[1] <= strip[1] and rect[3] >= strip[3] for kind, rect in placed["blockages"])
        if not covered:
            no_keepout.append(name)
        keepout = (x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3)
        if any(overlap(keepout, (r[0], r[1], r[2], r[1] + 0.27)) for r in placed["rows"]):
            in_halo.append(name)
    report.check("pin-side channel width", not narrow and bool(boxes),
                 f"{len(boxes) - len(narrow)} of {len(boxes)} at least "
                 + ", ".join(f"{width:.2f} um beside {master}" for master, width in sorted(channel_widths.items()))
                 + (f", narrow {narrow[:4]}" if narrow else ""))
    west_band = westmost - core[0]
    report.check("west band", bool(boxes) and west_band >= settings["west_band_min"] - 1e-3,
                 f"{west_band:.2f} um (at least {settings['west_band_min']:.2f})")
    report.check("pin-side keep-outs", not no_keepout,
                 f"{len(boxes) - len(no_keepout)} of {len(boxes)} channels reserved"
                 + (f", none at {no_keepout[:4]}" if no_keepout else ""))
    report.check("macro halos", not in_halo,
                 f"no row within {halo} um of {len(boxes) - len(in_halo)} of {len(boxes)} macros"
                 + (f", rows in {in_halo[:4]}" if in_halo else ""))

    # Pin sides
    def edge_of(box):
        distances = {"west": box[0] - die_x0, "east": die_x1 - box[2], "south": box[1] - die_y0, "north": die_y1 - box[3]}
        side = min(distances, key=distances.get)
        return side if distances[side] <= 1e-3 else "inside"

    misplaced = []
    unknown = []
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin is None or pin[2] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        port = re.sub(r"\[\d+\]$", "", name)
        if port not in edges:
            unknown.append(name)
        elif pin is None or edge_of(pin[1]) != edges[port]:
            misplaced.append(f"{name} {'unplaced' if pin is None else edge_of(pin[1])}")
    missing = sorted(port for port in edges if not any(re.sub(r"\[\d+\]$", "", n) == port for n in signal_pins))
    report.check("pin sides", not misplaced and not unknown and not missing and bool(signal_pins),
                 f"{len(signal_pins) - len(misplaced) - len(unknown)} of {len(signal_pins)} pins on their edge"
                 + (f", wrong {misplaced[:4]}" if misplaced else "") + (f", not in the spec {unknown[:4]}" if unknown else "")
                 + (f", missing {missing[:4]}" if missing else ""))
    middle = (die_x0 + die_x1) / 2.0
    off_middle = [name for name in ("clk", "rst_n") if signal_pins.get(name) is None
                  or abs((signal_pins[name][1][0] + signal_pins[name][1][2]) / 2.0 - middle) > settings["clock_pin_window"]]
    report.check("clock and reset mid south", not off_middle,
                 f"within {settings['clock_pin_window']} um of x = {middle:.2f}" + (f", not {off_middle}" if off_middle else ""))

    # Pins of another layout
    # Layer and shape of every signal pin must match, so that the block fits
    # the other layout's slot.
    if args.pins:
        reference = {name: pin for name, pin in read_def(args.pins)["pins"].items()
                     if pin is None or pin[2] not in ("POWER", "GROUND")}
        differ = sorted(name for name in set(reference) | set(signal_pins)
                        if reference.get(name) is None or signal_pins.get(name) is None
                        or reference[name][0] != signal_pins[name][0]
                        or any(abs(a - b) > 1e-4 for a, b in zip(reference[name][1], signal_pins[name][1])))
        report.check("pins as the reference layout", bool(reference) and not differ,
                     f"{len(signal_pins)} pins against {len(reference)} of {args.pins}"
                     + (f", differ {differ[:4]} ({len(differ)} in all)" if differ else ""))

    # Supply layers
    top = layer_number(settings["top_signal_layer"])
    supply_top = {layer for section, name, use, layers in placed["wiring"] if use in ("POWER", "GROUND")
                  for layer in layers if layer_number(layer) > top}
    report.check("supply above signals", supply_top >= {"M8", "M9"}, f"supply straps on {sorted(supply_top)}")

    # Scan flops
    excludes = [re.compile(p) for p in settings["scan_exclude_patterns"].split()]
    scan = [name for name, (master, _) in placed["components"].items() if master.startswith("SDFH")]
    plain = [name for name, (master, _) in placed["components"].items()
             if re.match(settings["scan_from_pattern"], master) and not any(p.search(name) for p in excludes)]
    report.check("scan flops", bool(scan) and not plain,
                 f"{len(scan)} scan flops, {len(plain)} plain flops outside the test access port and reset synchronizers"
                 + (f" ({plain[:3]})" if plain else ""))

    print(f"check_floorplan: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
