#!/usr/bin/env python3
"""Copy of a DEF with one spare cluster taken out."""

import argparse
import re
import sys


def connection_end(tokens):
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        index += 4
    return index


def rewrite_net(block, removed):
    """The net's lines without the removed cells' pins, or None when nothing else is left on it."""
    head = 1
    while head < len(block) and block[head].lstrip().startswith("("):
        head += 1
    tokens = " ".join(line.strip() for line in block[:head]).split()
    end = connection_end(tokens[2:]) + 2
    pairs = [tokens[index:index + 4] for index in range(2, end, 4)]
    kept = [pair for pair in pairs if pair[1] not in removed]
    if len(kept) == len(pairs):
        return block, False
    if not kept:
        return None, True
    indent = block[0][:len(block[0]) - len(block[0].lstrip())]
    line = indent + " ".join(tokens[:2] + [token for pair in kept for token in pair] + tokens[end:]) + "\n"
    return [line] + block[head:], True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--cluster", type=int, required=True)
    args = parser.parse_args()
    member = re.compile(r"^spare_0*" + str(args.cluster) + r"_\w+$" if args.cluster else r"^spare_0+_\w+$")

    # Read the layout
    print(f"drop_cluster: reading {args.input}", flush=True)
    try:
        with open(args.input) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"drop_cluster: FAIL: cannot read {args.input}: {error}")

    # Drop the cluster's components
    removed = set()
    output = []
    section = None
    for line in lines:
        text = line.strip()
        if section is None and text.startswith("COMPONENTS "):
            section = "COMPONENTS"
            header = len(output)
        elif text == "END COMPONENTS":
            section = None
        elif section == "COMPONENTS" and text.startswith("- "):
            name = text.split()[1]
            if member.match(name):
                if not text.endswith(";"):
                    sys.exit(f"drop_cluster: FAIL: component {name} spans lines, which this copy does not handle")
                removed.add(name)
                continue
        output.append(line)
    if not removed:
        sys.exit(f"drop_cluster: FAIL: no component of cluster {args.cluster} in {args.input}")
    declared = int(output[header].split()[1])
    output[header] = f"COMPONENTS {declared - len(removed)} ;\n"
    print(f"drop_cluster: removed {len(removed)} components of cluster {args.cluster}", flush=True)

    # Take their pins off the nets, and drop the nets left with none
    lines, output = output, []
    section = None
    block = []
    dropped = rewired = 0

    def flush():
        nonlocal dropped, rewired
        if not block:
            return
        kept, changed = rewrite_net(block, removed)
        if kept is None:
            dropped += 1
        else:
            output.extend(kept)
            rewired += changed
        block.clear()

    for line in lines:
        text = line.strip()
        if section is None and re.match(r"^(SPECIALNETS|NETS) \d+ ;$", text):
            section = text.split()[0]
            header = len(output)
            dropped_before = dropped
            output.append(line)
            continue
        if section is not None and text == f"END {section}":
            flush()
            declared = int(output[header].split()[1])
            output[header] = f"{section} {declared - (dropped - dropped_before)} ;\n"
            section = None
            output.append(line)
            continue
        if section is None or (not block and not text.startswith("- ")):
            output.append(line)
        elif text.startswith("- "):
            flush()
            block.append(line)
        else:
            block.append(line)
    print(f"drop_cluster: dropped {dropped} nets, took the cluster's pins off {rewired} more", flush=True)

    # Write the copy
    try:
        with open(args.output, "w") as handle:
            handle.writelines(output)
    except OSError as error:
        sys.exit(f"drop_cluster: FAIL: cannot write {args.output}: {error}")
    print(f"drop_cluster: wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
