#!/usr/bin/env python3
# Placement picture by unit

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in legend order
UNITS = [
    ("sample_input", "#1f77b4", r"sample_input\."),
    ("patterns", "#ff7f0e", r"patterns\[\d+\]\."),
    ("ranges", "#2ca02c", r"ranges\[\d+\]\."),
    ("counters", "#d62728", r"counters\[\d+\]\."),
    ("trigger_sequencer", "#9467bd", r"trigger_sequencer\."),
    ("record_builder", "#8c564b", r"record_builder\."),
    ("record_packer", "#e377c2", r"record_packer\."),
    ("ring_controller", "#17becf", r"ring_controller\."),
    ("stripes", "#bcbd22", r"stripes\[\d+\]\."),
    ("command_fifo", "#393b79", r"command_fifo\."),
    ("readout_fifo", "#9ecae1", r"readout_fifo\."),
    ("command_decoder", "#ff9896", r"command_decoder\."),
    ("readout_engine", "#98df8a", r"readout_engine\."),
    ("memory_test", "#c5b0d5", r"memory_test\."),
    ("trigger_output", "#000000", r"trigger_output\."),
    ("synchronizers", "#e6ab02", r"\w+_synchronizer\."),
    ("top-level logic", "#636363", r"_\d+_$|scan_out_"),
    ("buffers and ties", "#aaaaaa",
     r"(load_slew|fanout|max_cap|input|output|hold|rebuffer|split|wire)\d+$|clkbuf_|clkload\d|"
     r"sram_clock_|ANTENNA_"),
]
# Spare cells and their ties are drawn apart, after the units
SPARES = ("spare cells", "#ff0000", r"spare_")
UNASSIGNED = ("unassigned", "#ff00ff")

# Tie cells and diodes carry the name of the unit they serve, but are drawn with the buffers.
SHARED_MASTERS = re.compile(r"sg13g2_(tiehi|tielo|antenna\w*)$")
SKIPPED_MASTERS = re.compile(r"sg13g2_(fill|decap)_\d+$")

# A unit of a few cells would vanish at this scale, so each of its cells is drawn at least this wide.
SMALL_UNIT_CELLS = 20
SMALL_UNIT_MARK = 14.0


def fail(message):
    sys.exit(f"unit_picture: FAIL, {message}")


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, blocks


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    units = None
    design = None
    die = None
    components = []
    unplaced = 0
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement)
            statement = ""
            if not match:
                fail(f"unparsed component in {path}: {line.strip()}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if not place:
                unplaced += 1
                continue
            components.append((name.replace("\\", ""), master, int(place[1]), int(place[2]), place[3]))
    if design is None or units is None or die is None or not inside:
        fail(f"{path} lacks its design name, units, die area or components")
    return design, units, die, components, unplaced


def classify(name, master, patterns):
    if name.startswith("spare_"):
        return len(patterns) - 1
    if SHARED_MASTERS.match(master):
        return len(UNITS) - 1
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            return index
    return len(patterns)


def text_at(text, height, x, y):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / generator.dheight())
    return region.transformed(db.Trans(db.Vector(round(x * 1000), round(y * 1000))))


def text_width(text, height):
    return text_at(text, height, 0.0, 0.0).bbox().width() / 1000


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once for each")
    parser.add_argument("--title", default=None)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Read the views and layout
    sizes, blocks = read_lef_sizes(args.lef)
    design, units, die, components, unplaced = read_def(args.def_file)
    print(f"unit_picture: {len(components)} placed components in {args.def_file}, {unplaced} unplaced")
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")

    # Sort cells into units
    drawn = UNITS + [SPARES]
    patterns = [re.compile(pattern) for _, _, pattern in drawn]
    groups = [[] for _ in range(len(drawn) + 1)]
    macros = []
    skipped = 0
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x / units, y / units, x / units + width, y / units + height)
        if master in blocks:
            macros.append((name, box))
        elif SKIPPED_MASTERS.match(master):
            skipped += 1
        else:
            groups[classify(name, master, patterns)].append((name, box))
    for (label, _, _), members in zip(drawn + [UNASSIGNED + ("",)], groups):
        if members:
            print(f"unit_picture: {label:<20} {len(members):>7} cells")
    print(f"unit_picture: {len(macros)} macros outlined, {skipped} fill and decap cells left out")
    if groups[-1]:
        examples = ", ".join(name for name, _ in groups[-1][:5])
        print(f"unit_picture: warning, {len(groups[-1])} cells match no unit, such as {examples}")

    # Draw each unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    entries = [(label, colour) for label, colour, _ in drawn] + [UNASSIGNED]
    layers = []
    for index, ((_, colour), members) in enumerate(zip(entries, groups)):
        layer = layout.layer(index + 1, 0)
        layers.append((layer, colour, False))
        shapes = top.shapes(layer)
        small = 0 < len(members) < SMALL_UNIT_CELLS
        for _, box in members:
            if small:
                box = box.enlarged(max(0.0, (SMALL_UNIT_MARK - box.width()) / 2),
                                   max(0.0, (SMALL_UNIT_MARK - box.height()) / 2))
            shapes.insert(box)

    # Outline die and macros
    die_box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)
    layers += [(outline, "#202020", True), (labels, "#404040", False)]
    top.shapes(outline).insert(die_box)
    label_height = die_box.height() / 60
    for name, box in macros:
        top.shapes(outline).insert(box)
        top.shapes(labels).insert(text_at(re.sub(r"(\.memory)?\.macro$", "", name), label_height,
                                          box.left + label_height, box.bottom + label_height))

    # Place the legend
    margin = die_box.height() / 40
    legend_width = die_box.width() * 0.3
    frame_width = die_box.width() + legend_width + 3 * margin
    frame_height = frame_width / 2
    frame = db.DBox(die_box.left - margin, die_box.bottom - (frame_height - die_box.height()) / 2,
                    die_box.left - margin + frame_width, die_box.bottom + (frame_height + die_box.height()) / 2)
    shown = [(index, f"{label} ({len(groups[index])})") for index, (label, _) in enumerate(entries) if groups[index]]
    step = min((frame.height() - 4 * margin) / (len(shown) + 2), die_box.height() / 14)
    swatch = step * 0.6
    left = die_box.right + 2 * margin
    title = args.title or f"{design} {os.path.basename(args.def_file)}"

    # Fit the legend text
    room = frame.right - margin - left - 1.5 * swatch
    size = min(swatch * 0.8, room * swatch / max(text_width(text, swatch) for _, text in shown + [(0, title)]))

    # Draw the legend
    row = frame.top - 2 * margin
    top.shapes(labels).insert(text_at(title, size, left, row - swatch))
    row -= 1.5 * step
    for index, text in shown + [(None, "SRAM macro")]:
        layer = outline if index is None else layers[index][0]
        top.shapes(layer).insert(db.DBox(left, row - swatch, left + swatch, row))
        top.shapes(labels).insert(text_at(text, size, left + 1.5 * swatch, row - (swatch + size) / 2))
        row -= step

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, colour, hollow in layers:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        rgb = int(colour[1:], 16)
        node.fill_color = rgb
        node.frame_color = rgb
        node.dither_pattern = 1 if hollow else 0
        node.width = 2 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = args.width // 2
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, frame, False)
    if not os.path.isfile(args.png):
        fail(f"no image written to {args.png}")
    print(f"unit_picture: wrote {args.png}, {args.width} x {height}, {os.path.getsize(args.png) // 1024} kB")


if __name__ == "__main__":
    main()
