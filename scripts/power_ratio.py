#!/usr/bin/env python3
# Virus against workload cell power

import argparse
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums agree with the report's figures to within this share
AGREEMENT = 1e-4


class PowerError(Exception):
    pass


def macro_powers(config, root):
    # Follow the includes, as the sign-off command adds them up
    found = {}
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            raise PowerError(f"{path} is missing")
        data = tomllib.loads(path.read_text())
        found.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending.extend(root / name for name in ([include] if isinstance(include, str) else include))
    if not found:
        raise PowerError(f"no power.macro_mw in {config} or its includes")
    return found


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    report = json.loads(path.read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        raise PowerError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise PowerError(f"{path}: the power check is '{power.get('status')}', so its figures are not usable")
    figures = power.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise PowerError(f"{path} has no figure {name} in its power check")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
    if not match:
        raise PowerError(f"{path}: cannot read the run from the power check's total '{total}'")
    layouts = {digest for name, digest in report.get("inputs", {}).items() if name.endswith((".def", ".odb"))}
    if len(layouts) != 1:
        raise PowerError(f"{path}: {len(layouts)} layouts among the inputs, where one is expected")
    return figures, match.group(1), match.group(2), match.group(3), layouts.pop()


def read_instances(path, macros):
    if not path.is_file():
        raise PowerError(f"{path} is missing")
    cells_mw = 0.0
    macros_mw = 0.0
    counts = Counter()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise PowerError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                total_mw = float(fields[5]) * 1e3
            except ValueError:
                raise PowerError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
            if fields[1] in macros:
                macros_mw += total_mw
                counts[fields[1]] += 1
            else:
                cells_mw += total_mw
    if not cells_mw:
        raise PowerError(f"{path} holds no standard-cell power")
    return cells_mw, macros_mw, counts


def cell_power(label, run, expected_run, macros):
    figures, name, mode, corner, layout = read_report(run)
    if name != expected_run:
        raise PowerError(f"{run}: the power comes from the run {name}, not {expected_run}")
    cells_mw, liberty_macros_mw, counts = read_instances(run / "power" / "instances.tsv", macros)
    analysis_mw = sum(counts[cell] * macros[cell] for cell in counts)
    total_mw = figures["power_mw"]["value"]
    macro_mw = figures["macro_power_mw"]["value"]

    # The report adds each memory's analysis power to its Liberty power, which the instance list holds
    listed_total = cells_mw + liberty_macros_mw + analysis_mw
    if abs(listed_total - total_mw) > AGREEMENT * total_mw:
        raise PowerError(f"{run}: the instances and the analysis power of the memories give {listed_total:.3f} mW, "
                         f"the report {total_mw:.3f} mW")
    if abs((total_mw - macro_mw) - cells_mw) > AGREEMENT * total_mw:
        raise PowerError(f"{run}: the report's total less memories is {total_mw - macro_mw:.3f} mW, "
                         f"the instances' {cells_mw:.3f} mW")

    memories = ", ".join(f"{counts[cell]} {cell} at {macros[cell]:g} mW" for cell in sorted(counts))
    print(f"{label}: {run}, run {name}, mode {mode}, corner {corner}, "
          f"{figures.get('workload_ns', {}).get('value', float('nan')):.1f} ns, layout {layout[:12]}")
    print(f"{label}: total {total_mw:.3f} mW, memories {macro_mw:.3f} mW "
          f"({memories}, {analysis_mw:.3f} mW, and {liberty_macros_mw:.3f} mW from their Liberty views)")
    print(f"{label}: standard cells {cells_mw:.3f} mW")
    return cells_mw, layout


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the virus run against the workload's")
    parser.add_argument("--virus", default="build/powercheck/virus", help="sign-off output of the virus run")
    parser.add_argument("--workload", default="build/powercheck/workload",
                        help="sign-off output of the workload run")
    parser.add_argument("--virus-run", default="test=virus")
    parser.add_argument("--workload-run", default="test=workload")
    parser.add_argument("--config", default="signoff/hogfish_cmr.toml",
                        help="configuration whose power.macro_mw names the memories")
    parser.add_argument("--root", default=".", help="folder that the includes are relative to")
    parser.add_argument("--min-ratio", type=float, default=1.3)
    parser.add_argument("--corner", default="TT", help="corner of both runs, for the report")
    parser.add_argument("--figure-only", action="store_true",
                        help="report the ratio without judging it; a run that can't be read still fails")
    args = parser.parse_args()

    try:
        macros = macro_powers(args.config, Path(args.root))
        print(f"power_ratio: memories {', '.join(sorted(macros))} from {args.config}")
        virus_mw, virus_layout = cell_power("virus", Path(args.virus), args.virus_run, macros)
        workload_mw, workload_layout = cell_power("workload", Path(args.workload), args.workload_run, macros)
        if virus_layout != workload_layout:
            raise PowerError(f"the runs are of different layouts ({virus_layout[:12]}, {workload_layout[:12]})")
    except (PowerError, OSError, ValueError, KeyError) as error:
        print(f"power_ratio: ERROR {error}")
        return 1
    ratio = virus_mw / workload_mw
    if args.figure_only:
        print(f"power_ratio: {args.corner}, standard cells {virus_mw:.3f} mW against {workload_mw:.3f} mW, "
              f"ratio {ratio:.3f} (figure only, not judged)")
        return 0
    verdict = "PASS" if ratio >= args.min_ratio else "FAIL"
    print(f"power_ratio: {args.corner}, standard cells {virus_mw:.3f} mW against {workload_mw:.3f} mW, "
          f"ratio {ratio:.3f} (at least {args.min_ratio:g}): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
