#!/usr/bin/env python3
"""Memory derates from the kit's flip-flop"""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
CORNERS = ("TT", "SS", "FF")
# A check value this small is a table floor, not a measured time
SMALLEST_CHECK_PS = 10.0


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def group(text, start):
    # The braced group that opens at or after start
    index = text.index("{", start)
    depth = 0
    for position in range(index, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[index:position + 1]
    raise ValueError("unbalanced braces")


def groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*\{{", text):
        yield match.group(1).strip().strip('"'), group(text, match.start())


def middle_entry(table):
    values = re.search(r"values\s*\((.*?)\)\s*;?\s*\}", table, re.S)
    if not values:
        raise ValueError("table without values")
    rows = [[float(word) for word in row.split(",") if word.strip()]
            for row in re.findall(r'"([^"]*)"', values.group(1))]
    return rows[len(rows) // 2][len(rows[0]) // 2]


def flop_figures(library, cell):
    # Clock to output, setup and hold of D, rise and fall, at the middle entry
    text = read_text(library)
    match = re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text)
    if not match:
        sys.exit(f"memory_derates: no cell {cell} in {library}")
    body = group(text, match.end())
    figures = {}
    for pin, pin_body in groups(body, "pin"):
        for _, timing in groups(pin_body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else ""
            if pin == "QN" and kind == "rising_edge":
                for edge in ("cell_rise", "cell_fall"):
                    figures[f"clock_to_output_{edge[5:]}"] = middle_entry(next(groups(timing, edge))[1])
            elif pin == "D" and kind in ("setup_rising", "hold_rising"):
                for edge in ("rise_constraint", "fall_constraint"):
                    figures[f"{kind.split('_')[0]}_{edge.split('_')[0]}"] = middle_entry(next(groups(timing, edge))[1])
    expected = {"clock_to_output_rise", "clock_to_output_fall", "setup_rise", "setup_fall", "hold_rise", "hold_fall"}
    if set(figures) != expected:
        sys.exit(f"memory_derates: {cell} in {library} gave {sorted(figures)}")
    return figures


def derive(lib_dir):
    ratios = {"delay_ss": [], "delay_ff": [], "setup_ss": [], "hold_ss": [], "hold_ff": []}
    rows = []
    for flavor, suffix in FLAVORS.items():
        cell = f"DFFHQNx1_ASAP7_75t_{suffix}"
        figures = {}
        for corner in CORNERS:
            libraries = sorted(Path(lib_dir).glob(f"asap7sc7p5t_SEQ_{flavor}_{corner}_nldm_*.lib*"))
            if len(libraries) != 1:
                sys.exit(f"memory_derates: expected one SEQ {flavor} {corner} library in {lib_dir}, found "
                         f"{len(libraries)}")
            figures[corner] = flop_figures(libraries[0], cell)
        for name in figures["TT"]:
            typical = figures["TT"][name]
            row = [cell, name, typical, figures["SS"][name], figures["FF"][name]]
            measured = name.startswith("clock_to_output") or typical >= SMALLEST_CHECK_PS
            for corner in ("SS", "FF"):
                row.append(figures[corner][name] / typical if measured else None)
            rows.append(row)
            if not measured:
                continue
            kind = name.split("_")[0]
            if kind == "clock":
                ratios["delay_ss"].append(row[5])
                ratios["delay_ff"].append(row[6])
            elif kind == "setup":
                ratios["setup_ss"].append(row[5])
            else:
                ratios["hold_ss"].append(row[5])
                ratios["hold_ff"].append(row[6])
    derates = {
        "late_cell_delay": math.ceil(max(ratios["delay_ss"]) * 100) / 100,
        "early_cell_delay": math.floor(min(ratios["delay_ff"]) * 100) / 100,
        "late_cell_check": math.ceil(max(ratios["setup_ss"]) * 100) / 100,
        "early_cell_check_slow": math.ceil(max(ratios["hold_ss"]) * 100) / 100,
        # A check is never taken below its typical value
        "early_cell_check": max(1.0, math.ceil(max(ratios["hold_ff"]) * 100) / 100),
    }
    return rows, derates


def sdc_derates(path):
    # The memory derates that an SDC sets, by kind; the slow-corner hold sits in its own branch
    found = {}
    text = Path(path).read_text()
    for line in text.splitlines():
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|cell_check)\s+([\d.]+)\s+\$memories\s*$",
                         line)
        if not match:
            continue
        kind = f"{match.group(1)}_{match.group(2)}"
        if line.startswith((" ", "\t")):
            kind += "_slow"
        if kind in found:
            sys.exit(f"memory_derates: {path} sets {kind} twice")
        found[kind] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description="Derive the memories' derates from the kit's flip-flop")
    parser.add_argument("--lib-dir", default=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                                 / "platforms/asap7/lib/NLDM"))
    parser.add_argument("--sdc", nargs="*", default=[], help="SDC files whose memory derates must be the derived ones")
    args = parser.parse_args()

    rows, derates = derive(args.lib_dir)
    print(f"{'cell':28} {'figure':22} {'TT ps':>8} {'SS ps':>8} {'FF ps':>8} {'SS/TT':>6} {'FF/TT':>6}")
    for cell, name, typical, slow, fast, slow_ratio, fast_ratio in rows:
        ratio_text = " ".join(f"{r:6.3f}" if r is not None else f"{'-':>6}" for r in (slow_ratio, fast_ratio))
        print(f"{cell:28} {name:22} {typical:8.2f} {slow:8.2f} {fast:8.2f} {ratio_text}")
    for name, value in derates.items():
        print(f"memory_derates: {name} {value:.2f}")

    failed = 0
    for path in args.sdc:
        found = sdc_derates(path)
        for name, value in derates.items():
            if name not in found and name == "early_cell_check" and value == 1.0:
                continue
            if name not in found:
                print(f"memory_derates: MISS {path}: no {name} line for $memories")
                failed += 1
            elif abs(found[name] - value) > 1e-9 and not (name == "early_cell_check" and value == 1.0):
                print(f"memory_derates: MISS {path}: {name} is {found[name]:.2f}, derived {value:.2f}")
                failed += 1
        unknown = sorted(set(found) - set(derates))
        for name in unknown:
            print(f"memory_derates: MISS {path}: {name} is not a derived derate")
            failed += 1
        print(f"memory_derates: {path}: read {len(found)} memory derates")
    if failed:
        print(f"memory_derates: FAIL, {failed} misses")
        sys.exit(1)
    if args.sdc:
        print(f"memory_derates: PASS, {len(args.sdc)} SDC files carry the derived derates")


if __name__ == "__main__":
    main()
