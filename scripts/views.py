#!/usr/bin/env python3
"""Hand-off view checks and tables"""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLY_USES = {"POWER", "GROUND"}


def read_lef(path):
    """Read the pins and obstructions of the one macro in an abstract."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    section = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obstructions"].add(layer)
        elif key == "RECT" and section == "pin":
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif key == "END" and section == "obs":
            section = None
        elif key == "END" and section == "pin" and len(words) > 1:
            section = None
    return macro


def check_lef(args):
    macro = read_lef(args.lef)
    faults = []
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
    for name, pin in macro["pins"].items():
        allowed = [SUPPLY_LAYER] if name in supplies else SIGNAL_LAYERS
        layers = {shape[0] for shape in pin["shapes"]}
        if not layers:
            faults.append(f"pin {name} has no shape")
        for layer in sorted(layers - set(allowed)):
            faults.append(f"pin {name} lies on {layer}")
    if not supplies:
        faults.append("no supply pins")
    if macro["obstructions"] != set(SIGNAL_LAYERS):
        faults.append("obstructions on " + ", ".join(sorted(macro["obstructions"])) + ", not on Metal1 to Metal5 alone")
    signal_layers = sorted({shape[0] for pin in signals.values() for shape in pin["shapes"]})
    print(f"check-lef: {args.lef}: {len(signals)} signal pins on {', '.join(signal_layers)}, "
          f"supply pins {', '.join(sorted(supplies))}, obstructions on {', '.join(sorted(macro['obstructions']))}")
    for fault in faults:
        print(f"check-lef: FAIL {fault}")
    if faults:
        return 1
    print("check-lef: PASS")
    return 0


def check_sdc(args):
    text = Path(args.sdc).read_text()
    faults = []
    lines = text.splitlines()
    for number, line in enumerate(lines, 1):
        if re.match(r"\s*source\b", line):
            faults.append(f"line {number} sources a file")
        call = re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", line)
        if call:
            faults.append(f"line {number} calls {call.group(1)}")
        if re.match(r"set_driving_cell\b", line) and "-library" in line:
            faults.append(f"line {number} names a library")
        if re.match(r"set_(input|output)_delay\b", line) and "-reference_pin" not in line:
            faults.append(f"line {number} has a port delay without a reference pin")
    delays = sum(1 for line in lines if re.match(r"set_(input|output)_delay\b", line))
    if not any(line.startswith("create_clock") for line in lines):
        faults.append("no clock")
    if delays == 0:
        faults.append("no port delay")
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", text)))
    print(f"check-sdc: {args.sdc}: {delays} port delays, reference pins {', '.join(references) or 'none'}")
    for fault in faults[:20]:
        print(f"check-sdc: FAIL {fault}")
    if len(faults) > 20:
        print(f"check-sdc: FAIL and {len(faults) - 20} more")
    if faults:
        return 1
    print("check-sdc: PASS")
    return 0


def edge_of(shape, size):
    """Name the die edge that a pin shape touches and its centre along that edge."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    if x0 <= 0.0:
        return "West", (y0 + y1) / 2
    if x1 >= width:
        return "East", (y0 + y1) / 2
    if y0 <= 0.0:
        return "South", (x0 + x1) / 2
    if y1 >= height:
        return "North", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def pin_groups(macro):
    """Group the signal pins by port, each bit with its edge, layer and position."""
    groups = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        shape = pin["shapes"][0]
        edge, position = edge_of(shape, macro["size"])
        groups.setdefault(port, []).append((bit, edge, shape[0], position))
    return groups


