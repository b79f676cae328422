#!/usr/bin/env python3
"""Spare cell cluster plan"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

REACH_UM = 15.0
# The packed reach is held 0.1 um inside the limit, so that rounding in the
# layout's own measure can't tip a cluster over it.
PACKED_REACH_UM = 14.9
LEAF_UM = 10.0
# Cluster targets are chosen for a smaller reach, because a packed cluster's
# centre lands up to about a micron from its target.
PLAN_REACH_UM = 14.0
PLAN_LEAF_UM = 9.0
BIN_UM = 0.54
SEARCH_UM = 6.0
FLOP_SEARCH_UM = 24.0


def fail(message):
    sys.exit(f"spare_plan: FAIL: {message}")


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for name in ("channel_widths", "macro_halo", "fill_cells", "buffer_pattern"):
        match = re.search(r"^set " + name + r" (\{[^}]*\}|\S+)", text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        settings[name] = match.group(1).strip("{}")
    words = settings["channel_widths"].split()
    settings["channel_widths"] = {master: float(width) for master, width in zip(words[::2], words[1::2])}
    settings["macro_halo"] = float(settings["macro_halo"])
    settings["fill_cells"] = [re.compile(pattern.replace("*", ".*") + "$") for pattern in settings["fill_cells"].split()]
    settings["buffer_pattern"] = re.compile(settings["buffer_pattern"])
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "pins": {}}
            elif name and words[0] == "CLASS" and "class" in masters[name] and not masters[name]["class"]:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_mix(path):
    mix = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            fail(f"unparsed line in {path}: {line}")
        mix.append({"role": words[0], "master": words[1], "inputs": words[2]})
    return mix


def read_def(path):
    """Rows, components, soft blockages and net connections of a DEF."""
    layout = {"rows": [], "components": {}, "blockages": [], "nets": {}}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    layout["die"] = numbers
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    layout["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                           "count": int(words[7]), "step": int(words[11])})
                elif re.match(r"(COMPONENTS|BLOCKAGES|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    fail(f"unparsed component: {text[:120]}")
                name = match.group(1).replace("\\", "")
                layout["components"][name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "BLOCKAGES":
                match = re.match(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    layout["blockages"].append(tuple(int(value) for value in match.groups()))
            elif section == "NETS":
                match = re.match(r"- (\S+)((?: \( [^)]* \))*)", text)
                if not match:
                    fail(f"unparsed net: {text[:120]}")
                pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                layout["nets"][match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    for key in ("dbu", "die"):
        if key not in layout:
            fail(f"{path} has no {key}")
    if not layout["rows"] or not layout["components"] or not layout["nets"]:
        fail(f"{path} lacks rows, components or nets")
    return layout


def free_running_leaves(layout, masters, buffer_pattern):
    """Leaf buffers of the free-running clk: nets reached from the port through buffers and inverters only."""
    components = layout["components"]
    by_pin = {}
    for net, pins in layout["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    start = [net for net, pins in layout["nets"].items() if ("PIN", "clk") in pins]
    if len(start) != 1:
        fail("no single net on port clk")
    leaves = []
    queue = [(start[0], 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        registers = 0
        drivers = []
        for inst, pin in layout["nets"][net]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            direction = masters[master]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers.append(inst)
                continue
            if re.match(r"(SDFH|DFF)", master):
                registers += 1
            elif buffer_pattern.match(master):
                output = [name for name, kind in masters[master]["pins"].items() if kind == "OUTPUT"]
                next_net = by_pin.get((inst, output[0])) if output else None
                if next_net:
                    queue.append((next_net, inverted ^ master.startswith("INV")))
        if registers and not inverted:
            for inst in drivers:
                if buffer_pattern.match(components[inst][0]):
                    leaves.append(inst)
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    mix = read_mix(args.mix)
    print(f"spare_plan: reading {args.def_file}")
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    components = layout["components"]
    for name, (master, *_rest) in components.items():
        if master not in masters or "size" not in masters[master]:
            fail(f"no LEF size for {master} of {name}")
    for cell in mix:
        if cell["master"] not in masters:
            fail(f"no LEF for {cell['master']}")

    # Build the site grid from the rows
    step = layout["rows"][0]["step"]
    row_height = round(masters[mix[0]["master"]]["size"][1] * dbu)
    x_origin = min(row["x"] for row in layout["rows"])
    y_origin = min(row["y"] for row in layout["rows"])
    columns = max((row["x"] - x_origin) // step + row["count"] for row in layout["rows"])
    lines = max((row["y"] - y_origin) // row_height + 1 for row in layout["rows"])
    free = np.zeros((lines, columns), dtype=bool)
    orients = [None] * lines
    for row in layout["rows"]:
        line = (row["y"] - y_origin) // row_height
        first = (row["x"] - x_origin) // step
        free[line, first:first + row["count"]] = True
        orients[line] = row["orient"]
    print(f"spare_plan: {len(layout['rows'])} rows on a grid of {lines} x {columns} sites")

    def site_box(x0, y0, x1, y1):
        """Grid index ranges that a box in database units touches."""
        return (max(0, (y0 - y_origin) // row_height), min(lines, -(-(y1 - y_origin) // row_height)),
                max(0, (x0 - x_origin) // step), min(columns, -(-(x1 - x_origin) // step)))

    # Take out every cell but fill, and the macros with their halos
    is_fill = lambda master: any(pattern.match(master) for pattern in settings["fill_cells"])
    halo = round(settings["macro_halo"] * dbu)
    macros = []
    points = []
    fillers = 0
    for name, (master, x, y, orient) in components.items():
        width, height = (round(value * dbu) for value in masters[master]["size"])
        if masters[master]["class"] == "BLOCK":
            macros.append((name, master, x, y, x + width, y + height))
            r0, r1, c0, c1 = site_box(x - halo, y - halo, x + width + halo, y + height + halo)
            free[r0:r1, c0:c1] = False
            continue
        if is_fill(master):
            fillers += 1
            continue
        r0, r1, c0, c1 = site_box(x, y, x + width, y + height)
        free[r0:r1, c0:c1] = False
        if not master.startswith("TAPCELL"):
            points.append((name, x + width / 2, y + height / 2))
    print(f"spare_plan: {len(macros)} macros, {fillers} fillers, {len(points)} standard cells")

    # Close the pin-side channels
    # Each macro's channel lies west of it, over the macro's height, and holds
    # its hold strip, which the soft blockages mark.
    channels = []
    for name, master, x0, y0, x1, y1 in macros:
        if master not in settings["channel_widths"]:
            fail(f"no channel width for {master}")
        west = x0 - round(settings["channel_widths"][master] * dbu)
        channels.append((name, west, y0, x0, y1))
        r0, r1, c0, c1 = site_box(west, y0, x0, y1)
        free[r0:r1, c0:c1] = False
    for x0, y0, x1, y1 in layout["blockages"]:
        r0, r1, c0, c1 = site_box(x0, y0, x1, y1)
        free[r0:r1, c0:c1] = False
    inside = lambda x, y: any(west <= x <= east and south <= y <= north for _, west, south, east, north in channels)
    judged = [(name, x, y) for name, x, y in points if not inside(x, y)]
    print(f"spare_plan: {len(channels)} channels, {len(points) - len(judged)} cells in them, {len(judged)} judged")

    # Find the channels' open ends
    def in_halo(x, y):
        return any(x0 - halo <= x <= x1 + halo and y0 - halo <= y <= y1 + halo for _, _, x0, y0, x1, y1 in macros)
    core = (x_origin, y_origin, x_origin + columns * step, y_origin + lines * row_height)
    ends = []
    probe = dbu
    for name, west, south, east, north in channels:
        middle = (west + east) / 2
        found = False
        for y, beyond in ((south, south - probe), (north, north + probe)):
            if core[1] < beyond < core[3] and not in_halo(middle, beyond):
                ends.append((name, middle, y))
                found = True
        if not found:
            fail(f"the channel of {name} has no open end")
    print(f"spare_plan: {len(ends)} open channel ends")

    # Find the free-running clock leaves
    leaves = free_running_leaves(layout, masters, settings["buffer_pattern"])
    if not leaves:
        fail("no free-running clk leaf")
    leaf_points = np.array([[components[name][1] + masters[components[name][0]]["size"][0] * dbu / 2,
                             components[name][2] + masters[components[name][0]]["size"][1] * dbu / 2]
                            for name in leaves]) / dbu
    print(f"spare_plan: {len(leaves)} free-running clk leaves")

    # Bin the cells and the free sites
    bin_sites = round(BIN_UM * dbu / step)
    bin_lines = round(BIN_UM * dbu / row_height)
    bins_x = -(-columns // bin_sites)
    bins_y = -(-lines // bin_lines)
    bin_of = lambda x, y: (min(bins_y - 1, int((y - y_origin) / (bin_lines * row_height))),
                           min(bins_x - 1, int((x - x_origin) / (bin_sites * step))))
    weight = np.zeros((bins_y, bins_x))
    for _, x, y in judged:
        weight[bin_of(x, y)] += 1
    must = np.zeros((bins_y, bins_x), dtype=bool)
    for _, x, y in ends:
        must[bin_of(x, y)] = True
    padded = np.zeros((bins_y * bin_lines, bins_x * bin_sites), dtype=bool)
    padded[:lines, :columns] = free
    free_bins = padded.reshape(bins_y, bin_lines, bins_x, bin_sites).sum(axis=(1, 3))
    bin_centres_x = (x_origin + (np.arange(bins_x) + 0.5) * bin_sites * step) / dbu
    bin_centres_y = (y_origin + (np.arange(bins_y) + 0.5) * bin_lines * row_height) / dbu

    # Admit targets with room for a cluster
    # A target needs three times the cluster's sites free within 3 um.
    widths = {cell["role"]: round(masters[cell["master"]]["size"][0] * dbu / step) for cell in mix}
    cluster_sites = sum(widths.values())
    room_bins = round(3.0 / BIN_UM)
    cumulative = np.pad(free_bins, ((1, 0), (1, 0))).cumsum(0).cumsum(1)
    room = np.zeros_like(free_bins)
    for by in range(bins_y):
        y0, y1 = max(0, by - room_bins), min(bins_y, by + room_bins + 1)
        for bx in range(bins_x):
            x0, x1 = max(0, bx - room_bins), min(bins_x, bx + room_bins + 1)
            room[by, bx] = cumulative[y1, x1] - cumulative[y0, x1] - cumulative[y1, x0] + cumulative[y0, x0]
    admitted = room >= 3 * cluster_sites
    print(f"spare_plan: {int(admitted.sum())} of {bins_x * bins_y} bins admitted as targets,"
          f" {cluster_sites} sites a cluster", flush=True)

    # Cover every judged cell and open end
    # Greedy cover: each step takes the admitted target that reaches the most
    # cells not reached yet; open ends weigh as much as all cells together.
    uncovered = weight + must * weight.sum()

    def diamond(reach_um):
        radius = int(reach_um / BIN_UM)
        return radius, [(dy, dx) for dy in range(-radius, radius + 1) for dx in range(-radius, radius + 1)
                        if abs(dy) + abs(dx) <= radius]

    def cover(grid, reach_um):
        radius, offsets = diamond(reach_um)
        chosen = []
        while grid.sum() > 0:
            total = np.zeros_like(grid)
            padded_grid = np.pad(grid, radius)
            for dy, dx in offsets:
                total += padded_grid[radius + dy:radius + dy + bins_y, radius + dx:radius + dx + bins_x]
            score = np.where(admitted, total, -1)
            best = np.unravel_index(int(np.argmax(score)), score.shape)
            if score[best] <= 0:
                left = np.argwhere(grid > 0)[0]
                fail(f"no admitted target reaches the cells near ({bin_centres_x[left[1]]:.1f}, "
                     f"{bin_centres_y[left[0]]:.1f}) um")
            chosen.append(best)
            by, bx = best
            for dy, dx in offsets:
                if 0 <= by + dy < bins_y and 0 <= bx + dx < bins_x:
                    grid[by + dy, bx + dx] = 0
        return chosen

    targets = cover(uncovered, PLAN_REACH_UM)
    print(f"spare_plan: {len(targets)} clusters reach every judged cell and open end")
    cell_xy = np.array([[x, y] for _, x, y in judged]) / dbu

    # Pack a cluster into free sites
    # Gates go widest first, each to the free run that puts it nearest the
    # target. Flops take the free run nearest the target among those within
    # the leaf distance of a free-running leaf, which in the sparse corners of
    # the west band stands apart from the gates.
    order = sorted(mix, key=lambda cell: -widths[cell["role"]])
    window_lines = int(SEARCH_UM * dbu / row_height)
    window_sites = int(SEARCH_UM * dbu / step)
    flop_lines = int(FLOP_SEARCH_UM * dbu / row_height)
    flop_sites = int(FLOP_SEARCH_UM * dbu / step)

    def pack(target):
        by, bx = target
        tx = bin_centres_x[bx] * dbu
        ty = bin_centres_y[by] * dbu
        line_t = int((ty - y_origin) / row_height)
        column_t = int((tx - x_origin) / step)
        cluster = []
        for cell in order:
            width = widths[cell["role"]]
            flop = cell["master"].startswith("SDFH")
            reach_lines, reach_sites = (flop_lines, flop_sites) if flop else (window_lines, window_sites)
            best = None
            for line in range(max(0, line_t - reach_lines), min(lines, line_t + reach_lines + 1)):
                c0 = max(0, column_t - reach_sites)
                c1 = min(columns, column_t + reach_sites)
                segment = free[line, c0:c1].astype(int)
                if segment.size < width:
                    continue
                runs = np.convolve(segment, np.ones(width, dtype=int), mode="valid")
                starts = np.nonzero(runs == width)[0] + c0
                if starts.size == 0:
                    continue
                centre_x = x_origin + (starts + width / 2) * step
                centre_y = y_origin + (line + 0.5) * row_height
                cost = np.abs(centre_x - tx) + abs(centre_y - ty)
                if flop:
                    near_leaf = (np.abs(centre_x[:, None] / dbu - leaf_points[None, :, 0])
                                 + np.abs(centre_y / dbu - leaf_points[None, :, 1])).min(axis=1)
                    cost = np.where(near_leaf <= PLAN_LEAF_UM, cost, np.inf)
                pick = int(np.argmin(cost))
                if np.isfinite(cost[pick]) and (best is None or cost[pick] < best[0]):
                    best = (cost[pick], line, int(starts[pick]))
            if best is None:
                fail(f"no free run for {cell['role']} near ({tx / dbu:.1f}, {ty / dbu:.1f}) um")
            _, line, start = best
            free[line, start:start + width] = False
            cluster.append((cell, x_origin + start * step, y_origin + line * row_height, orients[line]))
        xs = [x + widths[cell["role"]] * step / 2 for cell, x, y, orient in cluster]
        ys = [y + row_height / 2 for cell, x, y, orient in cluster]
        return cluster, (sum(xs) / len(xs) / dbu, sum(ys) / len(ys) / dbu)

    def nearest_distance(points_xy, centres):
        result = np.empty(len(points_xy))
        for first in range(0, len(points_xy), 4000):
            chunk = points_xy[first:first + 4000]
            result[first:first + 4000] = (np.abs(chunk[:, None, 0] - centres[None, :, 0])
                                          + np.abs(chunk[:, None, 1] - centres[None, :, 1])).min(axis=1)
        return result

    # Pack the clusters and measure their reach
    # Where a packed cluster's centre has moved too far, the cells left out of
    # reach get further targets by the same greedy cover.
    end_xy = np.array([[x, y] for _, x, y in ends]) / dbu
    placed = []
    centres = []
    pending = sorted(targets, key=lambda target: (bin_centres_x[target[1]], bin_centres_y[target[0]]))
    for attempt in range(5):
        for target in pending:
            cluster, centre = pack(target)
            placed.append(cluster)
            centres.append(centre)
        centre_xy = np.array(centres)
        cell_reach = nearest_distance(cell_xy, centre_xy)
        end_reach = nearest_distance(end_xy, centre_xy)
        print(f"spare_plan: {len(placed)} clusters packed, reach {cell_reach.max():.2f} um to cells,"
              f" {end_reach.max():.2f} um to open ends")
        if cell_reach.max() <= PACKED_REACH_UM and end_reach.max() <= PACKED_REACH_UM:
            break
        uncovered = np.zeros((bins_y, bins_x))
        for (x, y), distance in zip(cell_xy * dbu, cell_reach):
            if distance > PACKED_REACH_UM:
                uncovered[bin_of(x, y)] += 1
        for (x, y), distance in zip(end_xy * dbu, end_reach):
            if distance > PACKED_REACH_UM:
                uncovered[bin_of(x, y)] += weight.sum()
        pending = cover(uncovered, PLAN_REACH_UM - 2.0 * (attempt + 1))
    else:
        fail(f"the packed clusters reach {cell_reach.max():.2f} and {end_reach.max():.2f} um, over {REACH_UM} um")

    # Write the plan
    with open(args.out, "w") as stream:
        stream.write("# Spare cell plan, written by scripts/spare_plan.py\n")
        stream.write("# name\tmaster\tx\ty\torient\tinputs\n")
        for index, cluster in enumerate(placed):
            for cell, x, y, orient in sorted(cluster, key=lambda item: mix.index(item[0])):
                stream.write(f"spare_{index:02d}_{cell['role']}\t{cell['master']}\t{x}\t{y}\t{orient}\t{cell['inputs']}\n")
    count = sum(len(cluster) for cluster in placed)
    print(f"spare_plan: {len(placed)} clusters, {count} spare cells, written to {args.out}")


if __name__ == "__main__":
    main()
