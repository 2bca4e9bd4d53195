#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist


def trace(netlist, chain, problems):
    """Walk one chain from scan_in to scan_out and return its flops in shift order."""
    flops = []
    net = f"scan_in[{chain}]"
    inverted = False
    while True:
        found = [item for item in netlist.successors(net)
                 if item[0] == "flop" or item[1].startswith("scan_out[")]
        where = f"after {flops[-1].name}" if flops else f"at scan_in[{chain}]"
        if not found:
            problems.append(f"chain {chain}: broken {where} (net {net} reaches no scan data pin)")
            return flops
        if len(found) > 1:
            targets = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found)
            problems.append(f"chain {chain}: forks {where} into {targets}")
            return flops
        kind, target, flipped = found[0]
        inverted = inverted != flipped
        if kind == "port":
            if target != f"scan_out[{chain}]":
                problems.append(f"chain {chain}: ends at {target}")
            if inverted:
                problems.append(f"chain {chain}: reaches {target} inverted")
            return flops
        if inverted:
            problems.append(f"chain {chain}: enters {target.name} inverted")
            return flops
        if target in flops:
            problems.append(f"chain {chain}: loops back to {target.name}")
            return flops
        flops.append(target)
        net = target.net("Q")
        if net is None:
            problems.append(f"chain {chain}: {target.name} has no Q net")
            return flops


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clocks", default="capture_clk,capture_clk,capture_clk,capture_clk,"
                        "capture_clk,capture_clk,capture_clk,host_clk")
    parser.add_argument("--report", help="write the flops of every chain in shift order")
    parser.add_argument("--lengths", help="write the chain lengths as simulator plusargs")
    options = parser.parse_args()
    clocks = options.clocks.split(",")

    # Read the netlist
    print(f"trace_chains: reading {options.netlist}", flush=True)
    netlist = Netlist(options.netlist)
    scan_flops = netlist.scan_flops()
    print(f"trace_chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flops", flush=True)

    # Trace every chain and check its clock
    problems = []
    chains = []
    for chain in range(options.chains):
        flops = trace(netlist, chain, problems)
        roots = {}
        for flop in flops:
            root = netlist.clock_root(flop.net("CLK")) or "no port"
            roots.setdefault(root, flop)
        for root, flop in roots.items():
            if root != clocks[chain]:
                problems.append(f"chain {chain}: {flop.name} is clocked from {root}, not {clocks[chain]}")
        first = flops[0].name if flops else "-"
        last = flops[-1].name if flops else "-"
        print(f"trace_chains: chain {chain} holds {len(flops)} flops on {'/'.join(roots) or '-'}, "
              f"first {first}, last {last}", flush=True)
        chains.append(flops)

    # Check that every scan flop sits on exactly one chain
    counts = {}
    for flops in chains:
        for flop in flops:
            counts[flop.name] = counts.get(flop.name, 0) + 1
    missing = [flop.name for flop in scan_flops if flop.name not in counts]
    repeated = [name for name, count in counts.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if repeated:
        problems.append(f"{len(repeated)} scan flops on more than one chain, such as {repeated[0]}")

    # Write the report and the lengths
    if options.report:
        with open(options.report, "w") as handle:
            for chain, flops in enumerate(chains):
                handle.write(f"chain {chain} {len(flops)}\n")
                for position, flop in enumerate(flops):
                    handle.write(f"  {position} {flop.name}\n")
    if options.lengths:
        with open(options.lengths, "w") as handle:
            for chain, flops in enumerate(chains):
                handle.write(f"+scan_length{chain}={len(flops)}\n")

    total = sum(len(flops) for flops in chains)
    for problem in problems:
        print(f"trace_chains: FAULT: {problem}")
    if problems:
        print(f"trace_chains: FAIL, {len(problems)} faults")
        return 1
    print(f"trace_chains: PASS, {options.chains} chains hold all {total} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
