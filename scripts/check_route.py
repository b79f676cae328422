#!/usr/bin/env python3
"""Hold a routed stage's summary to a clean route and met timing."""

import re
import sys
from pathlib import Path


def check(text):
    faults = []
    counts = re.search(r"router violations (\d+), wiring faults (\d+)", text)
    if not counts:
        return ["no router violation count in the summary"]
    if int(counts[1]):
        faults.append(f"{counts[1]} router violations")
    if int(counts[2]):
        faults.append(f"{counts[2]} wiring faults")
    corners = re.findall(r"^(\w+): setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps; hold WNS (-?[\d.]+) ps", text, re.MULTILINE)
    if not corners:
        faults.append("no slack lines in the summary")
    for corner, setup, _, hold in corners:
        print(f"check_route: {corner} setup WNS {setup} ps, hold WNS {hold} ps")
        if float(setup) < 0:
            faults.append(f"setup missed at {corner} by {-float(setup)} ps")
        if float(hold) < 0:
            faults.append(f"hold missed at {corner} by {-float(hold)} ps")
    return faults


def main():
    path = Path(sys.argv[1])
    print(f"check_route: reading {path}")
    faults = check(path.read_text())
    for fault in faults:
        print(f"check_route: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_route: PASS")


if __name__ == "__main__":
    main()
