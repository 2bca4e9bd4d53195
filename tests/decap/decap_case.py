#!/usr/bin/env python3
# Decap abutment case

import argparse
import csv
import os
import re
import sys

DECAPS = ["sg13g2_decap_4", "sg13g2_decap_8"]

# Every master of the routed design, and the fill cells
NEIGHBOURS = """
    decap_4 decap_8 fill_1 fill_2 fill_4 fill_8 antennanp
    a21o_1 a21o_2 a21oi_1 a21oi_2 a221oi_1 a22oi_1 and2_1 and2_2 and3_1 and3_2 and4_1 and4_2
    buf_1 buf_16 buf_2 buf_4 buf_8 dfrbpq_1 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1 inv_1 inv_2 inv_4 inv_8
    mux2_1 mux2_2 nand2_1 nand2_2 nand2b_1 nand2b_2 nand3_1 nand3b_1 nand4_1 nor2_1 nor2_2
    nor2b_1 nor2b_2 nor3_1 nor3_2 nor4_1 nor4_2 o21ai_1 or2_1 or2_2 or3_1 or3_2 or4_1
    sdfrbpq_1 sdfrbpq_2 slgcp_1 tiehi tielo xnor2_1 xor2_1
""".split()

SITE = 0.48
ROW_HEIGHT = 3.78
GAP = 2.88
MARGIN = 4.8
UNITS = 1000

# The control pushes one decap 0.10 um into the next, which brings their Metal1 to 0.16 um apart.
CONTROL_OVERLAP = 0.10


def cell_widths(lef_path):
    """Return the width of every macro in a LEF file."""
    widths = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            match = re.match(r"MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s+SIZE\s+([\d.]+)\s+BY", line)
            if match and name:
                widths[name] = float(match.group(1))
    return widths


def segments_of(neighbour):
    """Return the segments of one row: the cell alone, then between two of each decap."""
    yield "alone", [neighbour]
    for decap in DECAPS:
        yield decap.removeprefix("sg13g2_"), [decap, neighbour, decap]


def main():
    parser = argparse.ArgumentParser(description="Write the decap abutment case as DEF")
    parser.add_argument("--lef", required=True, help="the kit's cell LEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--segments", required=True, help="CSV of the placed segments and joints")
    args = parser.parse_args()

    widths = cell_widths(args.lef)
    neighbours = [f"sg13g2_{name}" for name in NEIGHBOURS]
    missing = [name for name in neighbours if name not in widths]
    if missing:
        sys.exit(f"decap_case: FAIL, no LEF macro for {missing}")

    # Lay out the rows
    # Rows alternate N and FS as in the core, because two unflipped rows leave too narrow a PWell
    # between their NWells and fail rule NW.b1.
    rows = []
    for neighbour in neighbours:
        rows += [(neighbour, list(segments_of(neighbour)))] * 2
    for decap in DECAPS:
        rows += [(decap, [("alone", [decap])])] * 2
    rows.append(("control", [("overlap", DECAPS[:1] * 2)]))
    orientations = ["FS" if index % 2 else "N" for index in range(len(rows))]

    components = []
    segments = []
    row_width = 0.0
    for index, (neighbour, row_segments) in enumerate(rows):
        orientation = orientations[index]
        y = MARGIN + index * ROW_HEIGHT
        x = MARGIN
        for kind, cells in row_segments:
            start = x
            joints = []
            for position, master in enumerate(cells):
                if position:
                    joints.append((round(x, 3), cells[position - 1], master))
                name = f"r{index}_{kind}_{position}"
                components.append((name, master, x, y, orientation))
                x += widths[master]
                if neighbour == "control" and position == 0:
                    x -= CONTROL_OVERLAP
            segments.append({
                "row": index, "neighbour": neighbour, "orientation": orientation, "segment": kind,
                "x0": round(start, 3), "x1": round(x, 3), "y0": round(y, 3),
                "y1": round(y + ROW_HEIGHT, 3),
                "joints": " ".join(f"{joint}:{left}:{right}" for joint, left, right in joints),
            })
            x = round((x + GAP) / SITE) * SITE
        row_width = max(row_width, x)

    # Write the DEF
    die_x = round((row_width + MARGIN) * UNITS)
    die_y = round((2 * MARGIN + len(rows) * ROW_HEIGHT) * UNITS)
    sites = int((row_width - MARGIN) / SITE)
    with open(args.def_path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN decap_case ;\n")
        out.write(f"UNITS DISTANCE MICRONS {UNITS} ;\nDIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;\n")
        for index, orientation in enumerate(orientations):
            y = round((MARGIN + index * ROW_HEIGHT) * UNITS)
            out.write(f"ROW row_{index} CoreSite {round(MARGIN * UNITS)} {y} {orientation} "
                      f"DO {sites} BY 1 STEP {round(SITE * UNITS)} 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, orientation in components:
            out.write(f"- {name} {master} + PLACED ( {round(x * UNITS)} {round(y * UNITS)} ) {orientation} ;\n")
        out.write("END COMPONENTS\nEND DESIGN\n")

    with open(args.segments, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=list(segments[0]))
        writer.writeheader()
        writer.writerows(segments)

    joints = sum(len(segment["joints"].split()) for segment in segments)
    print(f"decap_case: {len(rows)} rows, {len(segments)} segments, {joints} joints, "
          f"{len(components)} cells, die {die_x / UNITS:.2f} x {die_y / UNITS:.2f} um")
    print(f"decap_case: written {os.path.basename(args.def_path)} and {os.path.basename(args.segments)}")


if __name__ == "__main__":
    main()
