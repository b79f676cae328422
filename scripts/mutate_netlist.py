#!/usr/bin/env python3
"""Swap one inverter of a netlist for a buffer."""

import argparse
import re
import sys

INVERTER = re.compile(r"^(\s*)INV(x\d+)_ASAP7_75t_(R|L|SL)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
SYNTHESIS_NAME = re.compile(r"^(\\\S+/)?_\d+_ ?$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("output", help="the copy with one gate changed")
    parser.add_argument("--instance", help="the inverter to swap; default: the first one that synthesis named")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        lines = stream.readlines()
    print(f"mutate: read {len(lines)} lines of {args.netlist}")

    # Find the inverter
    target = None
    for number, line in enumerate(lines):
        match = INVERTER.match(line)
        if not match:
            continue
        name = match.group(5).strip()
        if args.instance is not None:
            if name == args.instance:
                target = number
                break
        elif SYNTHESIS_NAME.match(match.group(5)):
            target = number
            break
    if target is None:
        wanted = args.instance if args.instance is not None else "an inverter named by synthesis"
        print(f"mutate: FAIL no {wanted} in {args.netlist}", file=sys.stderr)
        return 1

    # Swap it for the buffer of the same threshold; both have pins A and Y
    match = INVERTER.match(lines[target])
    indent, _, threshold, space, name, opening = match.groups()
    lines[target] = f"{indent}BUFx2_ASAP7_75t_{threshold}{space}{name}{opening}" + lines[target][match.end():]
    print(f"mutate: line {target + 1}, {name.strip()} is now BUFx2_ASAP7_75t_{threshold}")

    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"mutate: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
