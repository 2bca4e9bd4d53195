#!/usr/bin/env python3
"""Splice the routes of the changed nets into the open layout of the polarity change."""

import argparse
import re
import sys


def net_entries(lines, path):
    """Find the NETS section and the line span of each net in it."""
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"splice: no NETS section in {path}")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"splice: unreadable line {index + 1} of {path}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice: net {match.group(1)} of {path} has no end")
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--open", required=True, help="layout with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch layout with the changed nets routed")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(arguments.open) as handle:
        open_lines = handle.readlines()
    with open(arguments.routed) as handle:
        routed_lines = handle.readlines()
    _, _, open_entries = net_entries(open_lines, arguments.open)
    _, _, routed_entries = net_entries(routed_lines, arguments.routed)

    # Escape the names as the DEF writer does
    wanted = {}
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name) if "\\" not in name else name
        key = escaped if escaped in open_entries else name
        if key not in open_entries or key not in routed_entries:
            sys.exit(f"splice: net {name} is missing from one of the layouts")
        wanted[key] = routed_entries[key]

    # Replace each changed net's entry, and check that it now carries wires
    output = []
    replaced = 0
    index = 0
    spans = {span[0]: (name, span[1]) for name, span in open_entries.items() if name in wanted}
    while index < len(open_lines):
        if index in spans:
            name, stop = spans[index]
            first, last = wanted[name]
            entry = routed_lines[first:last]
            if not any("ROUTED" in line for line in entry):
                sys.exit(f"splice: net {name} has no route in {arguments.routed}")
            output.extend(entry)
            replaced += 1
            index = stop
        else:
            output.append(open_lines[index])
            index += 1
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: {replaced} routed nets written into {arguments.out}")


if __name__ == "__main__":
    main()
