#!/usr/bin/env python3
# IR drop by counter lane row, and at named places

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import RAILS, MapError, rail_drop, read_supply, read_voltages, worst_order  # noqa: E402

LANE_MEMORY = re.compile(r"^g_lane\[(\d+)\][./]u_counter_lane[./]g_bank\[(\d+)\]")
UNIT = re.compile(r"^(g_lane\[\d+\]|g_meter\[\d+\]|u_[A-Za-z0-9]+(?:_[a-z]+)*)[./]")
ROTATED = {"E", "W", "FE", "FW"}
PASSIVE = ("FILLER", "TAP", "PHY_", "DECAP")


def default_lefs():
    lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    return [str(lef / "fakeregfile_128x64.lef"), str(lef / "fakeram7_128x64.lef")]


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise MapError(f"{path} is missing, so the memory sizes are unknown")
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise MapError(f"no MACRO with a SIZE in {', '.join(paths)}")
    return sizes


def read_components(path):
    # One statement per component, which may run over several lines
    if not Path(path).is_file():
        raise MapError(f"{path} is missing")
    units = None
    components = []
    statement = []
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, _, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif not re.match(r"^- \S+ \S+( \+ (SOURCE|WEIGHT) \S+)* ;$", text):
                raise MapError(f"{path}:{number}: cannot parse '{text[:120]}'")
    if units is None:
        raise MapError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not components:
        raise MapError(f"{path} has no placed component")
    return [(name, master, x / units, y / units, orient) for name, master, x, y, orient in components]


def check_layout(run, def_file, unchecked):
    # The lane rows are only true of the layout that the run solved
    report = run / "report.json"
    if unchecked:
        print(f"hotspots: {def_file} is taken as the solved layout without a check, as asked")
        return
    if not report.is_file():
        raise MapError(f"{report} is missing, so {def_file} can't be checked against the solved layout "
                       f"(--def-unchecked takes it as given)")
    solved = {digest for name, digest in json.loads(report.read_text()).get("inputs", {}).items()
              if name.endswith(".def")}
    if not solved:
        raise MapError(f"{report} names no DEF among its inputs")
    digest = hashlib.sha256(Path(def_file).read_bytes()).hexdigest()
    if digest not in solved:
        raise MapError(f"{def_file} is not the layout that {report} solved")
    print(f"hotspots: {def_file} is the layout that {report} solved")


def lane_rows(components, sizes):
    # The rectangle between each lane's two memories, one slice wide
    memories = {}
    for name, master, x, y, orient in components:
        match = LANE_MEMORY.match(name)
        if match and master in sizes:
            width, height = sizes[master]
            if orient in ROTATED:
                width, height = height, width
            memories.setdefault(int(match.group(1)), []).append((x, y, width, height))
    if len(memories) < 2:
        raise MapError(f"found the memories of {len(memories)} counter lanes in the DEF, so no slice pitch")
    for lane, boxes in memories.items():
        if len(boxes) != 2:
            raise MapError(f"counter lane {lane} has {len(boxes)} memories in the DEF, not 2")
    lanes = sorted(memories)
    lefts = [min(box[0] for box in memories[lane]) for lane in lanes]
    pitch = float(np.median(np.diff(lefts)))
    rows = []
    for lane in lanes:
        south, north = sorted(memories[lane], key=lambda box: box[1])
        right = max(south[0] + south[2], north[0] + north[2])
        bottom = south[1] + south[3]
        top = north[1]
        if top <= bottom:
            raise MapError(f"counter lane {lane}: its memories overlap in y, so there is no row between them")
        rows.append({"lane": lane, "x0": right - pitch, "x1": right, "y0": bottom, "y1": top})
    return rows, pitch


def inside(row, xs, ys):
    return (xs >= row["x0"]) & (xs < row["x1"]) & (ys >= row["y0"]) & (ys < row["y1"])


def read_rails(ir_folder, rails, supply, scale):
    data = {}
    for rail in rails:
        path = ir_folder / f"{rail}.voltage.csv"
        names, _, xs, ys, volts = read_voltages(path)
        data[rail] = (names, xs, ys, rail_drop(rail, volts, supply, path) * 1e3 * scale)
    return data


