#!/usr/bin/env python3
"""Move the wires above the change's top layer of each kept net into special wiring of that net.

A kept net only gains pins in the polarity change. The router routes anew every net with a wire above
its top layer, so the kept nets' upper wires are handed to it as special wiring, which it leaves alone,
and their lower wires stay ordinary wires that it extends to the new pins.
"""
import argparse
import json
import re
import sys

UPPER_LAYERS = {"Metal4", "Metal5", "TopMetal1", "TopMetal2"}
UPPER_VIAS = ("Via3", "Via4", "TopVia1", "TopVia2")
WIDTHS = {"Metal4": 200, "Metal5": 200, "TopMetal1": 1640, "TopMetal2": 2000}


def is_upper(statement):
    """Tell whether one routing statement of a net lies above Metal3."""
    words = statement.replace(";", " ").split()
    if len(words) < 2 or words[0] not in ("+", "NEW"):
        sys.exit(f"hold_upper: cannot read '{statement.strip()}'")
    layer = words[2] if words[0] == "+" else words[1]
    vias = [w for w in words if re.match(r"^(Via|TopVia)\d", w)]
    if vias:
        return vias[0].startswith(UPPER_VIAS)
    return layer in UPPER_LAYERS


def special(statement):
    """Write an ordinary routing statement as special wiring, with the layer's width or zero for a via."""
    words = statement.replace(";", " ").split()
    body = words[2:] if words[0] == "+" else words[1:]
    layer = body[0]
    is_via = any(re.match(r"^(Via|TopVia)\d", w) for w in body)
    width = 0 if is_via else WIDTHS[layer]
    return f"      NEW {layer} {width} {' '.join(body[1:])}\n"


def entry_spans(lines, section):
    """Find a section's entries as (name, first line, line after the last)."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{section} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"hold_upper: no {section} section")
    spans = []
    index = start + 1
    while not lines[index].startswith(f"END {section}"):
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"hold_upper: unreadable line {index + 1}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        spans.append((match.group(1), first, index + 1))
        index += 1
    return start, index, spans


def split_entry(entry):
    """Split a net's entry into its header line and its routing statements."""
    header = entry[0].rstrip("\n")
    statements = [line for line in entry[1:]]
    closing = header.endswith(";")
    if statements:
        statements[-1] = statements[-1].rstrip().rstrip(";").rstrip() + "\n"
    return header, statements, closing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed base layout")
    parser.add_argument("--changes", required=True, help="change file of the spare mapping")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    change = json.load(open(arguments.changes))
    kept = {e["name"] for e in change["rerouted_nets"] if isinstance(e, dict) and e.get("keep")}
    escaped = {re.sub(r"([\[\]])", r"\\\1", name) for name in kept}
    lines = open(arguments.def_path).readlines()

    # Split the kept nets' routing
    _, _, spans = entry_spans(lines, "NETS")
    replaced = {}
    held = []
    for name, first, last in spans:
        if name not in kept and name not in escaped:
            continue
        header, statements, _ = split_entry(lines[first:last])
        lower = [s for s in statements if not is_upper(s)]
        upper = [s for s in statements if is_upper(s)]
        if not upper:
            sys.exit(f"hold_upper: the kept net {name} has no wire above Metal3")
        # The lower wires are fixed, so the router extends them to the new pins but moves none of them,
        # and the upper wires still meet them where they did.
        if lower:
            lower[0] = re.sub(r"^\s*(NEW|\+ ROUTED) ", "      + FIXED ", lower[0])
            entry = [header + "\n"] + lower[:-1] + [lower[-1].rstrip("\n") + " ;\n"]
        else:
            entry = [header + " ;\n"]
        replaced[first] = (last, entry)
        special_lines = [special(s) for s in upper]
        special_lines[0] = special_lines[0].replace("      NEW ", "      + ROUTED ", 1)
        held.append([f"    - {name}\n"] + special_lines[:-1] + [special_lines[-1].rstrip("\n") + " ;\n"])
        print(f"hold_upper: {name} keeps {len(lower)} wires on Metal1 to Metal3, {len(upper)} above are held")
    missing = kept - {n.replace("\\", "") for n in [s[0] for s in spans if s[1] in replaced]}
    if missing:
        sys.exit(f"hold_upper: kept nets missing from the layout: {sorted(missing)}")

    # Write the layout with the kept nets' upper wires as special wiring
    special_start, special_end, _ = entry_spans(lines, "SPECIALNETS")
    output = []
    index = 0
    while index < len(lines):
        if index == special_start:
            count = int(lines[index].split()[1]) + len(held)
            output.append(f"SPECIALNETS {count} ;\n")
        elif index == special_end:
            for entry in held:
                output.extend(entry)
            output.append(lines[index])
        elif index in replaced:
            last, entry = replaced[index]
            output.extend(entry)
            index = last
            continue
        else:
            output.append(lines[index])
        index += 1
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"hold_upper: {len(held)} kept nets written to {arguments.out}")


if __name__ == "__main__":
    main()
