#!/usr/bin/env python3
# Activity of a bench run on the routed netlist, over its traffic window

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from check_scan import CELL_MODELS, MACRO_MODELS, write_models  # noqa: E402

SIMULATE = os.environ.get("ACTIVITY_SIMULATION", str(ROOT / "tools" / "simulate_activity.sh"))
WRAPPER = ROOT / "scripts" / "activity_top.sv"
TOP = "activity_top"
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
STATE = {"0": 0, "1": 1}
SCALAR_HEADS = frozenset("01xz")
CHARS = "01xz"
LEVEL = np.full(256, 9, np.uint8)
for level, char in enumerate("01xz"):
    LEVEL[ord(char)] = level


class ActivityError(Exception):
    pass


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_setup(design_path, power_path):
    design = json.loads(Path(design_path).read_text())
    clock = design["clocks"][0]
    bench = design["bench"]
    power = tomllib.loads(Path(power_path).read_text()).get("power", {})
    for key in ("from_ns", "to_ns"):
        if key not in power:
            raise ActivityError(f"{power_path} sets no power.{key}, so the window is unknown")
    return {"clock": clock["port"], "period_ns": float(clock["period_ns"]), "bench_top": bench["top"],
            "bench_files": bench["files"], "from": power["from_ns"], "to": power["to_ns"]}


def write_sources(work, netlist, bench_files, bench_root):
    models = work / "models.v"
    write_models(Path(netlist).read_text(), models)
    library = [arg for name in sorted(os.listdir(CELL_MODELS))
               if name.startswith("asap7sc7p5t_") and "_SEQ_" not in name
               for arg in ("-v", os.path.join(CELL_MODELS, name))]
    sources = [WRAPPER, *(bench_root / name for name in bench_files), models, Path(netlist).resolve(),
               *(bench_root / name for name in MACRO_MODELS)]
    args_file = work / "sources.args"
    args_file.write_text("\n".join([*map(str, sources), *library]) + "\n")
    return args_file