def worst_in(names, drops, mask):
    chosen = np.flatnonzero(mask)
    if chosen.size == 0:
        return None
    order = worst_order([names[index] for index in chosen], drops[chosen])
    return int(chosen[order[0]])


def lane_figures(rows, components, data, clock_pattern, register_pattern, supply, macros):
    # Standard cells by their origin, without fillers, taps or memories
    clock = re.compile(clock_pattern)
    register = re.compile(register_pattern)
    cells = [(name, master, x, y) for name, master, x, y, _ in components
             if master not in macros and not name.startswith(PASSIVE)]
    cell_x = np.array([x for _, _, x, _ in cells])
    cell_y = np.array([y for _, _, _, y in cells])
    figures = []
    for row in rows:
        area = (row["x1"] - row["x0"]) * (row["y1"] - row["y0"])
        here = [cells[index] for index in np.flatnonzero(inside(row, cell_x, cell_y))]
        buffers = sum(1 for name, _, _, _ in here if clock.search(name))

        # Registers keep their unit's name in the netlist, where most logic does not
        registers_here = [name for name, master, _, _ in here if register.search(master)]
        prefix = f"g_lane[{row['lane']}]"
        lane_cells = [name for name, master, _, _ in cells if name.startswith(prefix) and register.search(master)]
        lane_here = sum(1 for name in registers_here if name.startswith(prefix))
        units = {}
        for name in registers_here:
            match = UNIT.match(name)
            if match:
                units[match.group(1)] = units.get(match.group(1), 0) + 1
        owners = sorted(units.items(), key=lambda item: (-item[1], item[0]))[:3]
        entry = dict(row, area=area, cells=len(here), buffers=buffers, density=100.0 * buffers / area,
                     lane_cells=len(lane_cells), lane_here=lane_here,
                     owners=", ".join(f"{unit} {count}" for unit, count in owners) or "none")
        # Where the lane's own registers stand, and their worst node
        lane_x = np.array([x for name, master, x, _ in cells if name.startswith(prefix) and register.search(master)])
        entry["span"] = tuple(np.percentile(lane_x, [5, 95])) if lane_x.size else (float("nan"), float("nan"))
        owned = set(lane_cells)
        for rail, (names, xs, ys, drops) in data.items():
            index = worst_in(names, drops, inside(row, xs, ys))
            if index is None:
                raise MapError(f"lane {row['lane']}: no {rail} node in its row")
            entry[rail] = (float(drops[index]), float(drops[index]) / (supply * 1e3) * 100,
                           float(xs[index]), float(ys[index]), names[index])
            index = worst_in(names, drops, np.array([name in owned for name in names]))
            entry[f"{rail}_registers"] = None if index is None else (
                float(drops[index]), float(drops[index]) / (supply * 1e3) * 100,
                float(xs[index]), float(ys[index]), names[index])
        figures.append(entry)
    return figures


def probe(data, supply, label, mask_of):
    lines = []
    for rail, (names, xs, ys, drops) in data.items():
        index = worst_in(names, drops, mask_of(names, xs, ys))
        if index is None:
            raise MapError(f"{label}: no {rail} node")
        lines.append(f"{rail} {label}: worst {drops[index]:.3f} mV ({drops[index] / (supply * 1e3) * 100:.3f} %) "
                     f"at ({xs[index]:.3f}, {ys[index]:.3f}) {names[index]}, "
                     f"{int(mask_of(names, xs, ys).sum())} nodes")
    return lines


