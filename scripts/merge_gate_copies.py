#!/usr/bin/env python3
"""Merge split clock gates back into their gate"""

import argparse
import re
import sys

GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
COPY_NAME = re.compile(r"(.+)_copy\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\n?", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"merge_gate_copies: FAIL, {message}")


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins, match.span())
    return instances


# Follow a net back through buffers and inverters to the net that a port or another cell drives
def source(net, drivers, instances):
    seen = set()
    inverted = False
    while net in drivers and net not in seen:
        seen.add(net)
        cell, pins, _ = instances[drivers[net]]
        if not BUFFER_CELL.match(cell):
            break
        inverted ^= "_inv_" in cell
        net = pins["A"]
    return net, inverted


def main():
    parser = argparse.ArgumentParser(description="Merge the copies of each split clock gate into the gate.")
    parser.add_argument("netlist", nargs="?", help="gate-level Verilog; default: standard input")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read() if arguments.netlist else sys.stdin.read()

    instances = read_instances(text)
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name

    # Check that each copy gates the same clock by the same enables as its gate
    renamed = {}
    removed = []
    for name, (cell, pins, span) in instances.items():
        match = COPY_NAME.match(name)
        if not GATE_CELL.match(cell) or not match:
            continue
        gate = match.group(1)
        if gate not in instances or not GATE_CELL.match(instances[gate][0]):
            fail(f"{name} has no gate {gate}")
        gate_pins = instances[gate][1]
        for pin in ("CLK", "GATE", "SCE"):
            copy_source = source(pins[pin], drivers, instances)
            gate_source = source(gate_pins[pin], drivers, instances)
            if copy_source != gate_source:
                fail(f"{pin} of {name} comes from {copy_source[0]}{' inverted' * copy_source[1]}, "
                     f"and of {gate} from {gate_source[0]}{' inverted' * gate_source[1]}")
        renamed[pins["GCLK"]] = gate_pins["GCLK"]
        removed.append(span)

    # Drop the copies and hang their loads on the gate's output
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        if net not in renamed:
            return match.group(0)
        new = renamed[net]
        return f".{match.group(1)}({new}{' ' if new.startswith(chr(92)) else ''})"

    text = PIN.sub(rename, text)
    sys.stdout.write(text)
    print(f"merge_gate_copies: {len(removed)} copies merged into their gates", file=sys.stderr)


if __name__ == "__main__":
    main()