def judge(log):
    # The run passes when its last line of its own is BENCH PASS
    text = log.read_text(errors="replace")
    own = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not own or own[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text or re.search(r"^ERROR", text, re.M):
        tail = "\n".join(own[-5:])
        raise ActivityError(f"the bench run did not pass, see {log}:\n{tail}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    summary = next((line for line in own if re.match(r"^run \S+: \d+ cycles", line)), "")
    return figures, summary


def bound(spec, figures, key):
    if isinstance(spec, (int, float)):
        return float(spec), f"{spec} ns"
    if spec not in figures:
        raise ActivityError(f"the run printed no FIGURE {spec}, which power.{key} names")
    return figures[spec], f"FIGURE {spec}"


def simulate(work, netlist, setup, plusargs, seed):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    args_file = write_sources(work, netlist, setup["bench_files"], setup["bench_root"])
    dump = work / "whole_run.vcd"
    log = work / "run.log"
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run([SIMULATE, str(args_file), TOP, *plusargs, f"+dump={dump}"], stdout=stream,
                                stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, ACTIVITY_SEED=str(seed))).returncode
    seconds = time.time() - started
    if status != 0:
        raise ActivityError(f"the simulation exited with {status}, see {log}")
    if not dump.is_file():
        raise ActivityError(f"the simulation wrote no {dump}")
    figures, summary = judge(log)
    version = work / "simulator.txt"
    simulator = version.read_text().strip().splitlines()[0] if version.is_file() else "version not recorded"
    return dump, log, figures, summary, seconds, simulator


def read_header(stream, path):
    lines, tokens = [], []
    for line in stream:
        lines.append(line)
        tokens += line.split()
        if "$enddefinitions" in line:
            break
    else:
        raise ActivityError(f"{path} has no $enddefinitions")
    unit, scopes, variables = None, [], []
    words = iter(tokens)
    for token in words:
        if not token.startswith("$") or token == "$end":
            continue
        body = []
        for word in words:
            if word == "$end":
                break
            body.append(word)
        if token == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([munpf]?s)", "".join(body))
            if not match:
                raise ActivityError(f"{path}: cannot read the timescale '{' '.join(body)}'")
            unit = int(match.group(1)) * UNITS[match.group(2)]
        elif token == "$scope":
            scopes.append(body[1])
        elif token == "$upscope":
            scopes.pop()
        elif token == "$var":
            if len(body) < 4:
                raise ActivityError(f"{path}: cannot read '$var {' '.join(body)}'")
            variables.append({"width": int(body[1]), "code": body[2], "name": body[3], "range": "".join(body[4:]),
                              "scope": tuple(scopes)})
        elif token == "$enddefinitions":
            break
    if unit is None:
        raise ActivityError(f"{path} has no $timescale")
    if not variables:
        raise ActivityError(f"{path} declares no variable")
    return lines, unit, variables


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = "0" if value[0] in "01" else value[0]
    return fill * (width - len(value)) + value


def step_values(chunk, source, scalars, vectors):
    # Collect one step's changes, the last value of a code winning
    stamp, _, rest = chunk.partition("\n")
    try:
        moment = int(stamp)
    except ValueError:
        raise ActivityError(f"{source}: cannot read the time '#{stamp[:40]}'") from None
    lines = rest.split("\n")
    plain = [line for line in lines if line[:1] in SCALAR_HEADS]
    pending = {line[1:]: line[0] for line in plain}
    verbatim = len(pending) == len(plain)
    wide = {}
    for line in lines:
        head = line[:1]
        if not head or head in SCALAR_HEADS:
            continue
        if head in "bB":
            fields = line[1:].split()
            if len(fields) != 2:
                raise ActivityError(f"{source}: cannot read '{line.strip()}' at #{moment}")
            if fields[1] in scalars:
                pending[fields[1]] = fields[0][-1].lower()
                verbatim = False
            else:
                wide[fields[1]] = fields[0].lower()
        elif head in "XZ":
            pending[line[1:]] = head.lower()
            verbatim = False
        elif head == "$":
            words = line.split()
            if words[0] == "$comment" and words[-1] == "$end":
                continue
            if words[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                raise ActivityError(f"{source}: cannot read '{line.strip()}' at #{moment}")
        elif line.strip():
            raise ActivityError(f"{source}: cannot read '{line.strip()}' at #{moment}")
    for code in wide:
        if code not in vectors:
            raise ActivityError(f"{source}: a value for the undeclared code '{code}' at #{moment}")
    return moment, pending, verbatim, plain, wide


def cut_window(source, target, start_ns, end_ns, note):
    # Keep the settled value of each step, as the power check counts them
    with open(source) as stream:
        header, unit, variables = read_header(stream, source)
        body = stream.read()
    start = round(start_ns * 1e-9 / unit)
    end = round(end_ns * 1e-9 / unit)
    widths = {}
    for variable in variables:
        if widths.setdefault(variable["code"], variable["width"]) != variable["width"]:
            raise ActivityError(f"{source}: code '{variable['code']}' is declared with two widths")
    scalars = {code: number for number, code in enumerate(code for code, width in widths.items() if width == 1)}
    vectors = {code: width for code, width in widths.items() if width > 1}
    value = np.full(len(scalars), 2, np.int8)
    since = np.zeros(len(scalars), np.int64)
    totals = np.zeros((len(scalars), 4), np.int64)
    wide_value = {code: "x" * width for code, width in vectors.items()}
    wide_since = {code: 0 for code in vectors}
    wide_totals = {code: [0] * (4 * width) for code, width in vectors.items()}

    text = body.lstrip("\n")
    if not text.startswith("#"):
        raise ActivityError(f"{source}: values before the first time step" if text.strip() else
                            f"{source} holds no value change")
    steps = changes = 0
    opened = False
    moment = None
    with open(target, "w") as out:
        out.writelines(header[:-1])
        out.write(f"$comment {note} $end\n")
        out.write(header[-1])
        for chunk in text[1:].split("\n#"):
            moment, pending, verbatim, plain, wide = step_values(chunk, source, scalars, vectors)
            codes = list(pending)
            try:
                where = np.fromiter(map(scalars.__getitem__, codes), np.int64, len(codes))
            except KeyError as error:
                raise ActivityError(f"{source}: a value for the undeclared code {error} at #{moment}") from None
            new = LEVEL[np.frombuffer("".join(pending.values()).encode("latin-1"), np.uint8)]
            if (new > 3).any():
                raise ActivityError(f"{source}: a value that is not 0, 1, x or z at #{moment}")
            new = new.astype(np.int8)
            if moment <= start:
                value[where] = new
                for code, bits in wide.items():
                    wide_value[code] = widen(bits, vectors[code])
                continue
            if not opened:
                out.write(f"#{start}\n$dumpvars\n")
                for code, width in widths.items():
                    out.write(f"{CHARS[value[scalars[code]]]}{code}\n" if width == 1 else
                              f"b{wide_value[code]} {code}\n")
                out.write("$end\n")
                since[:] = start
                wide_since = dict.fromkeys(vectors, start)
                opened = True
            if moment > end:
                break

            # Scalars at once
            old = value[where]
            changed = old != new
            lines = []
            if changed.any():
                picked = where[changed]
                before, after = old[changed], new[changed]
                totals[picked, np.minimum(before, 2)] += moment - since[picked]
                toggled = (before < 2) & (after < 2)
                totals[picked[toggled], 3] += 1
                since[picked] = moment
                value[picked] = after
                if verbatim and changed.all():
                    lines = plain
                else:
                    lines = [CHARS[level] + codes[number]
                             for number, level in zip(np.flatnonzero(changed).tolist(), new[changed].tolist())]

            # Vectors bit by bit
            for code, bits in wide.items():
                width = vectors[code]
                bits = widen(bits, width)
                previous = wide_value[code]
                if bits == previous:
                    continue
                count = wide_totals[code]
                span = moment - wide_since[code]
                for bit in range(width):
                    was, now = previous[bit], bits[bit]
                    count[4 * bit + STATE.get(was, 2)] += span
                    if was != now and was in STATE and now in STATE:
                        count[4 * bit + 3] += 1
                wide_value[code] = bits
                wide_since[code] = moment
                lines.append(f"b{bits} {code}")
            if lines:
                out.write(f"#{moment}\n")
                out.write("\n".join(lines) + "\n")
                steps += 1
                changes += len(lines)
        if not opened:
            raise ActivityError(f"{source} ends at or before the window's start, {start_ns} ns")
        if moment < end:
            raise ActivityError(f"{source} ends at {moment * unit * 1e9:.1f} ns, before the window's end, {end_ns} ns")
        out.write(f"#{end}\n")

    totals[np.arange(len(scalars)), np.minimum(value, 2)] += end - since
    counts = {code: totals[number].tolist() for code, number in scalars.items()}
    for code, width in vectors.items():
        count = wide_totals[code]
        for bit in range(width):
            count[4 * bit + STATE.get(wide_value[code][bit], 2)] += end - wide_since[code]
        counts[code] = count
    return {"unit": unit, "start": start, "end": end, "variables": variables, "totals": counts, "steps": steps,
            "changes": changes}


def saif_name(name, index=None):
    plain = name[1:] if name.startswith("\\") else name
    escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", plain)
    return escaped if index is None else f"{escaped}\\[{index}\\]"


def bit_indices(variable):
    match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", variable["range"])
    if not match:
        return [None] if variable["width"] == 1 else list(range(variable["width"] - 1, -1, -1))
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def write_saif(path, window, program):
    unit = window["unit"]
    exponent = {1e-15: "1 fs", 1e-12: "1 ps", 1e-9: "1 ns"}.get(unit)
    if exponent is None:
        raise ActivityError(f"no SAIF time scale for a VCD unit of {unit} s")
    tree = {}
    for variable in window["variables"]:
        node = tree
        for scope in variable["scope"]:
            node = node.setdefault(scope, {})
        node.setdefault("", []).append(variable)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             f'(PROGRAM_NAME "{program}")', "(DIVIDER / )", f"(TIMESCALE {exponent})",
             f"(DURATION {window['end'] - window['start']})"]

    def emit(node, depth):
        nets = node.get("", [])
        if nets:
            lines.append("  " * depth + "(NET")
            for variable in nets:
                count = window["totals"][variable["code"]]
                indices = bit_indices(variable)
                if len(indices) != variable["width"]:
                    raise ActivityError(f"{variable['name']}: range {variable['range']} is not {variable['width']} "
                                        f"bits wide")
                for bit, index in enumerate(indices):
                    zero, one, unknown, toggles = count[4 * bit:4 * bit + 4]
                    lines.append("  " * (depth + 1) + f"({saif_name(variable['name'], index)} (T0 {zero}) "
                                 f"(T1 {one}) (TX {unknown}) (TC {toggles}) (IG 0))")
            lines.append("  " * depth + ")")
        for scope, child in node.items():
            if scope:
                lines.append("  " * depth + f"(INSTANCE {saif_name(scope)}")
                emit(child, depth + 1)
                lines.append("  " * depth + ")")

    emit(tree, 0)
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")


def clock_figures(window, clock):
    variable = next((item for item in window["variables"] if item["name"] == clock and item["width"] == 1), None)
    if variable is None:
        raise ActivityError(f"the dump holds no clock port {clock}")
    toggles = window["totals"][variable["code"]][3]
    span_ns = (window["end"] - window["start"]) * window["unit"] * 1e9
    return toggles // 2, span_ns / max(toggles / 2, 1)


def unknown_bits(window):
    return sum(1 for count in window["totals"].values() for bit in range(0, len(count), 4) if count[bit + 2])


def sign_off_power(run, config):
    # Read the report, and sum the instance table's standard cells against it
    report = run / "report.json"
    table = run / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            raise ActivityError(f"{path} is missing, so the sign-off power is unknown")
    power = json.loads(report.read_text()).get("checks", {}).get("power", {})
    figures = {key: item.get("value") for key, item in power.get("figures", {}).items()}
    total_text = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise ActivityError(f"{report} gives no {key}")
    macros = {macro["name"] for macro in tomllib.loads(Path(config).read_text()).get("macro", [])}
    cells = 0.0
    with open(table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise ActivityError(f"{table}: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[-1])
            except (ValueError, IndexError):
                raise ActivityError(f"{table}:{number}: cannot parse '{line.strip()}'") from None
            cells += 0.0 if fields[1] in macros else watts * 1e3
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(cells - expected) > 0.005 * expected:
        raise ActivityError(f"the standard cells of {table} sum to {cells:.3f} mW, not the report's "
                            f"{expected:.3f} mW")
    return {"total": figures["power_mw"], "memories": figures["macro_power_mw"], "cells": cells,
            "span_ns": figures.get("workload_ns"), "text": total_text}


def check_layout(run, def_file, unchecked):
    # The power figures are only true of the layout that the run signed off
    report = run / "report.json"
    if unchecked:
        return f"{shown(def_file)}, taken as the signed-off layout without a check, as asked"
    if not Path(def_file).is_file():
        raise ActivityError(f"{def_file} is missing, so the netlist can't be matched with the sign-off run")
    solved = {digest for name, digest in json.loads(report.read_text()).get("inputs", {}).items()
              if name.endswith(".def")}
    if sha256(def_file) not in solved:
        raise ActivityError(f"{def_file}, the layout beside the netlist, is not the one that {report} signed off")
    return f"{shown(def_file)}, the layout that the sign-off run read"


def window_power(run, start_ns, end_ns):
    report = run / "report.json"
    if not report.is_file():
        return None
    power = json.loads(report.read_text()).get("checks", {}).get("power", {})
    figures = {key: item.get("value") for key, item in power.get("figures", {}).items()}
    text = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    if not isinstance(figures.get("power_mw"), (int, float)):
        return None
    span = figures.get("workload_ns")
    return {"total": figures["power_mw"], "memories": figures.get("macro_power_mw"), "text": text,
            "same_window": isinstance(span, (int, float)) and abs(span - (end_ns - start_ns)) < 0.05}


def build(work, args, setup, plusargs, label):
    print(f"virus_activity: simulating {args.netlist} in {work}")
    dump, log, figures, summary, seconds, simulator = simulate(work, args.netlist, setup, plusargs, args.seed)
    print(f"virus_activity: {summary or 'run passed'} ({seconds:.1f} s)")
    start_ns, start_source = bound(setup["from"], figures, "from_ns")
    end_ns, end_source = bound(setup["to"], figures, "to_ns")
    if end_ns <= start_ns:
        raise ActivityError(f"the window ends at {end_ns} ns, not after its start at {start_ns} ns")
    print(f"virus_activity: window {start_ns} to {end_ns} ns ({start_source} to {end_source})")
    vcd = work / f"{label}.vcd"
    saif = work / f"{label}.saif"
    started = time.time()
    window = cut_window(dump, vcd, start_ns, end_ns,
                        f"{args.run} from {start_ns} to {end_ns} ns, settled values of each step")
    write_saif(saif, window, "scripts/virus_activity.py")
    dump.unlink()
    edges, period = clock_figures(window, setup["clock"])
    print(f"virus_activity: {len(window['variables'])} signals, {window['changes']} changes in {window['steps']} "
          f"steps, {edges} rising edges of {setup['clock']} (mean period {period:.4f} ns), "
          f"cut in {time.time() - started:.1f} s")
    if abs(period - setup["period_ns"]) > 0.01 * setup["period_ns"]:
        raise ActivityError(f"{setup['clock']} runs at {period:.4f} ns in the window, not {setup['period_ns']} ns")
    return {"vcd": vcd, "saif": saif, "log": log, "summary": summary, "seconds": seconds, "simulator": simulator,
            "start": start_ns, "end": end_ns, "start_source": start_source, "end_source": end_source,
            "window": window, "edges": edges, "period": period, "unknown": unknown_bits(window)}


def note_lines(args, setup, plusargs, first, repeat, power, measured, layout):
    window = first["window"]
    span = first["end"] - first["start"]
    bench = ", ".join(shown(setup["bench_root"] / name) for name in setup["bench_files"])
    whole = f", {power['span_ns']:.1f} ns," if isinstance(power["span_ns"], (int, float)) else ""
    lines = [f"Activity of the bench run {args.run} on {shown(args.netlist)}, over its traffic window", "",
             f"Run: {setup['bench_top']} ({bench}) under {TOP} ({shown(WRAPPER)}), which adds only the dump. "
             f"Plusargs {' '.join(plusargs)}, simulator seed {args.seed}, every register and memory word starting "
             f"at zero. The run printed '{first['summary']}' and BENCH PASS.",
             f"Window: {first['start']} to {first['end']} ns ({first['start_source']} to {first['end_source']} "
             f"of this run, as {shown(args.power_config)} sets the power check's window), {span:.1f} ns or "
             f"{span / setup['period_ns']:.1f} periods.",
             f"Clock: {setup['clock']} at {setup['period_ns']} ns ({shown(args.design)}), {first['edges']} rising "
             f"edges in the window, mean period {first['period']:.4f} ns.",
             f"Netlist: {shown(args.netlist)} (sha256 {sha256(args.netlist)}), with the kit's cell models from "
             f"{CELL_MODELS}, race-free register and clock-gate models for a zero-delay clock tree "
             f"(flow/check_scan.py), and the memory models {', '.join(MACRO_MODELS)}. There are no delays, so no "
             f"glitch is in the activity. Layout: {layout}.",
             f"Simulator: {first['simulator']}, {first['seconds']:.1f} s for the build and run.",
             f"Signals: {len(window['variables'])} nets and ports of the design under test (scope "
             f"{'.'.join(window['variables'][0]['scope'])}), {window['changes']} changes in {window['steps']} time "
             f"steps, {first['unknown']} bits unknown for part of the window. Each net of the flat netlist stands "
             f"once, and a pin takes the activity of its net.",
             f"Files: {first['vcd'].name} (sha256 {sha256(first['vcd'])}, time unit {window['unit']:g} s, times as "
             f"in the run) and {first['saif'].name} (sha256 {sha256(first['saif'])}, DURATION {span:.1f} ns in the "
             f"same unit). Changes within one time step are merged to the settled value, as the power check counts "
             f"them.",
             f"Repeat: {repeat}.", "",
             f"Power at TT from the sign-off run's report ({shown(args.signoff)}): {power['total']:.3f} mW, of which "
             f"{power['memories']:.3f} mW in the memories and {power['cells']:.3f} mW in the standard cells "
             f"(power/instances.tsv). That check averages the whole run{whole} and not this window."]
    if measured is None:
        lines.append(f"Power over this window: not available, {shown(args.window_power)} holds no power check.")
    else:
        same = "the same window" if measured["same_window"] else "a window of another length, so not this one"
        lines.append(f"Power over the window at TT from {shown(args.window_power)}: {measured['text']}, "
                     f"{measured['total']:.3f} mW over {same}.")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Activity of a bench run on the routed netlist, over the window "
                                                 "that the power check uses")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--run", default="test=virus", help="the bench run, as plusargs without the plus signs")
    parser.add_argument("--design", default="design.json", help="design description, for the clock and the bench")
    parser.add_argument("--power-config", default="signoff/workload_power.toml",
                        help="configuration whose power.from_ns and power.to_ns set the window")
    parser.add_argument("--config", default="signoff/hogfish_cmr.toml", help="sign-off configuration, for the macros")
    parser.add_argument("--signoff", default="build/signoff/hogfish_cmr", help="the sign-off command's last run")
    parser.add_argument("--def", dest="def_file", help="layout of the netlist (default: the DEF beside it)")
    parser.add_argument("--def-unchecked", action="store_true",
                        help="take the netlist as the signed-off layout's without comparing the DEF")
    parser.add_argument("--window-power", default="build/checks/power_virus",
                        help="power check of the same run over the window, if one was made")
    parser.add_argument("--work", default="build/handoff_work/activity")
    parser.add_argument("--out", default="build/handoff/activity")
    parser.add_argument("--bench-root", default=str(ROOT),
                        help="checkout that holds the bench and the memory models of the netlist's release")
    parser.add_argument("--seed", type=int, default=1, help="the simulator's seed, which the bench's $urandom draws on")
    parser.add_argument("--repeat", action="store_true", help="build and run again from scratch, and compare")
    args = parser.parse_args()

    label = re.sub(r"[^A-Za-z0-9]+", "_", args.run.split("test=")[-1]).strip("_") + "_window"
    out = Path(args.out)
    try:
        setup = read_setup(args.design, args.power_config)
        setup["bench_root"] = Path(args.bench_root).resolve()
        if not Path(args.netlist).is_file():
            raise ActivityError(f"{args.netlist} is missing")
        plusargs = [word if word.startswith("+") else f"+{word}" for word in args.run.split()]
        plusargs.append(f"+period_ns={setup['period_ns']}")
        power = sign_off_power(Path(args.signoff), args.config)
        layout = check_layout(Path(args.signoff), args.def_file or Path(args.netlist).with_suffix(".def"),
                              args.def_unchecked)
        print(f"virus_activity: layout {layout}")
        first = build(Path(args.work) / "first", args, setup, plusargs, label)
        repeat = "not made (run with --repeat)"
        if args.repeat:
            second = build(Path(args.work) / "second", args, setup, plusargs, label)
            for kind in ("vcd", "saif"):
                if sha256(first[kind]) != sha256(second[kind]):
                    raise ActivityError(f"the second build gave another {kind.upper()}: {first[kind]} and "
                                        f"{second[kind]} differ")
            repeat = "a second build and run from scratch gave the same VCD and SAIF, byte for byte"
            print(f"virus_activity: {repeat}")

        out.mkdir(parents=True, exist_ok=True)
        for kind in ("vcd", "saif"):
            shutil.copyfile(first[kind], out / first[kind].name)
        measured = window_power(Path(args.window_power), first["start"], first["end"])
        lines = note_lines(args, setup, plusargs, first, repeat, power, measured, layout)
        (out / f"{label}.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(f"virus_activity: {line}" for line in lines if line))
        print(f"virus_activity: files in {out}")
    except (ActivityError, OSError, ValueError, KeyError) as error:
        print(f"virus_activity: ERROR {error}")
        print("virus_activity: FAIL")
        return 1
    print("virus_activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
