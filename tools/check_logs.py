#!/usr/bin/env python3
"""Constraint warnings in the router's stage logs"""

import re
import sys
from pathlib import Path

# The router names an SDC object that matches nothing, or a command that then
# does nothing, in these warnings; the stage goes on regardless.
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")


def scan(paths):
    hits = []
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for number, line in enumerate(text.splitlines(), 1):
            if UNMATCHED.search(line):
                hits.append(f"{path}:{number}: {line.strip()}")
    return hits


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("check_logs: no logs given")
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        sys.exit(f"check_logs: FAIL, no log {', '.join(missing)}")
    print(f"check_logs: reading {len(paths)} stage logs")
    hits = scan(paths)
    for hit in hits:
        print(f"check_logs: {hit}")
    if hits:
        sys.exit(f"check_logs: FAIL, {len(hits)} constraints match nothing")
    print("check_logs: PASS, every constraint matched")


if __name__ == "__main__":
    main()
