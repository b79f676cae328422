#!/usr/bin/env python3
# Static IR map per rail

import argparse
import csv
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# 5 x 7 glyphs, one row of five pixels a group
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "?": "01110 10001 00001 00010 00100 00000 00100",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}

# Colour ramp, low drop to high
RAMP = np.array([
    [48, 18, 59],
    [65, 105, 225],
    [30, 190, 200],
    [120, 220, 80],
    [250, 210, 40],
    [240, 100, 20],
    [150, 10, 10],
], dtype=float)

BACKGROUND = (255, 255, 255)
EMPTY = (200, 200, 200)
INK = (0, 0, 0)


class MapError(Exception):
    pass


def read_supply(ir_folder):
    log = ir_folder / "VDD.log"
    if not log.is_file():
        raise MapError(f"{log} is missing, so the supply voltage is unknown")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.MULTILINE)
    if not match:
        raise MapError(f"{log} has no 'Supply voltage' line")
    return float(match.group(1)), log


def power_check(run):
    path = run / "report.json"
    if not path.is_file():
        raise MapError(f"{path} is missing, so the run behind the drop is unknown")
    return path, json.loads(path.read_text()).get("checks", {}).get("power", {})


def read_run_name(run):
    path, power = power_check(run)
    for item in power.get("items", []):
        match = re.search(r" mW on the run (\S+), mode", item.get("text", ""))
        if item.get("name") == "total" and match:
            return match.group(1)
    raise MapError(f"{path}: no power check names the run")


def read_run_power(run):
    # Take the unrounded figures where the report has them
    path, power = power_check(run)
    figures = power.get("figures", {})
    span = figures.get("workload_ns", {}).get("value")
    span = float(span) if isinstance(span, (int, float)) else None
    figure = figures.get("power_mw", {}).get("value")
    if isinstance(figure, (int, float)):
        return float(figure), span
    for item in power.get("items", []):
        match = re.match(r"([0-9.]+) mW on the run ", item.get("text", ""))
        if item.get("name") == "total" and match:
            return float(match.group(1)), span
    raise MapError(f"{path}: the power check gives no total power")


def read_voltages(path):
    if not path.is_file():
        raise MapError(f"{path} is missing")
    names, layers, xs, ys, volts = [], [], [], [], []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise MapError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise MapError(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise MapError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
            if not np.isfinite([x, y, volt]).all():
                raise MapError(f"{path}:{number}: not a finite number in '{line.strip()}'")
            names.append(fields[0].replace("\\", ""))
            layers.append(fields[2])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        raise MapError(f"{path} holds no pin")
    return names, layers, np.array(xs), np.array(ys), np.array(volts)


def read_sources(path):
    if path is None:
        return {}
    data = tomllib.loads(Path(path).read_text())
    sources = data.get("power", {}).get("sources", {})
    return {net: bump_boxes([(point[1], point[2]) for point in points]) for net, points in sources.items()}


def bump_boxes(points, reach=20.0):
    # Group the feed points of each bump pad into one box
    groups = []
    for x, y in points:
        for group in groups:
            if abs(group[0] - x) < reach and abs(group[1] - y) < reach:
                group[2].append((x, y))
                break
        else:
            groups.append([x, y, [(x, y)]])
    boxes = []
    for _, _, members in groups:
        member_x = [x for x, _ in members]
        member_y = [y for _, y in members]
        boxes.append((min(member_x), min(member_y), max(member_x), max(member_y)))
    return boxes


def rail_drop(rail, volts, supply, path):
    # Ground bounce is the voltage above 0 V, supply droop the voltage below the supply
    tolerance = 1e-6
    if rail == "VSS":
        if volts.min() < -tolerance or volts.max() > supply:
            raise MapError(f"{path}: VSS voltages span {volts.min():.6f} to {volts.max():.6f} V, "
                           f"outside 0 to {supply} V")
        return volts.copy()
    if volts.max() > supply + tolerance or volts.min() < 0:
        raise MapError(f"{path}: VDD voltages span {volts.min():.6f} to {volts.max():.6f} V, "
                       f"outside 0 to {supply} V")
    return supply - volts


def worst_order(names, drops):
    # Rank by drop, and on equal drop put a cell that draws current ahead of a filler or tap
    passive = np.array([name.startswith(("FILLER", "TAP", "PHY_", "DECAP")) for name in names])
    return np.lexsort((passive, -np.round(drops, 3)))


def hot_spots(names, xs, ys, drops, count, radius):
    taken = []
    for index in worst_order(names, drops):
        if all((xs[index] - xs[other]) ** 2 + (ys[index] - ys[other]) ** 2 > radius ** 2 for other in taken):
            taken.append(index)
            if len(taken) == count:
                break
    spots = []
    for index in taken:
        near = (xs - xs[index]) ** 2 + (ys - ys[index]) ** 2 <= radius ** 2
        spots.append((index, int((near & (drops >= 0.9 * drops[index])).sum()), float(drops[near].mean())))
    return spots


def write_table(path, names, layers, xs, ys, drops_mv, supply):
    # Worst node first
    order = worst_order(names, drops_mv)
    percent = drops_mv / (supply * 1e3) * 100
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["x_um", "y_um", "layer", "drop_mv", "drop_pct", "instance"])
        for index in order:
            table.writerow([f"{xs[index]:.3f}", f"{ys[index]:.3f}", layers[index] or "unknown",
                            f"{drops_mv[index]:.4f}", f"{percent[index]:.4f}", names[index]])
    return len(order)