def rst_table(figures, rails, scale, run_label):
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Lane", "     - Row x, y (um)"]
    for rail in rails:
        lines.append(f"     - {rail} worst at {scale:g}x, mV (%)")
        lines.append(f"     - {rail} worst node")
    lines += ["     - Clock buffers", "     - Per 100 um2", "     - Lane registers in the row",
              "     - Most registers from"]
    for entry in figures:
        lines.append(f"   * - {entry['lane']}")
        lines.append(f"     - {entry['x0']:.1f} to {entry['x1']:.1f}, {entry['y0']:.1f} to {entry['y1']:.1f}")
        for rail in rails:
            drop, percent, _, _, name = entry[rail]
            lines.append(f"     - {drop:.2f} ({percent:.2f})")
            lines.append(f"     - ``{name}``")
        lines.append(f"     - {entry['buffers']}")
        lines.append(f"     - {entry['density']:.2f}")
        lines.append(f"     - {entry['lane_here']} of {entry['lane_cells']}")
        lines.append(f"     - {entry['owners']}")
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - Lane",
              "     - Its registers, x from 5% to 95% (um)"]
    for rail in rails:
        lines.append(f"     - {rail} worst at its registers, mV (%)")
    for entry in figures:
        lines.append(f"   * - {entry['lane']}")
        lines.append(f"     - {entry['span'][0]:.1f} to {entry['span'][1]:.1f}")
        for rail in rails:
            worst = entry[f"{rail}_registers"]
            lines.append("     - none" if worst is None else f"     - {worst[0]:.2f} ({worst[1]:.2f})")
    return [f".. Rows written by scripts/hotspots.py from {run_label}", ""] + lines


