#!/usr/bin/env python3
"""Layer digests of a routed layout and the metal-only mask check"""

import argparse
import glob
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

NAME = "check_masks"
CHANGEABLE = "M1..M7,V1..V6"
DIGEST_HEADER = ("item", "name", "sha256")
LAYER_KEY = re.compile(r"^(\d+)/(\d+)$")
SHA256 = re.compile(r"^[0-9a-f]{64}$")
MAP_ENTRY = re.compile(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'")
LAYER_OPTION = re.compile(r"^(\d+)/(\d+)=(\S+)$")


class Failure(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise Failure(f"{self.prog}: {message}")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# Layer names

def read_layer_names(platform, extra):
    """Names of layer/datatype pairs from the kit's layer properties and technology files."""
    if not platform:
        raise Failure("no platform folder: set FLOW_HOME or give --platform")
    if not os.path.isdir(platform):
        raise Failure(f"platform folder {platform} does not exist")
    properties = sorted(glob.glob(os.path.join(platform, "**", "*.lyp"), recursive=True))
    technologies = sorted(glob.glob(os.path.join(platform, "**", "*.lyt"), recursive=True))
    if not properties:
        raise Failure(f"no layer properties file (*.lyp) under {platform}")
    names = {}
    sources = []

    # Read the layer properties
    for path in properties:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Failure(f"cannot read layer properties {path}: {error}")
        found = 0
        for entry in root.iter("properties"):
            source = entry.findtext("source") or ""
            matched = re.match(r"^(\d+)/(\d+)(@\d+)?$", source.strip())
            title = (entry.findtext("name") or "").strip()
            if not matched or not title:
                continue
            # The kit writes each name as "19 / 251 M1 pin", numbers first
            title = re.sub(r"^\d+\s*/\s*\d+\s+", "", title)
            names.setdefault((int(matched.group(1)), int(matched.group(2))), title)
            found += 1
        if not found:
            raise Failure(f"{path}: no named layer")
        sources.append(path)

    # Add the DEF reader's layer map of the technology
    for path in technologies:
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read technology {path}: {error}")
        for title, layer, datatype in MAP_ENTRY.findall(text):
            names.setdefault((int(layer), int(datatype)), title.strip())
        sources.append(path)

    for item in extra or ():
        matched = LAYER_OPTION.match(item)
        if not matched:
            raise Failure(f"unparsed --layer {item}, give LAYER/DATATYPE=NAME")
        names[(int(matched.group(1)), int(matched.group(2)))] = matched.group(3)
    return names, sources


def base_name(title):
    return re.split(r"[\s.]", title, 1)[0]


def expand_changeable(text):
    layers = set()
    for item in text.split(","):
        item = item.strip()
        ranged = re.fullmatch(r"([A-Za-z]+)(\d+)\.\.([A-Za-z]+)(\d+)", item)
        if ranged and ranged.group(1) == ranged.group(3) and int(ranged.group(2)) <= int(ranged.group(4)):
            layers.update(f"{ranged.group(1)}{number}" for number in range(int(ranged.group(2)),
                                                                           int(ranged.group(4)) + 1))
        elif re.fullmatch(r"[A-Za-z]+\d*", item):
            layers.add(item)
        else:
            raise Failure(f"unparsed --changeable item '{item}'")
    return layers


# Digests

def def_digest(path):
    """The sha256 of the whole DEF, after making sure that it holds no date or tool line."""
    try:
        with open(path, "rb") as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith((b"#", b"HISTORY")):
                    raise Failure(f"{path}:{number}: a comment or HISTORY line, which may hold a date or tool, "
                                  "would change the digest at every write")
                if line.startswith(b"COMPONENTS"):
                    break
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error}")
    return file_digest(path)


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    return digest.hexdigest()


def read_gds(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read GDS {path}: no such file")
    options = db.LoadLayoutOptions()
    # Net and instance names ride on shapes as properties, which no mask holds
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Failure(f"cannot read GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, one expected")
    return layout


def layer_digests(layout):
    """A digest per layer/datatype over the hierarchy below the top cell."""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)
    seed = f"dbu {layout.dbu!r}\n"
    own = {}
    placements = {}
    below = {}
    shape_count = 0
    instance_count = 0

    # Hash each cell's own shapes and its placements of each child
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        shapes = {}
        for index in layers:
            container = cell.shapes(index)
            if container.is_empty():
                continue
            texts = sorted(shape.to_s() for shape in container.each())
            shape_count += len(texts)
            shapes[index] = hashlib.sha256("\n".join(texts).encode()).hexdigest()
        own[cell_index] = shapes
        groups = {}
        for instance in cell.each_inst():
            # The text starts with the child's index, which the group already gives
            groups.setdefault(instance.cell_index, []).append(instance.to_s().split(" ", 1)[1])
        instance_count += sum(len(group) for group in groups.values())
        placements[cell_index] = {child: hashlib.sha256("\n".join(sorted(group)).encode()).hexdigest()
                                  for child, group in groups.items()}

    # Combine bottom up, one layer at a time
    for cell_index in layout.each_cell_bottom_up():
        name = layout.cell(cell_index).name
        children = sorted(placements[cell_index], key=lambda child: layout.cell(child).name)
        digests = {}
        for index in layers:
            parts = []
            if index in own[cell_index]:
                parts.append(f"shapes {own[cell_index][index]}")
            for child in children:
                child_digest = below[child].get(index)
                if child_digest is not None:
                    parts.append(f"cell {layout.cell(child).name} {child_digest} at {placements[cell_index][child]}")
            if parts:
                text = seed + f"cell {name}\n" + "\n".join(parts)
                digests[index] = hashlib.sha256(text.encode()).hexdigest()
        below[cell_index] = digests

    top = layout.top_cell()
    result = {layers[index]: digest for index, digest in below[top.cell_index()].items()}
    return result, shape_count, instance_count


def digest_layout(def_path, gds_path, names):
    started = time.monotonic()
    results = {}
    if def_path is not None:
        say(f"hashing DEF {def_path}")
        results["DEF"] = def_digest(def_path)
    say(f"reading GDS {gds_path}")
    layout = read_gds(gds_path)
    say(f"read {gds_path}: top cell {layout.top_cell().name}, {layout.cells()} cells, dbu {layout.dbu} um, "
        f"{time.monotonic() - started:.1f} s")
    digests, shapes, instances = layer_digests(layout)
    say(f"hashed {len(digests)} layers over {shapes} shapes and {instances} placements, "
        f"{time.monotonic() - started:.1f} s")
    unnamed = sorted(key for key in digests if key not in names)
    if unnamed:
        raise Failure(f"{gds_path}: layer(s) absent from the layer map: "
                      + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))
    for key in sorted(digests):
        results[f"{key[0]}/{key[1]}"] = digests[key]
    return results


