#!/usr/bin/env python3
"""Copy of a DEF with one component moved one site east"""

import argparse
import re
import sys

PLACEMENT = re.compile(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))")
NOT_MOVED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--component", help="the component to move (default: the first placed logic cell)")
    args = parser.parse_args()

    # Read the layout
    print(f"move_component: reading {args.input}", flush=True)
    try:
        with open(args.input) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"move_component: FAIL: cannot read {args.input}: {error}")

    # Find the site width
    step = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["ROW"] and "STEP" in fields:
            step = int(fields[fields.index("STEP") + 1])
            break
    if not step:
        sys.exit(f"move_component: FAIL: {args.input} has no ROW with a STEP")

    # Move the component
    section = False
    statement = []
    moved = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section = True
        elif text == "END COMPONENTS":
            break
        elif section and (statement or text.startswith("- ")):
            statement.append(number)
            if not text.endswith(";"):
                continue
            fields = lines[statement[0]].split()
            name, master = fields[1], fields[2] if len(fields) > 2 else ""
            if (name == args.component) if args.component else not NOT_MOVED.match(master):
                moved = (name, master, statement)
                break
            statement = []
    if moved is None:
        sys.exit(f"move_component: FAIL: no component {args.component or 'to move'} in {args.input}")
    name, master, statement = moved
    for index in statement:
        placed = PLACEMENT.search(lines[index])
        if placed:
            x = int(placed.group(2))
            lines[index] = (lines[index][:placed.start()] + placed.group(1) + str(x + step) + placed.group(3)
                            + lines[index][placed.end():])
            print(f"move_component: moved {name} ({master}) from x {x} to {x + step}", flush=True)
            break
    else:
        sys.exit(f"move_component: FAIL: {name} is not placed")

    # Write the copy
    try:
        with open(args.output, "w") as handle:
            handle.writelines(lines)
    except OSError as error:
        sys.exit(f"move_component: FAIL: cannot write {args.output}: {error}")
    print(f"move_component: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
