#!/usr/bin/env python3
"""Functional ECO patch from named endpoints.

Copies the new netlist's fan-in cone of each named endpoint, and of every
register that the start netlist lacks, down to registers, ports and macros,
which are taken from the start netlist by name. With --reuse, a net of a cone
that scripts/eco_cones.py matches to a start net (by signature, proved where
the cone is small enough) is taken from the start netlist and its cone is not
copied, so that control nets keep the layout's buffering. Endpoints outside
the list keep their logic, whatever the synthesis made of it this time. The
endpoint list comes from the RTL change, and the equivalence check of the ECO
netlist with the patched RTL proves the patch whole.

The patch is written in the format of scripts/eco_cones.py, whose netlist and
Liberty readers it uses.
"""

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import DEFAULT_CLOCKS, EcoError, Model, Sweep, read_liberty, read_netlist  # noqa: E402

TIE_CELLS = {"0": ("TIELOx1_ASAP7_75t_R", "L"), "1": ("TIEHIx1_ASAP7_75t_R", "H")}


def say(text):
    print(f"eco_copy_cones: {text}", flush=True)


def read_endpoints(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            try:
                patterns.append(re.compile(line))
            except re.error as error:
                raise EcoError(f"{path}: {line}: {error}")
    if not patterns:
        raise EcoError(f"{path} names no endpoint")
    return patterns


class Copier:
    def __init__(self, start, new, library, prefix, sweep=None, new_logic=()):
        self.start, self.new, self.library = start, new, library
        self.prefix = prefix
        self.sweep = sweep
        self.new_logic = new_logic
        self.reused = set()
        self.memo = {}
        self.cells = []
        self.copied = {}
        self.ties = {}
        self.net_count = 0
        self.new_registers = {}
        self.start_names = set(start.names)

    def new_net(self):
        self.net_count += 1
        name = f"{self.prefix}_net_{self.net_count}"
        if name in self.start_names:
            raise EcoError(f"new net name {name} is taken in the start netlist")
        return name

    def new_instance(self):
        name = f"{self.prefix}_{len(self.cells) + 1}"
        if name in self.start.by_name:
            raise EcoError(f"new instance name {name} is taken in the start netlist")
        return name

    def start_pin_net(self, name, pin):
        position = self.start.by_name.get(name)
        if position is None:
            raise EcoError(f"{name} is not in the start netlist")
        number = self.start.instances[position][2].get(pin)
        if number is None:
            raise EcoError(f"{name}/{pin} is not connected in the start netlist")
        return {"existing": self.start.names[number]}

    def source(self, number):
        """Reference of a new netlist net that needs no copy, or None."""
        driver = self.new.drivers[number]
        if driver is None:
            raise EcoError(f"net {self.new.names[number]} of the new netlist is undriven")
        if driver[0] == "const":
            if driver[1] not in self.ties:
                master, pin = TIE_CELLS[driver[1]]
                output = self.new_net()
                self.cells.append({"name": self.new_instance(), "master": master, "pins": {pin: output}})
                self.ties[driver[1]] = {"new": output}
            return self.ties[driver[1]]
        if driver[0] == "port":
            number = self.start.inputs.get(driver[1])
            if number is None:
                raise EcoError(f"port {driver[1]} is not an input of the start netlist")
            return {"existing": self.start.names[number]}
        name, master, _ = self.new.instances[driver[1]]
        kind = self.library[master].kind
        if kind == "logic":
            if self.sweep is not None and number in self.new_logic:
                found = self.sweep.match(number)
                if found is not None:
                    self.reused.add(found)
                    return {"existing": self.start.names[found]}
            return None
        if kind == "register" and name in self.new_registers:
            return {"new": self.new_registers[name]}
        return self.start_pin_net(name, driver[2])

    def resolve(self, root):
        stack = [root]
        while stack:
            number = stack[-1]
            if number in self.memo:
                stack.pop()
                continue
            found = self.source(number)
            if found is not None:
                self.memo[number] = found
                stack.pop()
                continue
            position = self.new.drivers[number][1]
            _, master, pins = self.new.instances[position]
            cell = self.library[master]
            missing = [pins[pin] for pin in cell.inputs if pins.get(pin) is not None and pins[pin] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if position not in self.copied:
                record = {"name": self.new_instance(), "master": master, "pins": {}}
                for pin in cell.inputs:
                    if pins.get(pin) is not None:
                        record["pins"][pin] = self.memo[pins[pin]]
                outputs = {}
                for pin in cell.outputs:
                    if pins.get(pin) is not None:
                        outputs[pins[pin]] = self.new_net()
                        record["pins"][pin] = outputs[pins[pin]]
                self.cells.append(record)
                self.copied[position] = outputs
                for other, net_name in outputs.items():
                    self.memo[other] = {"new": net_name}
            stack.pop()
        return self.memo[root]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed flat netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--endpoints", required=True,
                        help="file of INSTANCE/PIN regular expressions, one a line, of the endpoints whose logic changed")
    parser.add_argument("--top", default="hogfish_cmr")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--clock", default="clk", help="clock port of the new registers")
    parser.add_argument("--reuse", action="store_true", help="take matched nets from the start netlist")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the match, with --reuse")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch JSON")
    args = parser.parse_args()
    began = time.time()

    try:
        library = read_liberty(args.liberty)
        patterns = read_endpoints(args.endpoints)
        start = read_netlist(args.start, args.top, library)
        say(f"start {args.start}: {len(start.instances)} cells ({time.time() - began:.1f} s)")
        new = read_netlist(args.new, args.top, library)
        say(f"new {args.new}: {len(new.instances)} cells ({time.time() - began:.1f} s)")

        # Match the new netlist's nets to the start netlist's
        sweep = None
        new_logic = ()
        if args.reuse:
            start_model = Model(start, library, list(DEFAULT_CLOCKS))
            new_model = Model(new, library, list(DEFAULT_CLOCKS))
            sweep = Sweep(start_model, new_model, args.seed, args.patterns)
            new_logic = new_model.logic
            say(f"matched nets: {sweep.counts} ({time.time() - began:.1f} s)")

        # Find the new registers and the named endpoints
        copier = Copier(start, new, library, args.prefix, sweep, new_logic)
        registers = []
        for name, master, pins in new.instances:
            if library[master].kind == "register" and name not in start.by_name:
                if "QN" not in pins or "D" not in pins:
                    raise EcoError(f"new register {name} ({master}) has no D or QN")
                copier.new_registers[name] = copier.new_net()
                registers.append((name, master, pins))
        endpoints = []
        matched = {pattern: 0 for pattern in patterns}
        for name, master, pins in new.instances:
            cell = library[master]
            if cell.kind == "logic" or name in copier.new_registers:
                continue
            for pin in cell.inputs:
                key = f"{name}/{pin}"
                hits = [pattern for pattern in patterns if pattern.fullmatch(key)]
                if not hits or pins.get(pin) is None:
                    continue
                for pattern in hits:
                    matched[pattern] += 1
                endpoints.append((name, pin, pins[pin]))
        unmatched = [pattern for pattern, count in matched.items() if count == 0]
        if unmatched:
            raise EcoError("patterns that match no endpoint: " + ", ".join(pattern.pattern for pattern in unmatched))
        say(f"{len(endpoints)} named endpoints, {len(registers)} new registers")

        # Copy the cones
        connections = []
        for name, pin, number in endpoints:
            copier.start_pin_net(name, pin)
            connections.append({"instance": name, "pin": pin, "net": copier.resolve(number)})
        new_registers = []
        for name, master, pins in registers:
            clock = pins.get("CLK")
            clock_root = new.names[clock] if clock is not None else None
            new_registers.append({"name": name, "master": master, "d": copier.resolve(pins["D"]),
                                  "qn": copier.new_registers[name], "clock_root": clock_root})
            if clock_root != args.clock:
                raise EcoError(f"new register {name} is clocked by {clock_root}, not by {args.clock}")
    except (EcoError, OSError) as error:
        say(f"FAIL {error}")
        return 1

    logic_cells = sum(1 for cell in copier.cells if cell["master"] not in {master for master, _ in TIE_CELLS.values()})
    figures = {"cone_cells": logic_cells, "copied_cells": len(copier.cells), "new_registers": len(new_registers),
               "changed_endpoints": len(connections), "reused_nets": len(copier.reused)}
    patch = {"changed_endpoints": [{"instance": name, "pin": pin} for name, pin, _ in endpoints],
             "new_registers": new_registers, "cells": copier.cells, "connections": connections, "ports": [],
             "figures": figures}
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    say(f"patch: {len(connections)} endpoints, {len(new_registers)} new registers, {logic_cells} logic cells"
        f" and {len(copier.cells) - logic_cells} tie cells copied, {len(copier.reused)} start nets reused"
        f" ({time.time() - began:.1f} s)")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