def layer_sort_key(item):
    if item == "DEF":
        return (-1, -1)
    layer, datatype = item.split("/")
    return (int(layer), int(datatype))


def item_name(item, names):
    if item == "DEF":
        return "DEF"
    layer, datatype = map(int, item.split("/"))
    if (layer, datatype) not in names:
        raise Failure(f"layer {item} is absent from the layer map")
    return names[(layer, datatype)]


def shown_path(path):
    home = os.environ.get("FLOW_HOME")
    if home and path.startswith(home.rstrip("/") + "/"):
        return "$FLOW_HOME" + path[len(home.rstrip("/")):]
    return path


def write_digests(path, results, names, command, def_path, gds_path, map_sources):
    lines = [f"# Layer digests, generated by: {command}",
             f"# DEF: {def_path}",
             f"# GDS: {gds_path}",
             "# Layer names: " + ", ".join(shown_path(source) for source in map_sources),
             "# The DEF digest is the sha256 of the whole file, which holds no date or tool line.",
             "# A layer digest covers the shapes and placements on that layer below the top cell, and leaves",
             "# out the GDS header dates and the shapes' net and instance name properties.",
             "\t".join(DIGEST_HEADER)]
    for item in sorted(results, key=layer_sort_key):
        lines.append(f"{item}\t{item_name(item, names)}\t{results[item]}")
    try:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        raise Failure(f"cannot write {path}: {error}")