def main():
    parser = argparse.ArgumentParser(description="IR drop by counter lane row and at named places, scaled")
    parser.add_argument("run", nargs="?", default="build/signoff/hogfish_cmr",
                        help="sign-off output folder that holds ir/, or a folder of NET.voltage.csv files")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the same layout, for the lane rows")
    parser.add_argument("--def-unchecked", action="store_true",
                        help="take the DEF as the solved layout where the run has no report to compare it with")
    parser.add_argument("--lef", action="append", help="LEF with the memories' sizes (default: the kit's)")
    parser.add_argument("--rails", default=",".join(RAILS), help="rails to read, comma separated")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple to scale the drop to")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="largest drop in a lane row, percent of supply")
    parser.add_argument("--supply", type=float, help="supply in V, where the folder has no solver report")
    parser.add_argument("--clock-pattern", default=r"^(clkbuf_|.*macro_clock)",
                        help="regular expression for the clock buffers' instance names")
    parser.add_argument("--register-pattern", default=r"^(SDF|DFF)",
                        help="regular expression for the registers' cell names")
    parser.add_argument("--at", action="append", default=[], help="report the worst node of these instances (glob)")
    parser.add_argument("--near", action="append", default=[], help="report the worst node around X,Y")
    parser.add_argument("--radius", type=float, default=5.0, help="radius of --near, um")
    parser.add_argument("--csv", help="write the lane figures here")
    parser.add_argument("--rst", help="write the lane figures here as reStructuredText table rows")
    parser.add_argument("--label", help="run name for the table's comment line (default: the folder)")
    args = parser.parse_args()

    run = Path(args.run)
    ir_folder = run / "ir" if (run / "ir").is_dir() else run
    rails = [rail for rail in args.rails.split(",") if rail]
    failed = False
    try:
        if any(rail not in RAILS for rail in rails):
            raise MapError(f"rails must be among {', '.join(RAILS)}, not {args.rails}")
        if args.supply:
            supply = args.supply
            print(f"hotspots: supply {supply:.3f} V, as given")
        else:
            supply, log = read_supply(ir_folder)
            print(f"hotspots: supply {supply:.3f} V, from {log}")
        data = read_rails(ir_folder, rails, supply, args.scale)
        print(f"hotspots: {ir_folder}, drops scaled by {args.scale:g}")

        for pattern in args.at:
            # Only * and ? are wild, because instance names hold brackets
            wanted = re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
            lines = probe(data, supply, pattern,
                          lambda names, xs, ys: np.array([bool(wanted.match(name)) for name in names]))
            print("\n".join(f"hotspots: {line}" for line in lines))
        for place in args.near:
            try:
                x, y = (float(value) for value in place.split(","))
            except ValueError:
                raise MapError(f"--near takes X,Y in um, not '{place}'") from None
            label = f"within {args.radius:g} um of ({x:g}, {y:g})"
            lines = probe(data, supply, label,
                          lambda names, xs, ys: (xs - x) ** 2 + (ys - y) ** 2 <= args.radius ** 2)
            print("\n".join(f"hotspots: {line}" for line in lines))

        if args.def_file:
            check_layout(run if ir_folder != run else run.parent, args.def_file, args.def_unchecked)
            components = read_components(args.def_file)
            sizes = read_macro_sizes(args.lef or default_lefs())
            rows, pitch = lane_rows(components, sizes)
            print(f"hotspots: {args.def_file}, {len(rows)} counter lanes, slice pitch {pitch:.3f} um")
            figures = lane_figures(rows, components, data, args.clock_pattern, args.register_pattern, supply,
                                   set(sizes))
            limit_mv = args.limit_pct / 100 * supply * 1e3
            for entry in figures:
                parts = [f"lane {entry['lane']}: row x {entry['x0']:.3f} to {entry['x1']:.3f}, "
                         f"y {entry['y0']:.3f} to {entry['y1']:.3f} ({entry['area']:.1f} um2), "
                         f"{entry['cells']} cells, {entry['buffers']} clock buffers "
                         f"({entry['density']:.2f} per 100 um2), {entry['lane_here']} of the lane's "
                         f"{entry['lane_cells']} registers, most registers from {entry['owners']}"]
                for rail in rails:
                    drop, percent, x, y, name = entry[rail]
                    verdict = "pass" if drop <= limit_mv else "FAIL"
                    failed |= verdict == "FAIL"
                    parts.append(f"{rail} worst {drop:.3f} mV ({percent:.3f} %) at ({x:.3f}, {y:.3f}) {name}: "
                                 f"{verdict}")
                print("hotspots: " + "; ".join(parts))
                parts = [f"lane {entry['lane']}: its registers from x {entry['span'][0]:.1f} to "
                         f"{entry['span'][1]:.1f} (5% to 95%)"]
                for rail in rails:
                    worst = entry[f"{rail}_registers"]
                    parts.append(f"{rail} no node" if worst is None else
                                 f"{rail} worst {worst[0]:.3f} mV ({worst[1]:.3f} %) at ({worst[2]:.3f}, "
                                 f"{worst[3]:.3f}) {worst[4]}")
                print("hotspots: " + "; ".join(parts))
            if args.csv:
                with open(args.csv, "w", newline="") as stream:
                    table = csv.writer(stream)
                    header = ["lane", "x0_um", "x1_um", "y0_um", "y1_um", "area_um2", "cells", "clock_buffers",
                              "clock_buffers_per_100um2", "lane_registers_in_row", "lane_registers",
                              "most_registers_from"]
                    header += ["lane_registers_x5_um", "lane_registers_x95_um"]
                    for rail in rails:
                        header += [f"{rail}_drop_mv", f"{rail}_drop_pct", f"{rail}_x_um", f"{rail}_y_um",
                                   f"{rail}_instance", f"{rail}_lane_registers_drop_mv"]
                    table.writerow(header)
                    for entry in figures:
                        line = [entry["lane"]] + [f"{entry[key]:.3f}" for key in ("x0", "x1", "y0", "y1", "area")]
                        line += [entry["cells"], entry["buffers"], f"{entry['density']:.3f}", entry["lane_here"],
                                 entry["lane_cells"], entry["owners"]]
                        line += [f"{entry['span'][0]:.3f}", f"{entry['span'][1]:.3f}"]
                        for rail in rails:
                            drop, percent, x, y, name = entry[rail]
                            worst = entry[f"{rail}_registers"]
                            line += [f"{drop:.4f}", f"{percent:.4f}", f"{x:.3f}", f"{y:.3f}", name,
                                     "" if worst is None else f"{worst[0]:.4f}"]
                        table.writerow(line)
                print(f"hotspots: lane figures in {args.csv}")
            if args.rst:
                label = args.label or str(run)
                Path(args.rst).write_text("\n".join(rst_table(figures, rails, args.scale, label)) + "\n")
                print(f"hotspots: table rows in {args.rst}, to paste into doc/hotspots.rst")
        elif not args.at and not args.near:
            raise MapError("nothing to report: give --def for the lane rows, or --at or --near")
    except (MapError, OSError, ValueError) as error:
        print(f"hotspots: ERROR {error}")
        return 1
    if args.def_file:
        print(f"hotspots: {'FAIL, a lane row is over the limit' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
