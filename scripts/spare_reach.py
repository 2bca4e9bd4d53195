#!/usr/bin/env python3
# Reach of the spare buffers

import argparse
import math
import os
import re
import sys

BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_8"]
LAYERS = ["Metal2", "Metal3"]


def fail(message):
    sys.exit(f"spare_reach: FAIL, {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    text = read_text(path)
    settings = {}
    for name in ["electrical_margin", "spare_south_pitch"]:
        match = re.search(rf"^set {name} ([\d.]+)\s*$", text, re.M)
        if not match:
            fail(f"no value of {name} in {path}")
        settings[name] = float(match.group(1))
    match = re.search(r"^set layer_rc \[dict create((?:[^\]]*))\]", text, re.M)
    if not match:
        fail(f"no layer_rc in {path}")
    layers = dict((layer, (float(r), float(c))) for layer, r, c in
                  re.findall(r"(\w+) \{([\d.eE+-]+) ([\d.eE+-]+)\}", match.group(1)))
    for layer in LAYERS:
        if layer not in layers:
            fail(f"no {layer} in layer_rc of {path}")
    settings["layer_rc"] = layers
    return settings


def group(text, kind, name):
    """Body of the first Liberty group `kind (name) { ... }` in text"""
    match = re.search(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth:
        if index >= len(text):
            fail(f"unbalanced braces in {kind} ({name})")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index - 1]


def attribute(text, name, where):
    match = re.search(rf"\b{name}\s*:\s*\"?([\d.eE+-]+)\"?\s*;", text)
    if not match:
        fail(f"no {name} in {where}")
    return float(match.group(1))


def numbers(text):
    return [float(value) for value in re.findall(r"[-\d.eE+]+", text)]


def read_table(text, kind, where):
    match = re.search(rf"\b{kind}\s*\([^)]*\)\s*\{{\s*index_1\s*\(\"([^\"]+)\"\);\s*"
                      rf"index_2\s*\(\"([^\"]+)\"\);\s*values\s*\(([^;]+)\);", text)
    if not match:
        fail(f"no {kind} table in {where}")
    slews = numbers(match.group(1))
    loads = numbers(match.group(2))
    values = numbers(match.group(3).replace("\\", " ").replace('"', " ").replace(",", " "))
    if len(values) != len(slews) * len(loads):
        fail(f"{kind} table of {where} has {len(values)} values for {len(slews)} x {len(loads)}")
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


def interpolate(axis, value):
    """Index and weight of the segment of axis around value, extended past its ends"""
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def look_up(table, slew, load):
    slews, loads, rows = table
    row, row_weight = interpolate(slews, slew)
    column, column_weight = interpolate(loads, load)
    low = rows[row][column] + column_weight * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + column_weight * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + row_weight * (high - low)


def read_buffer(library, name):
    cell = group(library, "cell", name)
    if cell is None:
        fail(f"no cell {name} in the Liberty file")
    output = group(cell, "pin", "X")
    data = group(cell, "pin", "A")
    if output is None or data is None:
        fail(f"no pins X and A in {name}")
    capacitances = [attribute(data, "capacitance", f"{name}/A")]
    for edge in ["rise", "fall"]:
        match = re.search(rf"\b{edge}_capacitance\s*:\s*([\d.eE+-]+)", data)
        if match:
            capacitances.append(float(match.group(1)))
    return {
        "input_capacitance": max(capacitances),
        "max_transition": attribute(data, "max_transition", f"{name}/A"),
        "max_capacitance": attribute(output, "max_capacitance", f"{name}/X"),
        "tables": [read_table(output, kind, f"{name}/X") for kind in ["rise_transition", "fall_transition"]],
    }


def far_slew(driver, load, rc, length, input_slew, factor):
    """Driver slew, wire Elmore delay and far-end slew of one wire, in ns"""
    resistance, capacitance = rc
    total = capacitance * length + load["input_capacitance"]
    near = max(look_up(table, input_slew, total) for table in driver["tables"])
    elmore = resistance * length * (capacitance * length / 2 + load["input_capacitance"])
    return near, elmore, math.hypot(near, factor * elmore)


def reach(driver, load, rc, input_slew, factor, slew_limit, cap_limit):
    """Longest wire within the slew and load limits, to 1 um"""
    def fits(length):
        total = rc[1] * length + load["input_capacitance"]
        return total <= cap_limit and far_slew(driver, load, rc, length, input_slew, factor)[2] <= slew_limit

    short, long = 0.0, 1.0
    while fits(long):
        short, long = long, long * 2
        if long > 1e6:
            fail("no limit binds below 1 m of wire")
    while long - short > 1.0:
        middle = (short + long) / 2
        if fits(middle):
            short = middle
        else:
            long = middle
    cap_length = (cap_limit - load["input_capacitance"]) / rc[1]
    return math.floor(short), "load" if cap_length <= long else "slew"


def main():
    parser = argparse.ArgumentParser(description="Reach of the spare buffers on Metal2 and Metal3")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--pitch", type=float, help="pitch to judge in um, the south band's by default")
    args = parser.parse_args()

    # Read the flow's layers and margin
    settings = read_settings(args.settings)
    margin = settings["electrical_margin"] / 100
    pitch = args.pitch if args.pitch is not None else settings["spare_south_pitch"]
    print(f"spare_reach: {args.settings}: electrical margin {settings['electrical_margin']:.0f}%, "
          f"south pitch {settings['spare_south_pitch']:.0f} um")
    for layer in LAYERS:
        resistance, capacitance = settings["layer_rc"][layer]
        print(f"spare_reach: {layer}: {resistance * 1000:.3f} Ohm/um, {capacitance * 1000:.4f} fF/um")

    # Read the buffers and the slew thresholds
    library = read_text(args.liberty)
    if attribute(library, "slew_derate_from_library", "the Liberty file") != 1:
        fail("slew_derate_from_library is not 1, and the tables would need scaling")
    lower = attribute(library, "slew_lower_threshold_pct_rise", "the Liberty file")
    upper = attribute(library, "slew_upper_threshold_pct_rise", "the Liberty file")
    factor = math.log((100 - lower) / (100 - upper))
    buffers = {name: read_buffer(library, name) for name in BUFFERS}
    print(f"spare_reach: {os.path.basename(args.liberty)}: slew measured {lower:.0f} to {upper:.0f}%, "
          f"wire slew {factor:.3f} x Elmore")
    for name, cell in buffers.items():
        print(f"spare_reach: {name}: input {cell['input_capacitance'] * 1000:.2f} fF, "
              f"max_transition {cell['max_transition']:.4f} ns, max_capacitance {cell['max_capacitance']:.3f} pF")

    # Find each reach, with the larger spare buffer as load
    # The driver's input is taken at the derated limit, the worst slew that a repaired net may
    # hand it, so the reach holds anywhere in a chain of spares.
    load_name = max(buffers, key=lambda name: buffers[name]["input_capacitance"])
    load = buffers[load_name]
    slew_limit = load["max_transition"] * (1 - margin)
    print(f"spare_reach: load {load_name}, slew limit {load['max_transition']:.4f} ns less "
          f"{settings['electrical_margin']:.0f}% = {slew_limit:.3f} ns")
    print(f"spare_reach: {'driver':<13} {'layer':<7} {'load limit':>10} {'reach':>8}  {'bound':<5}  "
          f"at {pitch:.0f} um: driver, wire, far-end slew")
    shortest = None
    for name, driver in buffers.items():
        cap_limit = driver["max_capacitance"] * (1 - margin)
        for layer in LAYERS:
            rc = settings["layer_rc"][layer]
            length, bound = reach(driver, load, rc, slew_limit, factor, slew_limit, cap_limit)
            near, elmore, far = far_slew(driver, load, rc, pitch, slew_limit, factor)
            print(f"spare_reach: {name:<13} {layer:<7} {cap_limit:>7.3f} pF {length:>5} um  {bound:<5}  "
                  f"{near:.3f} ns, {elmore:.3f} ns, {far:.3f} ns")
            if shortest is None or length < shortest[0]:
                shortest = (length, name, layer)

    # Judge the pitch against the shortest reach
    length, name, layer = shortest
    if pitch > length:
        fail(f"a pitch of {pitch:.0f} um is beyond the shortest reach, {length} um of {layer} from {name}")
    print(f"spare_reach: PASS, a pitch of {pitch:.0f} um lies within the shortest reach, "
          f"{length} um of {layer} from {name} ({length / pitch:.1f} pitches)")


if __name__ == "__main__":
    main()
