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


def upper_statements(entry):
    """Routing statements of a net's entry that lie above Metal3."""
    found = []
    for line in entry[1:]:
        words = line.replace(";", " ").split()
        if not words or words[0] not in ("+", "NEW"):
            continue
        layer = words[2] if words[0] == "+" else words[1]
        vias = [w for w in words if re.match(r"^(Via|TopVia)\d", w)]
        upper = vias[0].startswith(("Via3", "Via4", "TopVia")) if vias else layer in ("Metal4", "Metal5", "TopMetal1")
        if upper:
            body = " ".join(words[2:] if words[0] == "+" else words[1:])
            found.append(f"      NEW {body}\n")
    return found


def with_upper_wires(routed, base, name):
    """Add a kept net's base wires above Metal3, which the router held apart, back to its routes."""
    upper = upper_statements(base)
    if not upper:
        sys.exit(f"splice: the kept net {name} has no wires above Metal3 in the base")
    last = routed[-1].rstrip()
    if not last.endswith(";"):
        sys.exit(f"splice: the route of {name} does not end its entry")
    head = routed[:-1] + ([last[:-1].rstrip() + "\n"] if last[:-1].strip() else [])
    return head + upper[:-1] + [upper[-1].rstrip("\n") + " ;\n"]


def without_special(lines, kept):
    """Drop the kept nets' entries from the special nets, where the router read their upper wires."""
    if not kept:
        return lines
    start = next(i for i, line in enumerate(lines) if re.match(r"^SPECIALNETS \d+ ;", line))
    output = lines[:start]
    index = start + 1
    dropped = 0
    body = []
    while not lines[index].startswith("END SPECIALNETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entry = lines[first:index + 1]
        match = re.match(r"^\s*- (\S+)", entry[0])
        if match and match.group(1) in kept:
            dropped += 1
        else:
            body.extend(entry)
        index += 1
    count = int(lines[start].split()[1]) - dropped
    if dropped != len(kept):
        sys.exit(f"splice: {dropped} of {len(kept)} kept nets found among the special nets")
    return output + [f"SPECIALNETS {count} ;\n"] + body + lines[index:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--open", required=True, help="layout with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch layout with the changed nets routed")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--kept", help="file with the names of the changed nets that keep their base wires")
    parser.add_argument("--base", help="routed base layout, for the kept nets' wires above Metal3")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    kept = set()
    if arguments.kept:
        with open(arguments.kept) as handle:
            kept = {line.strip() for line in handle if line.strip()}
    if kept and not arguments.base:
        sys.exit("splice: kept nets need the routed base layout")
    with open(arguments.open) as handle:
        open_lines = handle.readlines()
    with open(arguments.routed) as handle:
        routed_lines = handle.readlines()
    _, _, open_entries = net_entries(open_lines, arguments.open)
    base_entries = {}
    if kept:
        with open(arguments.base) as handle:
            base_lines = handle.readlines()
        _, _, spans = net_entries(base_lines, arguments.base)
        for name in kept:
            key = re.sub(r"([\[\]])", r"\\\1", name) if "\\" not in name else name
            key = key if key in spans else name
            if key not in spans:
                sys.exit(f"splice: kept net {name} is missing from {arguments.base}")
            first, last = spans[key]
            base_entries[key] = base_lines[first:last]
    _, _, routed_entries = net_entries(routed_lines, arguments.routed)

    # Escape the names as the DEF writer does
    wanted = {}
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name) if "\\" not in name else name
        key = escaped if escaped in open_entries else name
        if key not in open_entries or key not in routed_entries:
            sys.exit(f"splice: net {name} is missing from one of the layouts")
        wanted[key] = routed_entries[key]
        if name in kept:
            kept.discard(name)
            kept.add(key)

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
            # A net left with one pin, such as a tie whose load moved to a spare, needs no wire.
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry[0]))
            if not any("ROUTED" in line for line in entry) and pins > 1:
                sys.exit(f"splice: net {name} has no route in {arguments.routed}")
            if name in kept:
                entry = with_upper_wires(entry, base_entries[name], name)
            output.extend(entry)
            replaced += 1
            index = stop
        else:
            output.append(open_lines[index])
            index += 1
    output = without_special(output, kept)
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"splice: {replaced} routed nets written into {arguments.out}")


if __name__ == "__main__":
    main()