def read_digests(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read digests {path}: {error}")
    recorded = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if tuple(fields) == DIGEST_HEADER:
            continue
        if (len(fields) != 3 or not (fields[0] == "DEF" or LAYER_KEY.match(fields[0]))
                or not SHA256.match(fields[2]) or fields[0] in recorded):
            raise Failure(f"{path}:{number}: unparsed digest row: {line}")
        recorded[fields[0]] = fields[2]
    if not any(item != "DEF" for item in recorded):
        raise Failure(f"{path}: no layer digest")
    return recorded


def compare(recorded, current, names):
    differing = []
    for item in sorted(set(recorded) | set(current), key=layer_sort_key):
        if recorded.get(item) == current.get(item):
            continue
        state = ("absent from the new layout" if item not in current
                 else "absent from the recorded layout" if item not in recorded else "differs")
        differing.append((item, item_name(item, names), state))
    return differing


# Commands

def run_digest(args, names, sources):
    results = digest_layout(args.def_file, args.gds, names)
    command = " ".join(["scripts/check_masks.py"] + sys.argv[1:])
    write_digests(args.out, results, names, command, args.def_file, args.gds, sources)
    say(f"wrote {args.out}: DEF and {len(results) - 1} layers")
    return 0


def run_base(args, names, sources):
    recorded = read_digests(args.digests)
    if "DEF" not in recorded:
        raise Failure(f"{args.digests}: no DEF digest")
    say(f"read {args.digests}: DEF and {len(recorded) - 1} layers")
    current = digest_layout(args.def_file, args.gds, names)
    differing = compare(recorded, current, names)
    for item, title, state in differing:
        say(f"DIFFERS {item} ({title}): {state}")
    if differing:
        say(f"FAIL: {len(differing)} of {count(len(set(recorded) | set(current)), 'item')} differ from "
            f"{args.digests}, so this is not the released base")
        return 1
    say(f"PASS: the DEF and all {len(current) - 1} layers match {args.digests}")
    return 0


def run_masks(args, names, sources):
    changeable = expand_changeable(args.changeable)
    recorded = read_digests(args.digests)
    recorded.pop("DEF", None)
    say(f"read {args.digests}: {len(recorded)} layers; may change: {', '.join(sorted(changeable))}")
    current = digest_layout(None, args.gds, names)
    differing = compare(recorded, current, names)
    forbidden = []
    for item, title, state in differing:
        allowed = base_name(title) in changeable
        say(f"{'CHANGED' if allowed else 'BASE CHANGED'} {item} ({title}): {state}")
        if not allowed:
            forbidden.append(item)
    unchanged = len(set(recorded) | set(current)) - len(differing)
    say(f"{count(len(differing), 'layer')} changed, {unchanged} unchanged")
    if forbidden:
        say(f"FAIL: {count(len(forbidden), 'layer')} outside {args.changeable} changed: {', '.join(forbidden)}")
        return 1
    say(f"PASS: only layers of {args.changeable} changed")
    return 0


def main():
    common = Arguments(add_help=False)
    common.add_argument("--platform", default=None,
                        help="kit folder with the layer map (default $FLOW_HOME/platforms/asap7)")
    common.add_argument("--layer", action="append", metavar="LAYER/DATATYPE=NAME",
                        help="name a layer that the kit's map does not name")
    parser = Arguments(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest", parents=[common], help="write the digests of a DEF and its GDS")
    digest.add_argument("--def", dest="def_file", required=True)
    digest.add_argument("--gds", required=True)
    digest.add_argument("--out", required=True)
    base = commands.add_parser("base", parents=[common], help="fail unless the DEF and GDS match the digests")
    base.add_argument("--def", dest="def_file", required=True)
    base.add_argument("--gds", required=True)
    base.add_argument("--digests", required=True)
    masks = commands.add_parser("masks", parents=[common], help="fail where a layer outside the changeable differs")
    masks.add_argument("--gds", required=True)
    masks.add_argument("--digests", required=True)
    masks.add_argument("--changeable", default=CHANGEABLE)
    try:
        args = parser.parse_args()
    except Failure as error:
        say(f"error: {error}")
        say("FAIL")
        return 1
    if args.platform is None and os.environ.get("FLOW_HOME"):
        args.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    started = time.monotonic()
    try:
        names, sources = read_layer_names(args.platform, args.layer)
        say(f"layer map: {len(names)} names from {', '.join(shown_path(source) for source in sources)}")
        status = {"digest": run_digest, "base": run_base, "masks": run_masks}[args.command](args, names, sources)
    except Failure as error:
        say(f"error: {error}")
        status = 1
    except Exception as error:
        say(f"error: {type(error).__name__}: {error}")
        status = 1
    say(f"run time {time.monotonic() - started:.1f} s")
    if status:
        say("FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
