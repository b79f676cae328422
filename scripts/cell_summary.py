#!/usr/bin/env python3
"""Cell count, area and threshold mix of a synthesized netlist."""

import argparse
import collections
import gzip
import os
import re
import sys
from pathlib import Path

# The specification allows SLVT cells to be at most this share of the cells
SLVT_LIMIT_PERCENT = 25.0

MACROS = ("fakeregfile_128x64", "fakeram7_128x64")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\\?[A-Za-z]\w*)\s+\\?\S+\s*\(", re.MULTILINE)
KIT_CELL = re.compile(r"^(\w+?)x\w*_ASAP7_75t_(R|L|SL)$")


def library_areas(folder):
    areas = {}
    names = [name for name in os.listdir(folder) if "_SS_" in name or name.startswith(MACROS)]
    for name in sorted(names):
        opener = gzip.open if name.endswith(".gz") else open
        with opener(folder / name, "rt", errors="replace") as file:
            text = file.read()
        for cell, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?\barea\s*:\s*([\d.eE+-]+)", text, re.DOTALL):
            areas.setdefault(cell, float(area))
    return areas


def kind_of(cell):
    if cell in MACROS:
        return "macro"
    family = KIT_CELL.match(cell)
    base = family[1] if family else cell
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "sequential"
    if base.startswith("ICG"):
        return "clock gate"
    if base.startswith(("BUF", "INV", "HB")):
        return "buffer or inverter"
    if base.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "combinational"


def flat_counts(text, top):
    # Count each module's instances, then expand the modules that the netlist
    # itself defines from the top down
    modules = {}
    for match in re.finditer(r"^module\s+\\?(\S+?)\s*[(;#]", text, re.MULTILINE):
        start = text.find(")", match.end())
        end = text.find("endmodule", start)
        body = text[start:end]
        modules[match[1]] = collections.Counter(name.lstrip("\\") for name in CELL.findall(body))
    if top not in modules:
        sys.exit(f"cell_summary: no module {top} in the netlist")

    flat = collections.Counter()

    def expand(name, copies):
        for cell, count in modules[name].items():
            if cell in modules:
                expand(cell, copies * count)
            elif cell in MACROS or KIT_CELL.match(cell):
                flat[cell] += copies * count

    expand(top, 1)
    return dict(flat)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", help="also write the summary here")
    parser.add_argument("--top", default="hogfish_cmr")
    args = parser.parse_args()

    print(f"cell_summary: reading {args.netlist}", flush=True)
    text = Path(args.netlist).read_text()
    counts = flat_counts(text, args.top)

    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    print(f"cell_summary: reading cell areas from {folder}", flush=True)
    areas = library_areas(folder)
    missing = sorted(cell for cell in counts if cell not in areas)
    if missing:
        sys.exit(f"cell_summary: no Liberty area for {', '.join(missing)}")

    kinds = collections.Counter()
    kind_area = collections.Counter()
    vt = collections.Counter()
    for cell, count in counts.items():
        kind = kind_of(cell)
        kinds[kind] += count
        kind_area[kind] += count * areas[cell]
        if kind != "macro":
            vt[THRESHOLDS[KIT_CELL.match(cell)[2]]] += count

    cells = sum(count for kind, count in kinds.items() if kind != "macro")
    cell_area = sum(area for kind, area in kind_area.items() if kind != "macro")
    lines = [f"{'Group':<22}{'Cells':>10}{'Area um2':>12}"]
    for kind in ("sequential", "clock gate", "combinational", "buffer or inverter", "tie"):
        lines.append(f"{kind:<22}{kinds[kind]:>10}{kind_area[kind]:>12.1f}")
    lines.append(f"{'standard cells':<22}{cells:>10}{cell_area:>12.1f}")
    lines.append(f"{'macros':<22}{kinds['macro']:>10}{kind_area['macro']:>12.1f}")
    lines.append(f"{'total':<22}{cells + kinds['macro']:>10}{cell_area + kind_area['macro']:>12.1f}")
    lines.append("")
    lines.append(f"{'Threshold':<22}{'Cells':>10}{'Share %':>12}")
    for name in ("LVT", "RVT", "SLVT"):
        lines.append(f"{name:<22}{vt[name]:>10}{100.0 * vt[name] / max(cells, 1):>12.1f}")
    summary = "\n".join(lines) + "\n"
    print(summary, end="")
    if args.out:
        Path(args.out).write_text(summary)

    slvt = 100.0 * vt["SLVT"] / max(cells, 1)
    if slvt > SLVT_LIMIT_PERCENT:
        sys.exit(f"cell_summary: FAIL, SLVT is {slvt:.1f}% of the cells, over {SLVT_LIMIT_PERCENT:g}%")
    print(f"cell_summary: PASS, SLVT is {slvt:.1f}% of the cells")


if __name__ == "__main__":
    main()