def pins_table(args):
    macros = [read_lef(path) for path in args.lef]
    first = macros[0]
    for path, macro in zip(args.lef[1:], macros[1:]):
        if macro["size"] != first["size"] or macro["pins"] != first["pins"]:
            print(f"pins: {path} differs from {args.lef[0]} in its size or pins", file=sys.stderr)
            return 1
    print(f"pins: {len(args.lef)} abstracts with the same {len(first['pins'])} pins", file=sys.stderr)

    rows = []
    edge_order = {"West": 0, "South": 1, "East": 2, "North": 3, "inside": 4}
    for port, bits in pin_groups(first).items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        edges = {entry[1] for entry in bits}
        layers = {entry[2] for entry in bits}
        positions = [entry[3] for entry in bits]
        if len(bits) == 1:
            name = f"``{port}``"
            place = f"{positions[0]:.2f}"
            spacing = ""
        else:
            name = f"``{port}[{bits[-1][0]}:{bits[0][0]}]``"
            steps = [b - a for a, b in zip(positions, positions[1:])]
            order = "up" if all(step > 0 for step in steps) else "down" if all(step < 0 for step in steps) else "mixed"
            place = f"{positions[0]:.2f} to {positions[-1]:.2f}"
            if order == "mixed":
                place += ", not in bit order"
            low, high = min(abs(step) for step in steps), max(abs(step) for step in steps)
            spacing = f"{low:.2f}" if abs(high - low) < 0.005 else f"{low:.2f} to {high:.2f}"
        edge = "/".join(sorted(edges, key=edge_order.get))
        rows.append((edge_order[sorted(edges, key=edge_order.get)[0]], min(positions), name, edge,
                     "/".join(sorted(layers)), place, spacing))
    rows.sort()
    table = [("Port", "Edge", "Layer", "Position (um), bit 0 first", "Spacing (um)")] + [row[2:] for row in rows]
    print_table(table)

    print()
    supply_rows = [("Pin", "Layer", "Straps", "Width (um)", "First and last centre x (um)", "Pitch (um)")]
    height = first["size"][1]
    for name, pin in sorted(first["pins"].items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        straps = sorted({(x0, x1) for layer, x0, y0, x1, y1 in pin["shapes"] if y0 <= 0.0 and y1 >= height})
        centres = [(x0 + x1) / 2 for x0, x1 in straps]
        widths = {round(x1 - x0, 3) for x0, x1 in straps}
        steps = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
        layers = {shape[0] for shape in pin["shapes"]}
        supply_rows.append((f"``{name}``", "/".join(sorted(layers)), str(len(straps)),
                            "/".join(f"{width:g}" for width in sorted(widths)),
                            f"{centres[0]:.2f}, {centres[-1]:.2f}", "/".join(f"{step:g}" for step in sorted(steps))))
    print_table(supply_rows)
    return 0


def clock_paths(path):
    """Read the earliest and latest clock insertion of each clock pin from a timing view."""
    text = Path(path).read_text()
    found = {}
    pins = list(re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
    for pin_match, following in zip(pins, pins[1:] + [None]):
        body = text[pin_match.end():following.start() if following else len(text)]
        for timing in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;(.*?)cell_rise\([^)]*\)\s*\{\s*"
                                  r'values\s*\(\s*"([^"]*)"', body, re.S):
            values = [float(value) for value in timing.group(3).split(",")]
            found.setdefault(pin_match.group(1), {})[timing.group(1)] = values[0]
    return found


def clocks_table(args):
    rows = [("Revision", "Corner", "Clock", "Earliest (ns)", "Latest (ns)")]
    for path in args.lib:
        path = Path(path)
        revision = path.parent.name
        corner = path.stem.rsplit("_", 1)[-1]
        paths = clock_paths(path)
        if not paths:
            print(f"clocks: {path} has no clock tree paths", file=sys.stderr)
            return 1
        for clock, times in sorted(paths.items()):
            if set(times) != {"min", "max"}:
                print(f"clocks: {path} lacks a bound for {clock}", file=sys.stderr)
                return 1
            rows.append((revision, corner, f"``{clock}``", f"{times['min']:.3f}", f"{times['max']:.3f}"))
    print_table(rows)
    return 0


def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
    print(rule)
    for row in rows[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("check-lef", help="check the layers of an abstract's pins and obstructions")
    command.add_argument("lef")
    command.set_defaults(run=check_lef)
    command = commands.add_parser("check-sdc", help="check that written constraints stand alone")
    command.add_argument("sdc")
    command.set_defaults(run=check_sdc)
    command = commands.add_parser("pins", help="print the pin table of one or more equal abstracts")
    command.add_argument("lef", nargs="+")
    command.set_defaults(run=pins_table)
    command = commands.add_parser("clocks", help="print the clock insertion of timing views")
    command.add_argument("lib", nargs="+")
    command.set_defaults(run=clocks_table)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
