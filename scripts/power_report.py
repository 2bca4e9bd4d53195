#!/usr/bin/env python3
# Power by group, unit and held register

import argparse
import json
import math
import os
import re
import sys
import textwrap

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^\s(){}]+\s*)?\)")
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)

SRAM = re.compile(r"RM_IHPSG13")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)_")
SMALL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# Spare cells and their ties are named by the spare stage (spare_<island>_<cell>_<index>, spare_tie_<index>)
SPARE = re.compile(r"spare_")

GROUPS = [
    ("registers", "Registers"),
    ("clock_tree", "Clock tree buffers"),
    ("clock_gates", "Clock gates"),
    ("logic", "Logic, repair and hold buffers"),
    ("sram", "SRAM macros"),
    ("spares", "Spare cells"),
    ("small", "Fill, decap, antenna and tie cells"),
]


def fail(message):
    sys.exit(f"power_report: FAIL, {message}")


def note(message):
    print(f"power_report: {message}", file=sys.stderr)


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    return path


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 else "top"


def register_of(name):
    local = re.split(r"[./]", name, maxsplit=1)[1] if unit_of(name) != "top" else name
    local = re.sub(r"\$.*$", "", local)
    return re.sub(r"(\[\d+\])+$", "", local)


def read_power(path):
    rows = {}
    with open(need_file(path, "power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError("expected six fields")
                figures = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in figures):
                    raise ValueError("figure not finite")
            except ValueError as error:
                fail(f"unparsed row at {path}:{number}: {error}: {line.strip()!r}")
            if fields[0] in rows:
                fail(f"instance {fields[0]} twice in {path}")
            rows[fields[0]] = (fields[1], figures)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_activity(path):
    activity = {}
    with open(need_file(path, "activity file")) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed activity at {path}:{number}: {line.strip()!r}")
            name = re.sub(r"\\(.)", r"\1", match[1])
            try:
                activity[name] = (float(match[2]), float(match[3]))
            except ValueError:
                fail(f"unparsed activity at {path}:{number}: {line.strip()!r}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(need_file(path, "netlist")) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    module = [index for index, statement in enumerate(statements) if statement.lstrip().startswith("module ")]
    if len(module) != 1:
        fail(f"expected one module in {path}, found {len(module)}")

    # Collect ports and aliases
    inputs = set()
    alias = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "input":
            bus = re.match(r"input\s+\[(\d+):(\d+)\]\s+(\S+)", statement.strip())
            if bus:
                high, low = sorted((int(bus[1]), int(bus[2])), reverse=True)
                inputs.update(f"{bus[3]}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(net_name(words[1]))
        elif words[0] == "assign":
            sides = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
            if not sides:
                fail(f"unparsed assign in {path}: {statement.strip()!r}")
            alias[net_name(sides[1])] = net_name(sides[2])

    def resolve(net):
        seen = 0
        while net in alias and seen < 100:
            net = alias[net]
            seen += 1
        return net

    # Read the instances
    cells = {}
    pins = {}
    driver = {}
    for statement in statements[module[0] + 1:]:
        body = statement.strip()
        if not body or body.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = INSTANCE.match(body)
        if not match:
            fail(f"unparsed statement in {path}: {body[:120]!r}")
        name = net_name(match[2])
        connections = {}
        for pin, net in CONNECTION.findall(match[3]):
            if net and not net.startswith("{"):
                connections[pin] = resolve(net_name(net))
        if name in cells:
            fail(f"instance {name} twice in {path}")
        cells[name] = match[1]
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    if not cells:
        fail(f"no instances in {path}")
    return cells, pins, driver, inputs


def trace_clock(net, cells, pins, driver, inputs, memo):
    # Walk from a clock pin back to the port, through buffers, inverters and clock gates
    path = []
    gated = False
    root = None
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in memo:
            root, earlier_gated, earlier_path = memo[net]
            gated = gated or earlier_gated
            path += earlier_path
            break
        if net in inputs:
            root = net
            break
        if net not in driver:
            root = None
            break
        inst, pin = driver[net]
        cell = cells[inst]
        if (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins[inst]:
            path.append(inst)
            net = pins[inst]["A"]
        elif CLOCK_GATE.match(cell) and pin == "GCLK" and "CLK" in pins[inst]:
            gated = True
            net = pins[inst]["CLK"]
        else:
            root = None
            break
    return root, gated, path


def clock_pin(cell, connections):
    if FLOP.match(cell) or CLOCK_GATE.match(cell):
        return connections.get("CLK")
    if LATCH.match(cell):
        return connections.get("GATE", connections.get("GATE_N"))
    if SRAM.match(cell):
        return connections.get("A_CLK")
    return None


def table(header, rows, total=None):
    body = [header] + rows + ([total] if total else [])
    widths = [max(len(str(row[column])) for row in body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()

    lines = [rule, line(header), rule] + [line(row) for row in rows]
    if total:
        lines += [rule.replace("=", "-"), line(total)]
    return lines + [rule, ""]


def milli(watts):
    return f"{abs(watts) * 1e3:.2f}" if abs(watts) < 5e-6 else f"{watts * 1e3:.2f}"


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def main():
    parser = argparse.ArgumentParser(description="Break the workload power of a sign-off run down by group, unit and held register.")
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--netlist", help="routed Verilog netlist, else the run's layout/final.v")
    parser.add_argument("-o", "--output", help="reStructuredText file to write")
    parser.add_argument("--name", help="run name for the title")
    parser.add_argument("--held-rate", type=float, default=0.05,
                        help="Q changes per clock cycle below which a register counts as held")
    parser.add_argument("--held-rows", type=int, default=25, help="held register groups to list")
    parser.add_argument("--tolerance", type=float, default=0.1, help="mW allowed between the groups and power_mw")
    args = parser.parse_args()

    # Read the run
    report_path = need_file(os.path.join(args.run, "report.json"), "sign-off report")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        power_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw in {report_path}: {error}")
    name = args.name or report.get("name") or os.path.basename(os.path.abspath(args.run))
    note(f"{name}: verdict {report.get('verdict')}, power_mw {power_mw:.3f}")
    power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    note(f"{len(power)} instances in the power table")
    activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    note(f"{len(activity)} pins and ports in the activity")
    netlist = args.netlist
    if not netlist:
        found = [path for path in (os.path.join(args.run, "layout", "final.v"), os.path.join(args.run, "netlist", "final.v"))
                 if os.path.isfile(path)]
        if not found:
            fail(f"no routed netlist in {args.run}/layout or {args.run}/netlist, give --netlist")
        netlist = found[0]
    cells, pins, driver, inputs = read_netlist(netlist)
    note(f"{len(cells)} instances in {netlist}")

    # Match the netlist to the power table
    missing = [inst for inst, (cell, _) in power.items() if inst not in cells and not PHYSICAL.match(cell)]
    extra = [inst for inst in cells if inst not in power]
    if missing or extra:
        fail(f"the netlist does not match the power table: {len(missing)} instances missing from {netlist} "
             f"(first {missing[:3]}), {len(extra)} missing from the power table (first {extra[:3]})")
    changed = [inst for inst, cell in cells.items() if power[inst][0] != cell]
    if changed:
        fail(f"{len(changed)} instances have another cell in the power table, first {changed[0]}")

    # Trace every clock pin to its port
    memo = {}
    clock_of = {}
    gated_of = {}
    tree = set()
    untraced = []
    for inst, cell in cells.items():
        net = clock_pin(cell, pins[inst])
        if net is None:
            if FLOP.match(cell) or LATCH.match(cell) or CLOCK_GATE.match(cell) or SRAM.match(cell):
                untraced.append(inst)
            continue
        root, gated, path = trace_clock(net, cells, pins, driver, inputs, memo)
        memo[net] = (root, gated, path)
        if root is None:
            untraced.append(inst)
            continue
        clock_of[inst] = root
        gated_of[inst] = gated
        tree.update(path)
    roots = sorted(set(clock_of.values()))
    note(f"clock pins reach {', '.join(roots)} through {len(tree)} buffers and inverters")
    if untraced:
        fail(f"{len(untraced)} clock pins do not reach a port through buffers, inverters and clock gates, "
             f"first {untraced[:3]}")
    for root in roots:
        if root not in activity:
            fail(f"no activity line for the clock {root}")
    named = {inst for inst in tree if re.match(r"clkbuf_|clkload|sram_clock_", inst)}
    if named != tree:
        note(f"{len(tree - named)} tree cells without a tree name, first {sorted(tree - named)[:3]}")

    # Sort instances into groups and units
    def group_of(inst, cell):
        if SRAM.match(cell):
            return "sram"
        if SPARE.match(inst):
            return "spares"
        if SMALL.match(cell):
            return "small"
        if CLOCK_GATE.match(cell):
            return "clock_gates"
        if FLOP.match(cell) or LATCH.match(cell):
            return "registers"
        if inst in tree:
            return "clock_tree"
        return "logic"

    groups = {key: [0, [0.0] * 4] for key, _ in GROUPS}
    units = {}
    for inst, (cell, figures) in power.items():
        group = group_of(inst, cell)
        groups[group][0] += 1
        groups[group][1] = [old + new for old, new in zip(groups[group][1], figures)]
        if PHYSICAL.match(cell):
            continue
        unit = units.setdefault(unit_of(inst), {"cells": 0, "total": 0.0, "registers": 0, "register_total": 0.0})
        unit["cells"] += 1
        unit["total"] += figures[3]
        if group == "registers":
            unit["registers"] += 1
            unit["register_total"] += figures[3]
    total = sum(figures[3] for _, figures in groups.values())
    note(f"groups add to {total * 1e3:.3f} mW against power_mw {power_mw:.3f}")
    if abs(total * 1e3 - power_mw) > args.tolerance:
        fail(f"the groups add to {total * 1e3:.3f} mW, and report.json gives {power_mw:.3f} mW")

    # Find the held registers
    frequency = {root: activity[root][0] / 2 for root in roots}
    every_edge = []
    held = {}
    for inst, (cell, _) in power.items():
        if group_of(inst, cell) != "registers":
            continue
        output = "Q" if "Q" in pins[inst] else "Q_N"
        key = f"{inst}.{output}"
        if key not in activity:
            fail(f"no activity line for {key}, the output of a register")
        if gated_of[inst]:
            continue
        every_edge.append(inst)
        clock = clock_of[inst]
        changes = activity[key][0] / frequency[clock]
        if changes >= args.held_rate:
            continue
        entry = held.setdefault((unit_of(inst), register_of(inst)), {"clocks": set(), "flops": 0, "total": 0.0, "changes": 0.0})
        entry["clocks"].add(clock)
        entry["flops"] += 1
        entry["total"] += power[inst][1][3]
        entry["changes"] += changes
    registers = groups["registers"]
    every_edge_total = sum(power[inst][1][3] for inst in every_edge)
    held_flops = sum(entry["flops"] for entry in held.values())
    held_total = sum(entry["total"] for entry in held.values())
    note(f"{len(every_edge)} of {registers[0]} registers clocked on every edge, {held_flops} of them held")

    # Write the tables
    clocks = ", ".join(f"{root} {frequency[root] / 1e6:.1f} MHz" for root in roots)
    title = f"Power of {name}"
    out = [title, "=" * len(title), ""]
    out += paragraph(f"Workload power is {power_mw:.2f} mW ({clocks}, from the clock lines "
                     "of the activity). Figures are in mW and come from the sign-off power table, summed by instance.")
    heading = "Power by group"
    out += [heading, "-" * len(heading), ""]
    rows = []
    for key, label in GROUPS:
        count, figures = groups[key]
        rows.append([label, f"{count:,}", milli(figures[0]), milli(figures[1]), milli(figures[2]), milli(figures[3]),
                     f"{100 * figures[3] / total:.1f}%"])
    rows.sort(key=lambda row: -float(row[5]))
    out += table(["Group", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"], rows,
                 ["Total", f"{len(power):,}", *(milli(sum(groups[key][1][index] for key, _ in GROUPS)) for index in range(4)),
                  "100.0%"])
    spare_flops = [figures[3] for inst, (cell, figures) in power.items() if SPARE.match(inst) and FLOP.match(cell)]
    out += paragraph("Registers are the sequential cells other than spares. Clock tree buffers are the buffers and "
                     "inverters between a clock port and the clock pins of registers, clock gates and SRAMs. "
                     f"Spare cells include their ties, and their {len(spare_flops)} flops draw "
                     f"{milli(sum(spare_flops))} mW. Fill and decap cells have a row of their own.")

    heading = "Power by unit"
    out += [heading, "-" * len(heading), ""]
    rows = [[unit, f"{entry['cells']:,}", milli(entry["total"]), f"{entry['registers']:,}", milli(entry["register_total"])]
            for unit, entry in sorted(units.items(), key=lambda item: -item[1]["total"])]
    out += table(["Unit", "Cells", "Total", "Registers", "Register power"], rows,
                 ["Total", f"{sum(entry['cells'] for entry in units.values()):,}",
                  milli(sum(entry["total"] for entry in units.values())),
                  f"{sum(entry['registers'] for entry in units.values()):,}",
                  milli(sum(entry["register_total"] for entry in units.values()))])
    out += paragraph("A unit is the first level of the instance name. Cells outside every unit (the clock tree, "
                     "repair buffers, spares and top-level logic) are counted as top, and fill and decap cells are "
                     "left out.")

    heading = "Held registers"
    out += [heading, "-" * len(heading), ""]
    out += paragraph(f"{len(every_edge):,} of the {registers[0]:,} registers are clocked on every edge, that is, "
                     "their clock pin reaches the port through buffers and inverters alone, and they draw "
                     f"{milli(every_edge_total)} mW. {held_flops:,} of them ({milli(held_total)} mW) change their "
                     f"output in fewer than one cycle in {1 / args.held_rate:g} of their clock. They are grouped below "
                     "by unit and register, with the bus index removed, and the last column gives the mean changes "
                     "per cycle of a flop.")
    ranked = sorted(held.items(), key=lambda item: -item[1]["total"])
    rows = [[unit, register, "+".join(sorted(entry["clocks"])), f"{entry['flops']:,}", milli(entry["total"]),
             f"{entry['changes'] / entry['flops']:.4f}"]
            for (unit, register), entry in ranked[:args.held_rows]]
    rest = ranked[args.held_rows:]
    if rest:
        rows.append([f"{len(rest)} other groups", "", "", f"{sum(entry['flops'] for _, entry in rest):,}",
                     milli(sum(entry["total"] for _, entry in rest)), ""])
    out += table(["Unit", "Register", "Clock", "Flops", "Power", "Changes per cycle"], rows,
                 ["Total", f"{len(held)} groups", "", f"{held_flops:,}", milli(held_total), ""])
    text = "\n".join(out).rstrip("\n") + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        note(f"wrote {args.output}")


if __name__ == "__main__":
    main()
