#!/usr/bin/env python3
"""Compare the changed layout with the routed base and check the change."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from netlist import Netlist  # noqa: E402
from trace_chains import trace  # noqa: E402

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def log(text):
    print(f"change_report: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


class Library:
    """Cell classes and output pins from LEF."""

    def __init__(self, paths):
        self.classes = {}
        self.outputs = {}
        for path in paths:
            master = pin = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        master = words[1]
                        self.outputs.setdefault(master, set())
                    elif words[0] == "CLASS" and master and master not in self.classes:
                        self.classes[master] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "PIN" and master:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                        self.outputs[master].add(pin)
                    elif words[0] == "END" and len(words) > 1 and words[1] == master:
                        master = pin = None

    def is_fill(self, master):
        return self.classes.get(master, "").endswith("SPACER")

    def known(self, master):
        return master in self.classes


class Layout:
    """Components and net connections of a DEF file; the routes are skipped."""

    def __init__(self, path):
        self.cells = {}
        self.nets = {}
        self.clock_nets = set()
        with open(path) as handle:
            text = handle.read()
        components = self.section(text, "COMPONENTS", path)
        for statement in components.split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            words = statement.split()
            match = PLACE.search(statement)
            place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
            self.cells[plain(words[1])] = (words[2], place)
        nets = self.section(text, "NETS", path)
        for statement in nets.split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            head, _, rest = statement.partition("+")
            words = head.split()
            name = plain(words[1])
            pins = [(plain(inst), pin) for inst, pin in PIN.findall(head) if inst != "PIN"]
            self.nets[name] = pins
            if re.search(r"\+\s*USE\s+CLOCK", statement):
                self.clock_nets.add(name)
        self.net_of = {}
        for name, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name

    @staticmethod
    def section(text, keyword, path):
        start = re.search(rf"^{keyword} \d+ ;", text, re.M)
        end = re.search(rf"^END {keyword}", text, re.M)
        if not start or not end:
            sys.exit(f"change_report: FAIL, {path} has no {keyword} section")
        return text[start.end():end.start()]

    def driver(self, net, library):
        drivers = [(inst, pin) for inst, pin in self.nets.get(net, [])
                   if pin in library.outputs.get(self.cells[inst][0], ())]
        return drivers[0] if len(drivers) == 1 else None


def compare(base, changed, library):
    """Sort the cells of both layouts into added, removed, resized and moved."""
    unknown = sorted({master for master, _ in list(base.cells.values()) + list(changed.cells.values())
                      if not library.known(master)})
    if unknown:
        sys.exit(f"change_report: FAIL, no LEF class for {', '.join(unknown[:5])}")
    before = {name: cell for name, cell in base.cells.items() if not library.is_fill(cell[0])}
    after = {name: cell for name, cell in changed.cells.items() if not library.is_fill(cell[0])}
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    fill = (len(base.cells) - len(before), len(changed.cells) - len(after))
    return added, removed, resized, moved, fill


def check_clocks(base, changed, library, new_flops, gated_patterns, config_patterns, problems, lines):
    """Check that each new flop hangs on a leaf of the tree, the gated ones on a leaf of the configuration register."""
    # Every clock net of the change must exist in the base with the same driver
    for net in sorted(changed.clock_nets):
        driver = changed.driver(net, library)
        if net not in base.clock_nets:
            problems.append(f"clock net {net} is new, driven by {driver[0] if driver else 'no single cell'}")
        elif driver != base.driver(net, library):
            problems.append(f"clock net {net} is driven by {driver} instead of {base.driver(net, library)}")
    lines.append(f"Clock nets: {len(base.clock_nets)} in the base, {len(changed.clock_nets)} after the change")

    for flop in new_flops:
        net = changed.net_of.get((flop, "CLK"))
        if net is None:
            problems.append(f"{flop} has no clock net")
            continue
        if net not in base.nets:
            problems.append(f"{flop} is clocked from {net}, which is not a net of the base")
            continue
        driver = base.driver(net, library)
        if driver is None or net not in base.clock_nets:
            problems.append(f"{flop} is clocked from {net}, which is not a clock tree net of the base")
            continue
        if changed.cells.get(driver[0]) != base.cells[driver[0]]:
            problems.append(f"{flop} is clocked from {net}, whose driver {driver[0]} changed")
        sinks = [inst for inst, pin in base.nets[net] if pin == "CLK"]
        config = [inst for inst in sinks if any(fnmatch.fnmatchcase(inst, pattern) for pattern in config_patterns)]
        gated = any(fnmatch.fnmatchcase(flop, pattern) for pattern in gated_patterns)
        if gated and not config:
            problems.append(f"{flop} is clocked from {net}, which clocks no flop of the configuration register")
        lines.append(f"  {flop}: {net} from {driver[0]} ({base.cells[driver[0]][0]}), "
                     f"{len(sinks)} sinks in the base, {len(config)} of the configuration register")


def check_chains(netlist_path, new_flops, chains, capture_chains, problems, lines):
    """Find the chain of each new flop in the changed netlist."""
    netlist = Netlist(netlist_path)
    chain_of = {}
    trace_problems = []
    for chain in range(chains):
        flops = trace(netlist, chain, trace_problems)
        for position, flop in enumerate(flops):
            chain_of[flop.name] = (chain, position, len(flops))
    problems.extend(f"scan: {problem}" for problem in trace_problems)
    for flop in new_flops:
        if flop not in chain_of:
            problems.append(f"{flop} is on no scan chain")
            continue
        chain, position, length = chain_of[flop]
        if chain not in capture_chains:
            problems.append(f"{flop} is on chain {chain}, not a capture-domain chain")
        lines.append(f"  {flop}: chain {chain}, position {position} of {length}")


def chain_set(text):
    chains = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        chains.update(range(int(low), int(high or low) + 1))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the routed base")
    parser.add_argument("--changed", required=True, help="DEF of the changed layout")
    parser.add_argument("--netlist", required=True, help="netlist of the changed layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    parser.add_argument("--limit", type=int, default=250, help="most cells added and moved together")
    parser.add_argument("--new-flops", default="ring_controller.stripe_disable*,ring_controller.config_data*1[123]*")
    parser.add_argument("--expect-flops", type=int, default=6, help="number of new flops that must match")
    parser.add_argument("--gated-flops", default="ring_controller.stripe_disable*",
                        help="new flops that belong on the gated leaves of the configuration register")
    parser.add_argument("--config-flops", default="ring_controller.post_depth*,ring_controller.close_trigger_line*")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--capture-chains", default="0-6")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    # Read both layouts
    library = Library(options.lef)
    log(f"reading {options.base}")
    base = Layout(options.base)
    log(f"reading {options.changed}")
    changed = Layout(options.changed)
    log(f"{len(base.cells)} cells in the base, {len(changed.cells)} after the change")

    # Count the changed cells
    added, removed, resized, moved, fill = compare(base, changed, library)
    problems = []
    lines = [
        f"Base layout: {options.base}",
        f"Changed layout: {options.changed}",
        "",
        f"Cells added: {len(added)}",
        f"Cells removed: {len(removed)}",
        f"Cells resized: {len(resized)}",
        f"Cells moved: {len(moved)}",
        f"Added and moved: {len(added) + len(moved)} (limit {options.limit})",
        f"Fill cells, not counted: {fill[0]} in the base, {fill[1]} after the change",
        "",
    ]
    if len(added) + len(moved) > options.limit:
        problems.append(f"{len(added)} cells added and {len(moved)} moved, over the limit of {options.limit}")
    log(f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")

    # Check the new flops against the clock tree and the scan chains
    patterns = options.new_flops.split(",")
    new_flops = sorted(name for name in added if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
                       and (name, "CLK") in changed.net_of)
    if len(new_flops) != options.expect_flops:
        problems.append(f"{len(new_flops)} new flops match {options.new_flops}, {options.expect_flops} expected")
    lines.append(f"New flops: {len(new_flops)}")
    check_clocks(base, changed, library, new_flops, options.gated_flops.split(","), options.config_flops.split(","),
                 problems, lines)
    log(f"reading {options.netlist}")
    lines.append("Scan chains of the new flops")
    check_chains(options.netlist, new_flops, options.chains, chain_set(options.capture_chains), problems, lines)
    lines.append("")

    # Write the lists and the verdict
    for title, names, source in (("Added", added, changed), ("Removed", removed, base)):
        lines.append(f"{title} cells")
        lines.extend(f"  {name} {source.cells[name][0]}" for name in names)
    lines.append("Resized cells")
    lines.extend(f"  {name} {base.cells[name][0]} -> {changed.cells[name][0]}" for name in resized)
    lines.append("Moved cells")
    lines.extend(f"  {name} {base.cells[name][1]} -> {changed.cells[name][1]}" for name in moved)
    lines.append("")
    lines.extend(f"FAULT: {problem}" for problem in problems)
    lines.append(f"{'FAIL' if problems else 'PASS'}, {len(problems)} faults")
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for line in lines[3:9]:
        log(line)
    for problem in problems:
        log(f"FAULT: {problem}")
    if problems:
        log(f"FAIL, {len(problems)} faults, see {options.report}")
        return 1
    log(f"PASS, report in {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
