#!/usr/bin/env python3
"""Clock skew and insertion delay check"""

import argparse
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK = "clk"
MODES = ("func", "shift", "capture")
CORNERS = ("ss", "ff")
# 2 x LANES + 8 at LANES = 10
MEMORIES = 28

FLOAT = r"-?\d+(?:\.\d+)?"
TIME = rf"(?:{FLOAT}|none)"
LINE_FORMS = {
    "mode": re.compile(r"mode (\w+)"),
    "macros": re.compile(r"macros (\d+)"),
    "registers": re.compile(r"registers (\d+)"),
    "corner": re.compile(r"corner (\w+)"),
    "clock": re.compile(rf"clock (\S+) period ({FLOAT}) rise ({FLOAT}) fall ({FLOAT})"),
    "sink": re.compile(rf"sink (\S+) (register|macro) (rise|fall) ({TIME}) ({TIME}) (\S+)"),
    "end corner": re.compile(r"end corner (\w+)"),
    "end": re.compile(r"end"),
}


def read_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+({FLOAT})\s*$", Path(path).read_text(), re.M)
    if not match:
        raise SystemExit(f"check_clock: no {name} in {path}")
    return float(match.group(1))


def read_derates(path):
    """Early and late derate that the SDC puts on every cell and wire."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"check_clock: {error}")
    derates = []
    for side in ("early", "late"):
        match = re.search(rf"^set_timing_derate -{side} ({FLOAT})\s*$", text, re.M)
        if not match:
            raise SystemExit(f"check_clock: no design-wide -{side} derate in {path}")
        derates.append(float(match.group(1)))
    return derates


def read_report(path):
    """Read one mode's report into its header counts and {corner: {clock: [sinks]}}.

    A line of no known form, a sink outside a corner or a report cut short
    makes the whole report unreadable.
    """
    report = {"mode": None, "macros": None, "registers": None, "corners": {}}
    corner = None
    clock = None
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if ended:
            raise ValueError(f"line {number} after the end: {line[:60]}")
        kind = next((name for name, form in LINE_FORMS.items() if form.fullmatch(line)), None)
        if kind is None:
            raise ValueError(f"line {number} unparsed: {line[:60]}")
        fields = LINE_FORMS[kind].fullmatch(line).groups()
        if kind in ("mode", "macros", "registers"):
            if corner is not None or report[kind] is not None:
                raise ValueError(f"line {number}: {kind} out of place")
            report[kind] = fields[0] if kind == "mode" else int(fields[0])
        elif kind == "corner":
            if corner is not None or fields[0] in report["corners"]:
                raise ValueError(f"line {number}: corner {fields[0]} opened twice or inside another")
            corner = fields[0]
            clock = None
            report["corners"][corner] = {}
        elif kind == "clock":
            if corner is None:
                raise ValueError(f"line {number}: clock outside a corner")
            clock = fields[0]
            report["corners"][corner][clock] = []
        elif kind == "sink":
            name, sink_kind, edge, early, late, pin = fields
            if corner is None or (name != clock and name != "none"):
                raise ValueError(f"line {number}: sink of {name} outside its clock")
            times = None if "none" in (early, late) else (float(early), float(late))
            report["corners"][corner].setdefault(name, []).append((sink_kind, edge, times, pin))
        elif kind == "end corner":
            if fields[0] != corner:
                raise ValueError(f"line {number}: end of corner {fields[0]} while in {corner}")
            corner = None
        else:
            if corner is not None:
                raise ValueError(f"line {number}: report ends inside corner {corner}")
            ended = True
    if not ended:
        raise ValueError("report cut short, no end line")
    for kind in ("mode", "macros", "registers"):
        if report[kind] is None:
            raise ValueError(f"no {kind} line")
    return report


def spread(sinks):
    """Figures of a list of (arrival, pin)."""
    times = [time for time, _ in sinks]
    return {"count": len(times), "min": min(times), "mean": statistics.fmean(times), "max": max(times),
            "skew": max(times) - min(times), "earliest": min(sinks)[1], "latest": max(sinks)[1]}


def describe(figures):
    return (f"{figures['count']} sinks, arrival min {figures['min']:.1f} mean {figures['mean']:.1f} "
            f"max {figures['max']:.1f} ps, skew {figures['skew']:.1f} ps")


class Judge:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"check_clock: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1


def judge_corner(judge, mode, corner, report, clocks, limits, memories):
    label = f"{mode} {corner}"
    if CLOCK not in clocks:
        judge.check(f"{label} {CLOCK}", False, "no section for the clock")
        return

    # Arrival of each sink
    # A sink's arrival is the mean of its early and late arrival.
    sinks = clocks[CLOCK]
    untimed = [pin for _, _, times, pin in sinks if times is None]
    unclocked = [pin for _, _, _, pin in clocks.get("none", [])]
    judge.check(f"{label} {CLOCK} arrivals", not untimed and not unclocked,
                f"{len(sinks) - len(untimed)} of {len(sinks)} sinks timed"
                + (f", none at {untimed[:3]}" if untimed else "")
                + (f", no clock at {unclocked[:3]}" if unclocked else ""))
    registers = [(sum(times) / 2, pin) for kind, _, times, pin in sinks if kind == "register" and times]
    macros = [(sum(times) / 2, pin) for kind, _, times, pin in sinks if kind == "macro" and times]
    memory_names = {pin.rsplit("/", 1)[0] for kind, _, _, pin in sinks if kind == "macro"}

    # Sinks present
    judge.check(f"{label} {CLOCK} registers", bool(registers), f"{len(registers)} register clock pins")
    judge.check(f"{label} {CLOCK} memories", report["macros"] == memories and len(memory_names) == memories,
                f"{len(memory_names)} of {report['macros']} memories reached by {len(macros)} clock pins "
                f"(expected {memories})")
    seen = {pin for name, entries in clocks.items() if name != "none"
            for kind, _, _, pin in entries if kind == "register"}
    judge.check(f"{label} every register clocked", len(seen) == report["registers"],
                f"{len(seen)} of {report['registers']} register clock pins reached by a clock")
    if not registers or not macros:
        return

    # Figures
    groups = {"register": spread(registers), "memory": spread(macros), "all": spread(registers + macros)}
    for group, figures in groups.items():
        print(f"check_clock: {label} {CLOCK} {group}: {describe(figures)}", flush=True)
        print(f"check_clock: {label} {CLOCK} {group}: earliest {figures['earliest']}, latest {figures['latest']}",
              flush=True)
    offset = groups["memory"]["mean"] - groups["register"]["mean"]
    print(f"check_clock: {label} {CLOCK} memories' mean {offset:+.1f} ps from the registers'", flush=True)

    # Limits
    for group, figures in groups.items():
        judge.check(f"{label} {CLOCK} {group} skew", figures["skew"] <= limits["skew"],
                    f"{figures['skew']:.1f} ps (limit {limits['skew']:.1f})")
    judge.check(f"{label} {CLOCK} memory offset", abs(offset) <= limits["offset"],
                f"{offset:+.1f} ps (limit +/-{limits['offset']:.1f})")
    judge.check(f"{label} {CLOCK} insertion delay", groups["all"]["max"] <= limits["insertion"],
                f"{groups['all']['max']:.1f} ps latest (limit {limits['insertion']:.1f})")

    # Other clocks, not judged
    for name, entries in sorted(clocks.items()):
        if name in (CLOCK, "none"):
            continue
        times = [(sum(times) / 2, pin) for _, _, times, pin in entries if times]
        if times:
            print(f"check_clock: {label} {name}: {describe(spread(times))} (not judged)", flush=True)
        else:
            print(f"check_clock: {label} {name}: no sinks (not judged)", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="clock report of each mode")
    parser.add_argument("--modes", default=",".join(MODES), help="modes that must each have a report")
    parser.add_argument("--memories", type=int, default=MEMORIES)
    parser.add_argument("--settings", default=ROOT / "flow/settings.tcl")
    parser.add_argument("--constraints", default=ROOT / "constraints", help="folder of the modes' SDC files")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=PATH",
                        help="SDC of one mode outside that folder, such as a speed grade's functional constraints")
    args = parser.parse_args()
    sdc_paths = {}
    for item in args.sdc:
        mode, separator, path = item.partition("=")
        if not separator or not mode or not path:
            raise SystemExit(f"check_clock: --sdc {item} is not MODE=PATH")
        sdc_paths[mode] = Path(path)
    judge = Judge()

    # Limits
    # Skew is held to the target that the tree is built and repaired to. The
    # memories carry no intended skew, so their mean must stay within half that
    # target of the registers' mean. The early and late derates count their
    # difference (10%) of every clock path that two sinks do not share, and the
    # tree splits near the port, so the insertion delay is held to the skew
    # target over that difference.
    skew = read_setting(args.settings, "clock_max_skew")
    limits = {}
    for mode in args.modes.split(","):
        early, late = read_derates(sdc_paths.get(mode, Path(args.constraints) / f"{mode}.sdc"))
        limits[mode] = {"skew": skew, "offset": skew / 2, "insertion": skew / (late - early)}
        print(f"check_clock: {mode} limits: skew {skew:.1f} ps, memory offset +/-{skew / 2:.1f} ps, "
              f"insertion {limits[mode]['insertion']:.1f} ps (derates {early} and {late})", flush=True)

    # Reports
    found = set()
    for path in args.reports:
        print(f"check_clock: reading {path}", flush=True)
        try:
            report = read_report(path)
        except (OSError, ValueError) as error:
            judge.check(f"{path} readable", False, str(error))
            continue
        mode = report["mode"]
        if mode not in limits:
            judge.check(f"{path} mode", False, f"mode {mode} is not one of {sorted(limits)}")
            continue
        found.add(mode)
        for corner in CORNERS:
            if corner not in report["corners"]:
                judge.check(f"{mode} {corner}", False, "no section for the corner")
                continue
            judge_corner(judge, mode, corner, report, report["corners"][corner], limits[mode], args.memories)
    for mode in sorted(set(limits) - found):
        judge.check(f"{mode} report", False, "no readable report for the mode")

    if judge.failures:
        print(f"check_clock: {judge.failures} failed", flush=True)
        return 1
    print("check_clock: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
