#!/usr/bin/env python3
"""Cell counts and area by unit"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import UNITS, SKIPPED_MASTERS, read_def, read_lef_sizes  # noqa: E402

# Cells that the flow adds, counted apart from the units they serve
ADDED = [
    ("spare cells", re.compile(r"spare_")),
    ("clock tree", re.compile(r"clkbuf_|clkload\d|sram_clock_")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(load_slew|fanout|max_cap|input|output|rebuffer|split|wire)\d+$")),
    ("antenna diodes", re.compile(r"ANTENNA_")),
]
TIE_MASTERS = re.compile(r"sg13g2_tie(hi|lo)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    design, units, die, components, unplaced = read_def(args.def_file)
    if unplaced:
        sys.exit(f"cell_table: FAIL, {unplaced} unplaced components in {args.def_file}")
    unit_patterns = [(name, re.compile(pattern)) for name, _, pattern in UNITS[:-2]]
    rows = {name: [0, 0.0] for name, _ in unit_patterns}
    rows.update({name: [0, 0.0] for name, _ in ADDED})
    rows.update({"ties": [0, 0.0], "top-level logic": [0, 0.0]})
    for name, master, *_ in components:
        if master in blocks or SKIPPED_MASTERS.match(master):
            continue
        if master not in sizes:
            sys.exit(f"cell_table: FAIL, no LEF size for {master}")
        width, height = sizes[master]
        if TIE_MASTERS.match(master) and not name.startswith("spare_"):
            row = "ties"
        else:
            row = next((label for label, pattern in ADDED if pattern.match(name)), None)
            if row is None:
                row = next((label for label, pattern in unit_patterns if pattern.match(name)), "top-level logic")
        rows[row][0] += 1
        rows[row][1] += width * height

    # Print the table
    order = [name for name, _ in unit_patterns] + ["top-level logic", "ties"] + [name for name, _ in ADDED]
    total = [sum(rows[name][0] for name in order), sum(rows[name][1] for name in order)]
    width = max(len(name) for name in order + ["Unit"])
    rule = f"{'=' * width}  {'=' * 6}  {'=' * 9}"
    print(rule)
    print(f"{'Unit':<{width}}  {'Cells':>6}  {'Area um2':>9}")
    print(rule)
    for name in order + ["total"]:
        count, area = total if name == "total" else rows[name]
        print(f"{name:<{width}}  {count:>6,}  {area:>9,.0f}")
    print(rule)


if __name__ == "__main__":
    main()