def nice_ceiling(value):
    for step in (0.5, 1, 2, 5, 10, 20, 50):
        if value <= step * 10:
            return float(np.ceil(value / step) * step)
    return float(np.ceil(value))


def colour(values, low, high):
    span = max(high - low, 1e-12)
    position = np.clip((values - low) / span, 0.0, 1.0) * (len(RAMP) - 1)
    lower = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    fraction = (position - lower)[..., None]
    return (RAMP[lower] * (1 - fraction) + RAMP[lower + 1] * fraction).astype(np.uint8)


def draw_text(image, text, left, top, scale=2, ink=INK):
    cursor = left
    for char in text:
        glyph = GLYPHS.get(char)
        if glyph is None:
            raise MapError(f"no glyph for '{char}'")
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * scale
                    x = cursor + column * scale
                    image[y:y + scale, x:x + scale] = ink
        cursor += 6 * scale
    return cursor


def text_width(text, scale=2):
    return len(text) * 6 * scale


def draw_box(image, left, top, right, bottom, ink=INK):
    image[top, left:right + 1] = ink
    image[bottom, left:right + 1] = ink
    image[top:bottom + 1, left] = ink
    image[top:bottom + 1, right] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(path, rail, run_name, xs, ys, drops_mv, limit_mv, scale, spots, bumps):
    pixels_per_um = 3
    width_um = max(float(xs.max()), 1.0)
    height_um = max(float(ys.max()), 1.0)
    columns = int(np.ceil(width_um * pixels_per_um)) + 1
    rows = int(np.ceil(height_um * pixels_per_um)) + 1

    # Take the worst pin in each pixel
    column = np.clip((xs * pixels_per_um).astype(int), 0, columns - 1)
    row = np.clip(((height_um - ys) * pixels_per_um).astype(int), 0, rows - 1)
    worst = np.full(rows * columns, -1.0)
    np.maximum.at(worst, row * columns + column, drops_mv)
    worst = worst.reshape(rows, columns)

    # Grow each pin over its neighbours so that rows read as areas
    filled = worst.copy()
    for shift_row, shift_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
        moved = np.roll(np.roll(worst, shift_row, axis=0), shift_column, axis=1)
        filled = np.where(filled < 0, moved, filled)

    low, high = 0.0, nice_ceiling(float(drops_mv.max()))
    margin_left, margin_top, bar_gap, bar_width = 60, 64, 30, 24
    label_room = 110
    image = np.full((rows + margin_top + 60, margin_left + columns + bar_gap + bar_width + label_room, 3),
                    BACKGROUND, dtype=np.uint8)
    body = image[margin_top:margin_top + rows, margin_left:margin_left + columns]
    body[:] = EMPTY
    covered = filled >= 0
    body[covered] = colour(filled[covered], low, high)
    draw_box(image, margin_left - 1, margin_top - 1, margin_left + columns, margin_top + rows)

    # Outline the bumps of this rail
    for x_low, y_low, x_high, y_high in bumps:
        left = max(margin_left + int(x_low * pixels_per_um), margin_left)
        right = min(margin_left + int(x_high * pixels_per_um), margin_left + columns - 1)
        top = max(margin_top + int((height_um - y_high) * pixels_per_um), margin_top)
        bottom = min(margin_top + int((height_um - y_low) * pixels_per_um), margin_top + rows - 1)
        if left < right and top < bottom:
            draw_box(image, left, top, right, bottom, ink=(255, 255, 255))

    # Number the hot spots
    for number, (index, _, _) in enumerate(spots, start=1):
        x = margin_left + int(xs[index] * pixels_per_um)
        y = margin_top + int((height_um - ys[index]) * pixels_per_um)
        draw_box(image, x - 3, y - 3, x + 3, y + 3, ink=(255, 255, 255))
        label_top = y - 16 if y - 16 >= margin_top else y + 6
        draw_text(image, str(number), x + 6, label_top, scale=2, ink=(255, 255, 255))

    # Axis ticks every 50 um
    for tick in range(0, int(width_um) + 1, 50):
        x = margin_left + int(tick * pixels_per_um)
        image[margin_top + rows:margin_top + rows + 6, x] = INK
        label = str(tick)
        draw_text(image, label, x - text_width(label) // 2, margin_top + rows + 10)
    for tick in range(0, int(height_um) + 1, 50):
        y = margin_top + int((height_um - tick) * pixels_per_um)
        image[y, margin_left - 7:margin_left - 1] = INK
        label = str(tick)
        draw_text(image, label, margin_left - 10 - text_width(label), y - 7)
    draw_text(image, "um", margin_left + columns - text_width("um"), margin_top + rows + 32)

    # Colour scale in mV
    bar_left = margin_left + columns + bar_gap
    ramp = np.linspace(high, low, rows)[:, None].repeat(bar_width, axis=1)
    image[margin_top:margin_top + rows, bar_left:bar_left + bar_width] = colour(ramp, low, high)
    draw_box(image, bar_left - 1, margin_top - 1, bar_left + bar_width, margin_top + rows)
    for step in range(6):
        value = low + (high - low) * step / 5
        y = margin_top + int((1 - step / 5) * (rows - 1))
        image[y, bar_left + bar_width:bar_left + bar_width + 5] = INK
        draw_text(image, f"{value:.1f}", bar_left + bar_width + 8, y - 7)
    if limit_mv <= high:
        limit_y = margin_top + int((1 - (limit_mv - low) / (high - low)) * (rows - 1))
        image[limit_y, bar_left - 6:bar_left + bar_width + 6] = INK
    draw_text(image, "mV", bar_left, margin_top - 20)

    label = "".join(char if char in GLYPHS else "?" for char in run_name.upper())
    title = (f"{rail} STATIC DROP AT {scale:g}x THE POWER OF {label}, WORST {drops_mv.max():.2f} mV, "
             f"LIMIT {limit_mv:.1f} mV")
    width = margin_left + text_width(title) + 20
    if width > image.shape[1]:
        image = np.concatenate([image, np.full((image.shape[0], width - image.shape[1], 3), BACKGROUND, np.uint8)],
                               axis=1)
    draw_text(image, title, margin_left, 8)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="Static IR map per rail, scaled to a multiple of the analysed power")
    parser.add_argument("run", nargs="?", default="build/signoff/hogfish_cmr",
                        help="sign-off output folder that holds ir/")
    parser.add_argument("--out", default="build/powercheck/ir_map", help="folder for the PNG maps")
    parser.add_argument("--scale", type=float, default=1.25, help="power multiple to scale the drop to")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="largest drop at that power, in percent of supply")
    parser.add_argument("--sources", help="TOML file with power.sources, drawn on the maps")
    parser.add_argument("--run-name", help="bench run behind the drop, where report.json has no power check")
    parser.add_argument("--spots", type=int, default=5, help="hot spots to list per rail")
    parser.add_argument("--radius", type=float, default=20.0, help="smallest distance between hot spots, um")
    parser.add_argument("--tables", action="store_true",
                        help="also write each rail's node drops as CSV and a note on the scaling")
    args = parser.parse_args()

    run = Path(args.run)
    ir_folder = run / "ir"
    out = Path(args.out)
    failed = False
    note = []
    try:
        run_name = args.run_name or read_run_name(run)
        supply, supply_log = read_supply(ir_folder)
        bumps = read_sources(args.sources)
        out.mkdir(parents=True, exist_ok=True)
        print(f"ir_map: {run}, activity of the run {run_name}")
        print(f"ir_map: supply {supply:.3f} V, from the solver's report in {supply_log}")
        print(f"ir_map: the drop is scaled by {args.scale:g}, because the static drop of a linear resistive grid "
              f"is proportional to its load current, and the current to the power at a fixed supply")
        limit_mv = args.limit_pct / 100 * supply * 1e3
        if args.tables:
            power_mw, span_ns = read_run_power(run)
            span = f", averaged over {span_ns:.1f} ns of the run" if span_ns else ""
            print(f"ir_map: the run's solve was at {power_mw:.3f} mW{span}, so the maps and tables stand for "
                  f"{args.scale:g} x {power_mw:.3f} = {args.scale * power_mw:.3f} mW")
            note += [f"Static IR drop at {args.scale:g} times the power of the run {run_name}", "",
                     f"Solve: {ir_folder}, the sign-off command's static solve of each rail at {power_mw:.3f} mW "
                     f"(TT, the run {run_name}{span}), supply {supply:.3f} V.",
                     f"Scaling: every node drop of that solve times {args.scale:g}, which stands for "
                     f"{args.scale * power_mw:.3f} mW. A static solve of a resistive grid is linear, so each "
                     f"node's drop scales with the load currents, and the currents with the power at a fixed "
                     f"supply. The solve's current pattern is kept as it is.",
                     f"Limit: {args.limit_pct:g} % of the supply, {limit_mv:.1f} mV.", ""]
        for rail in RAILS:
            path = ir_folder / f"{rail}.voltage.csv"
            names, layers, xs, ys, volts = read_voltages(path)
            drops_mv = rail_drop(rail, volts, supply, path) * 1e3
            scaled_mv = drops_mv * args.scale
            worst = int(worst_order(names, scaled_mv)[0])
            percent = scaled_mv.max() / (supply * 1e3) * 100
            verdict = "pass" if percent <= args.limit_pct else "FAIL"
            kind = "ground bounce above 0 V" if rail == "VSS" else "droop below the supply"
            print(f"{rail}: {len(names)} pins, {kind}")
            print(f"{rail}: worst at 1x {drops_mv[worst]:.3f} mV ({drops_mv[worst] / (supply * 1e3) * 100:.3f} %)")
            worst_line = (f"worst at {args.scale:g}x {scaled_mv[worst]:.3f} mV ({percent:.3f} %, at most "
                          f"{args.limit_pct:g} % = {limit_mv:.1f} mV) at ({xs[worst]:.3f}, {ys[worst]:.3f}) "
                          f"{names[worst]}: {verdict}")
            print(f"{rail}: {worst_line}")
            spots = hot_spots(names, xs, ys, scaled_mv, args.spots, args.radius)
            for number, (index, count, mean) in enumerate(spots, start=1):
                print(f"{rail}: hot spot {number}: {scaled_mv[index]:.3f} mV at ({xs[index]:.3f}, {ys[index]:.3f}) "
                      f"{names[index]}, {count} pins over 90 % of it within {args.radius:g} um, "
                      f"mean {mean:.3f} mV there")
            picture = out / f"{rail}_ir_{args.scale:g}x.png"
            draw_map(picture, rail, run_name, xs, ys, scaled_mv, limit_mv, args.scale, spots, bumps.get(rail, []))
            print(f"{rail}: map {picture}")
            if args.tables:
                table = out / f"{rail}_drop_{args.scale:g}x.csv"
                rows = write_table(table, names, layers, xs, ys, scaled_mv, supply)
                print(f"{rail}: table {table}, {rows} nodes, worst first")
                note += [f"{rail}: {worst_line}",
                         f"{rail}: map {picture.name}, table {table.name} ({rows} nodes: x um, y um, layer, "
                         f"drop mV, drop % of the supply, instance; worst first)"]
            failed |= verdict == "FAIL"
        if args.tables:
            scaling = out / "scaling.txt"
            scaling.write_text("\n".join(note) + "\n")
            print(f"ir_map: note {scaling}")
    except (MapError, OSError, ValueError) as error:
        print(f"ir_map: ERROR {error}")
        return 1
    print(f"ir_map: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
