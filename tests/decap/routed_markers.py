#!/usr/bin/env python3
# Metal1 markers of a routed layout by the cells they touch

import argparse
import bisect
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from decap_report import read_markers

# A marker touches a cell whose outline comes this close, in um
REACH = 0.01


def cell_sizes(lef_paths):
    """Return the width and height of every macro in the LEF files."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_components(def_path):
    """Return the placed cells of a DEF by row, each as (x, master, name), and the DEF units."""
    rows = collections.defaultdict(list)
    units = None
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    unread = []
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.search(line)
                if match:
                    name, master, x, y = match.groups()
                    rows[int(y)].append((int(x), master, name))
                elif line.strip():
                    unread.append(line.strip())
    if units is None or not rows or unread:
        sys.exit(f"routed_markers: FAIL, no units, no placed cells or unread lines {unread[:2]} in {def_path}")
    for cells in rows.values():
        cells.sort()
    return rows, units


def via1_landings(tech_lef):
    """Return the x extent of the Metal1 landing of every Via1 of the technology LEF, in um."""
    landings = {}
    with open(tech_lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^VIA\s+(Via1\w*).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        match = re.search(r"LAYER\s+Metal1\s*;\s*RECT\s+(-?[\d.]+)\s+-?[\d.]+\s+(-?[\d.]+)", body)
        if match:
            landings[name] = (float(match.group(1)), float(match.group(2)))
    if not landings:
        sys.exit(f"routed_markers: FAIL, no Via1 in {tech_lef}")
    return landings


def read_vias(def_path, names):
    """Return (x, y, via) for every Via1 of the signal routes of a DEF."""
    vias = []
    pattern = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+(Via1\w*)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and "Via1" in line:
                for x, y, via in pattern.findall(line):
                    if via not in names:
                        sys.exit(f"routed_markers: FAIL, {via} is not a Via1 of the technology LEF")
                    vias.append((int(x), int(y), via))
    return vias


def main():
    parser = argparse.ArgumentParser(description="Count Metal1 markers by the cells that they touch")
    parser.add_argument("lyrdb")
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("--control", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), required=True,
                        help="box of the overlapping control pair, in um")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    markers = read_markers(args.lyrdb)
    rows, units = read_components(args.def_path)
    missing = sorted({master for cells in rows.values() for _, master, _ in cells if master not in sizes})
    if missing:
        sys.exit(f"routed_markers: FAIL, no LEF size for {missing[:5]}")

    # Keep the macros apart from the rows of standard cells
    height = 3.78 * units
    macros = []
    for row_y in list(rows):
        for x, master, name in rows[row_y]:
            width, tall = sizes[master]
            if tall > 3.78:
                macros.append((x, row_y, x + width * units, row_y + tall * units, master))
        rows[row_y] = [cell for cell in rows[row_y] if sizes[cell[1]][1] <= 3.78]
    row_ys = sorted(row_y for row_y in rows if rows[row_y])

    # Measure how close each Via1 landing comes to a side edge of its cell
    landings = via1_landings(args.tech_lef)
    vias = read_vias(args.def_path, landings)
    margins = []
    for x, y, via in vias:
        index = bisect.bisect_right(row_ys, y) - 1
        cells = rows[row_ys[index]] if index >= 0 and y < row_ys[index] + height else []
        position = bisect.bisect_right(cells, (x, "~")) - 1
        if position < 0 or x > cells[position][0] + sizes[cells[position][1]][0] * units:
            sys.exit(f"routed_markers: FAIL, the {via} at ({x / units}, {y / units}) lies on no cell")
        left, master, name = cells[position]
        reach_left, reach_right = (extent * units for extent in landings[via])
        margin = min(x + reach_left - left, left + sizes[master][0] * units - x - reach_right) / units
        margins.append((margin, master.removeprefix("sg13g2_"), x / units, y / units))
    margins.sort()
    closest = [entry for entry in margins if entry[0] == margins[0][0]]
    masters = ", ".join(f"{master} {count}" for master, count in
                        collections.Counter(entry[1] for entry in closest).most_common())
    print(f"routed_markers: {len(vias)} Via1 landings, the closest {margins[0][0]:.3f} um inside a side edge "
          f"of its cell ({masters}), such as ({closest[0][2]:.3f}, {closest[0][3]:.3f})")
    on_fill = [entry for entry in margins if entry[1].startswith(("decap", "fill"))]
    if on_fill:
        sys.exit(f"routed_markers: FAIL, {len(on_fill)} Via1 landings lie on decap or fill cells, such as {on_fill[0]}")
    print(f"routed_markers: {len(markers)} markers, {sum(map(len, rows.values()))} placed cells")

    # Set the control pair's markers apart
    left, bottom, right, top = args.control
    control = collections.Counter(marker[0] for marker in markers
                                  if marker[1] >= left and marker[3] <= right and marker[2] >= bottom and marker[4] <= top)
    if not control["M1.b"]:
        sys.exit("routed_markers: FAIL, the overlapping control pair shows no M1.b, so M1.b was not checked")
    print("routed_markers: control pair flagged as it must be: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(control.items())))
    markers = [marker for marker in markers
               if not (marker[1] >= left and marker[3] <= right and marker[2] >= bottom and marker[4] <= top)]

    # Find the cells around each marker
    groups = collections.Counter()
    examples = collections.defaultdict(list)
    for rule, x0, y0, x1, y1 in markers:
        low, high = (x0 - REACH) * units, (x1 + REACH) * units
        touched = set()
        start = bisect.bisect_left(row_ys, (y0 - REACH) * units - height)
        for row_y in row_ys[start:]:
            if row_y > (y1 + REACH) * units:
                break
            if row_y + height < (y0 - REACH) * units:
                continue
            cells = rows[row_y]
            index = max(bisect.bisect_left(cells, (int(low) - 20 * units,)), 0)
            for x, master, name in cells[index:]:
                if x > high:
                    break
                if x + sizes[master][0] * units >= low:
                    touched.add(master.removeprefix("sg13g2_"))
        for left, bottom, right, top, master in macros:
            if left <= high and right >= low and bottom <= (y1 + REACH) * units and top >= (y0 - REACH) * units:
                touched.add(master)
        decap = sorted(master for master in touched if master.startswith("decap"))
        others = sorted(master for master in touched if not master.startswith("decap"))
        if decap:
            key = (rule, " ".join(decap), " ".join(others) or "(none)")
        else:
            key = (rule, "no decap", " ".join(others) or "(none)")
        groups[key] += 1
        if len(examples[key]) < args.examples:
            examples[key].append(f"({x0:.3f}, {y0:.3f})")

    # Print the groups, most frequent first
    print(f"{'rule':<20}{'count':>7}  {'decap':<18}{'other cells':<40}examples")
    for (rule, decap, others), count in groups.most_common():
        print(f"{rule:<20}{count:>7}  {decap:<18}{others:<40}{' '.join(examples[rule, decap, others])}")
    with_decap = sum(count for (_, decap, _), count in groups.items() if decap != "no decap")
    print(f"routed_markers: {with_decap} of {len(markers)} markers outside the control touch a decap cell")


if __name__ == "__main__":
    main()
