#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Findings of the reference under which an x of the RTL may take any value
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

# Findings that no comparison of this design may rest on
REFUSED_FINDINGS = {"stop", "z"}


def fail(message):
    print(f"equivalence: FAIL {message}")
    return 1


def tool(variable, default):
    command = shlex.split(os.environ.get(variable, default))
    if not command or shutil.which(command[0]) is None:
        raise FileNotFoundError(f"no {command[0] if command else variable} on PATH")
    return command


def read_sources(files_list):
    # Take the macros from their Liberty, as synthesis does
    sources = []
    for line in Path(files_list).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//") or line.startswith("rtl/macros/"):
            continue
        sources.append(line)
    return sources


def strip_outputs(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError(f"no module {top}")
    end = re.search(r"\bendmodule\b", text[header.end():])
    if end is None:
        raise ValueError(f"module {top} has no endmodule")
    body_end = header.end() + end.start()
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]
    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port}")
        names.remove(port)
        body, count = re.subn(rf"(^\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"{port} of {top} is not declared as an output")
    ports_text = ",\n    ".join(names)
    return text[:header.start()] + f"module {top} ({ports_text});" + body + text[body_end:]


def read_findings(path):
    kinds = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split(maxsplit=1)
        if fields:
            kinds.setdefault(fields[0], []).append(fields[1] if len(fields) > 1 else "")
    return kinds


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, args, liberty, hints, golden_x):
    lines = [
        "input_paths:",
        "  - ['reference/reference.v', 'reference/reference.v.boxes']",
        "  - ['netlist/netlist.v', 'reference/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # The clocks are asynchronous to each other, which the pulse rule can't judge
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        held = ", ".join(f"{name}: {value}" for name, value in args.constant)
        lines.append(f"constants: {{{held}}}")
    lines += [
        f"hints: {quoted([hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    path.write_text("\n".join(lines) + "\n")


def constant(text):
    name, _, value = text.partition("=")
    if not name or value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"{text}: give NAME=0 or NAME=1")
    return name, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level Verilog to prove")
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis that made the netlist")
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--top", default="hogfish_cmr")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], type=constant, help="input held, NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of both designs")
    parser.add_argument("--synthesized", help="netlist that the layout started from, to compare with the stages'")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget of the proof, s")
    args = parser.parse_args()

    # Check the inputs
    if not args.clock:
        return fail("no clock named")
    missing = [path for path in [args.netlist, args.files, *args.liberty] if not Path(path).is_file()]
    if not Path(args.stages, "hints.lec").is_file():
        missing.append(str(Path(args.stages, "hints.lec")))
    if not args.liberty:
        return fail("no Liberty named")
    if missing:
        return fail("missing " + ", ".join(missing))
    try:
        synthesis = tool("SYNTHESIS", "gatesyn")
        checker = tool("EQUIVALENCE", "eqcheck")
    except FileNotFoundError as error:
        return fail(str(error))

    # The checker refuses paths through symbolic links, and inputs beside its job
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    (work / "reference").mkdir(parents=True)
    (work / "netlist").mkdir()
    hints = os.path.realpath(args.stages)
    liberty = [os.path.realpath(path) for path in args.liberty]
    print(f"equivalence: {args.netlist} against the RTL of {args.files}, in {work}")

    # Compare the stages' netlist with the one laid out
    if args.synthesized:
        stages_netlist = Path(args.stages).parent / f"{args.top}.v"
        if not stages_netlist.is_file() or not Path(args.synthesized).is_file():
            return fail(f"can't compare {stages_netlist} with {args.synthesized}")
        if stages_netlist.read_bytes() == Path(args.synthesized).read_bytes():
            print(f"equivalence: the stages come from a netlist identical to {args.synthesized}")
        else:
            print(f"equivalence: note: the stages come from a netlist that differs from {args.synthesized},"
                  " so the hints may serve less")

    # Write the reference
    reference = work / "reference" / "reference.v"
    findings = work / "reference" / "findings.txt"
    command = [*synthesis, "ref", "--top", args.top, "-o", str(reference), "--findings", str(findings)]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for path in liberty:
        command += ["--lib", path]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += read_sources(args.files)
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "reference" / "reference.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not reference.is_file() or not findings.is_file():
        print(result.stdout + result.stderr)
        return fail(f"the reference was not written (exit {result.returncode})")
    kinds = read_findings(findings)
    refused = sorted(REFUSED_FINDINGS & kinds.keys())
    if refused:
        return fail("the reference has findings " + ", ".join(refused))
    dont_care = sorted(DONT_CARE_FINDINGS & kinds.keys())
    golden_x = "dont_care" if dont_care else "free"
    print(f"equivalence: reference written, findings " + ", ".join(f"{len(kinds[kind])} {kind}" for kind in sorted(kinds))
          + f"; golden_x {golden_x}")

    # Copy the netlist without the removed outputs
    try:
        text = strip_outputs(Path(args.netlist).read_text(), args.top, args.remove_port)
    except ValueError as error:
        return fail(f"{args.netlist}: {error}")
    (work / "netlist" / "netlist.v").write_text(text)
    print(f"equivalence: netlist copied without {', '.join(args.remove_port) or 'no port'}")

    # Prove
    job = work / "job.yaml"
    write_job(job, args, liberty, hints, golden_x)
    print(f"equivalence: running {' '.join(checker)} --config job.yaml, budget {args.budget} s, "
          f"{args.threads} threads")
    transcript = work / "transcript.txt"
    try:
        with transcript.open("w") as stream:
            result = subprocess.run([*checker, "--config", "job.yaml"], cwd=work, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 120)
    except subprocess.TimeoutExpired:
        return fail(f"no verdict within {args.budget + 120} s")
    for line in transcript.read_text().splitlines():
        if "Verdict:" in line or "diagnosis:" in line:
            print("  " + line.split("] ", 3)[-1][:400])

    # Judge the verdict
    report_path = work / "report.json"
    if not report_path.is_file():
        return fail(f"no report (exit {result.returncode})")
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        points = report["comparison"]["compare_points_compared"]
        registers = report["counted"]["stores"]
        wall = report["resources"]["wall_s"]
    except (ValueError, KeyError, TypeError) as error:
        return fail(f"unreadable report {report_path}: {error}")
    print(f"equivalence: {verdict}, exit {result.returncode}, {points} points compared, "
          f"{registers[0]} against {registers[1]} state elements, {wall:.0f} s")
    if result.returncode != 0 or verdict != "EQUIVALENT":
        return fail(f"{verdict} (exit {result.returncode}): {report.get('why') or report.get('claim', '')}")
    for assumption in report.get("assumes", []):
        print(f"equivalence: assumes {assumption}")
    print("equivalence: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
