#!/usr/bin/env python3
"""Hold a routed stage's summary to a clean route and met timing."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOP = "hogfish_cmr"

# Sign-off items that a fault of the flow's own summary stands for
ROUTING_ITEM = f"{TOP}:routing:rules"
SLACK_ITEMS = {"setup": "setup/func/{corner}", "hold": "hold/func/{corner}"}


def read_pending(path):
    keys = []
    if path is None:
        return keys
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            keys.append(fields[0])
    return keys


def listed(item, pending):
    return [key for key in pending if fnmatch.fnmatchcase(item, key)]


def count(text, pattern, what, faults):
    match = re.search(pattern, text)
    if not match:
        faults.append(f"no {what} in the summary")
        return None
    return match.groups()


def check(text, pending=()):
    faults = []
    excused = []

    # Router and wiring
    counts = count(text, r"router violations (\d+), wiring faults (\d+)", "router violation count", faults)
    if counts:
        violations, wiring = (int(value) for value in counts)
        if violations:
            keys = listed(ROUTING_ITEM, pending)
            (excused if keys else faults).append(f"{violations} router violations" + (f" (pending {keys[0]})" if keys else ""))
        if wiring:
            faults.append(f"{wiring} wiring faults")

    # Nets and supplies
    counts = count(text, r"unrouted nets (\d+), loose supply pins (\d+), unjoined supply nets (\d+)",
                   "net and supply counts", faults)
    if counts:
        unrouted, loose, unjoined = (int(value) for value in counts)
        if unrouted:
            faults.append(f"{unrouted} unrouted nets")
        if loose:
            faults.append(f"{loose} supply pins off their nets")
        if unjoined:
            faults.append(f"{unjoined} supply nets not joined to their grid")

    # Constraints
    counts = count(text, r"unconstrained endpoints (\S+)", "unconstrained endpoint count", faults)
    if counts:
        if not counts[0].isdigit():
            faults.append(f"unconstrained endpoint count unread ({counts[0]})")
        elif int(counts[0]):
            faults.append(f"{counts[0]} unconstrained endpoints")

    # Slack at both corners
    corners = re.findall(r"^(\w+): setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps; hold WNS (-?[\d.]+) ps", text, re.MULTILINE)
    if not corners:
        faults.append("no slack lines in the summary")
    for corner, setup, _, hold in corners:
        print(f"check_route: {corner} setup WNS {setup} ps, hold WNS {hold} ps")
        for kind, slack in (("setup", float(setup)), ("hold", float(hold))):
            if slack >= 0:
                continue
            item = f"{TOP}:slack:" + SLACK_ITEMS[kind].format(corner=corner.upper())
            keys = listed(item, pending)
            message = f"{kind} missed at {corner} by {-slack} ps"
            if keys:
                excused.append(f"{message} (pending {keys[0]})")
            else:
                faults.append(message)
    return faults, excused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--pending", help="signoff/pending; a fault whose sign-off item it lists is reported, not failed")
    args = parser.parse_args()
    path = Path(args.summary)
    print(f"check_route: reading {path}")
    faults, excused = check(path.read_text(), read_pending(args.pending))
    for note in excused:
        print(f"check_route: LISTED {note}")
    for fault in faults:
        print(f"check_route: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_route: PASS")


if __name__ == "__main__":
    main()
