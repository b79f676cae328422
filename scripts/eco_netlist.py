#!/usr/bin/env python3
"""Routed netlist with a functional ECO's patch in.

Reads the routed netlist that the layout database wrote and the patch of
scripts/eco_cones.py, and writes the routed netlist with the patch's cells
and registers added and its endpoint pins moved. New registers are written as
plain flops clocked from the clock port; the layout script chains and clocks
them.
"""

import argparse
import json
import re
import sys
from pathlib import Path

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUS_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"eco_netlist: FAIL {message}")
    return 1


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def reference(name, vectors):
    """Write a net name as the netlist declares it."""
    bit = BUS_BIT.match(name)
    if SIMPLE_NAME.match(name) or (bit and bit.group(1) in vectors):
        return name
    return f"\\{name} "


def patch_netlist(lines, patch, top_clock):
    # Find the module's body, its vectors and its instances
    vectors = set()
    instances = {}
    end_line = None
    last_wire = None
    current = None
    for index, line in enumerate(lines):
        declared = re.match(r"^\s*(?:input|output|inout|wire)\s+\[\d+:\d+\]\s+(\S+)\s*;", line)
        if declared:
            vectors.add(declared.group(1))
        if re.match(r"^\s*wire\s", line):
            last_wire = index
        start = INSTANCE_START.match(line)
        if start and start.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            current = unescape(start.group(2))
            instances[current] = [index]
        elif current is not None:
            instances[current].append(index)
        if current is not None and line.rstrip().endswith(");"):
            current = None
        if line.strip() == "endmodule":
            end_line = index
    if end_line is None or last_wire is None:
        raise ValueError("no module body with wires")

    def net_text(netref):
        if "existing" in netref:
            return reference(netref["existing"], vectors)
        return reference(netref["new"], vectors)

    # Move the endpoint pins
    moved = 0
    for connection in patch.get("connections", []):
        name, pin = connection["instance"], connection["pin"]
        if name not in instances:
            raise ValueError(f"no instance {name}")
        found = False
        for index in instances[name]:
            pattern = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
            if pattern.search(lines[index]):
                lines[index] = pattern.sub(lambda match: f".{pin}({net_text(connection['net'])})", lines[index], count=1)
                found = True
                break
        if not found:
            raise ValueError(f"instance {name} has no pin {pin} connected")
        moved += 1
    if patch.get("ports"):
        raise ValueError("the patch moves output ports, which this script does not write")

    # Declare the new nets
    new_nets = set()
    for cell in patch.get("cells", []):
        for value in cell["pins"].values():
            if isinstance(value, str):
                new_nets.add(value)
            elif "new" in value:
                new_nets.add(value["new"])
    for register in patch.get("new_registers", []):
        new_nets.add(register["qn"])
        if "new" in register["d"]:
            new_nets.add(register["d"]["new"])
    declarations = [f" wire {reference(net, vectors)};\n" for net in sorted(new_nets)]

    # Write the new cells and registers
    added = []
    for cell in patch.get("cells", []):
        pins = []
        for pin, value in sorted(cell["pins"].items()):
            text = reference(value, vectors) if isinstance(value, str) else net_text(value)
            pins.append(f".{pin}({text})")
        added.append(f" {cell['master']} {reference(cell['name'], vectors)} ({', '.join(pins)});\n")
    for register in patch.get("new_registers", []):
        if register.get("clock_root") != top_clock:
            raise ValueError(f"new register {register['name']} is clocked from {register.get('clock_root')},"
                             f" not from {top_clock}")
        added.append(f" {register['master']} {reference(register['name'], vectors)} (.CLK({top_clock}), "
                     f".D({net_text(register['d'])}), .QN({reference(register['qn'], vectors)}));\n")

    lines[end_line:end_line] = added
    lines[last_wire + 1:last_wire + 1] = declarations
    return moved, len(declarations), len(patch.get("cells", [])), len(patch.get("new_registers", []))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist")
    parser.add_argument("--patch", required=True, help="patch JSON of scripts/eco_cones.py")
    parser.add_argument("--out", required=True, help="patched netlist")
    parser.add_argument("--clock", default="clk", help="clock port of the new registers")
    args = parser.parse_args()

    try:
        lines = Path(args.start).read_text().splitlines(keepends=True)
        patch = json.loads(Path(args.patch).read_text())
    except (OSError, ValueError) as error:
        return fail(str(error))
    try:
        moved, nets, cells, registers = patch_netlist(lines, patch, args.clock)
    except (KeyError, ValueError) as error:
        return fail(str(error))
    Path(args.out).write_text("".join(lines))
    print(f"eco_netlist: {cells} cells and {registers} registers added, {moved} pins moved, {nets} nets declared,"
          f" written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
