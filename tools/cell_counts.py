#!/usr/bin/env python3
"""Cell count by unit from the synthesis report of kept modules."""

import re
import sys
from collections import defaultdict


def read_report(path):
    own, children = {}, defaultdict(dict)
    module = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            module = None if header[1] == "design hierarchy" else header[1]
            if module:
                own[module] = 0
            continue
        if module is None:
            continue
        cells = re.match(r"\s*(\d+)\s+[\d.]+\s+cells$", line)
        child = re.match(r"\s*(\d+)\s+-\s+(\S+)$", line)
        if cells:
            own[module] = int(cells[1])
        elif child and child[2] not in ("ports", "bits", "submodules"):
            children[module][child[2]] = int(child[1])
    return own, children


def main():
    own, children = read_report(sys.argv[1])
    nested = {name for kids in children.values() for name in kids}
    tops = [name for name in own if name not in nested]
    if len(tops) != 1:
        sys.exit(f"cell_counts: expected one top module, found {tops}")

    # Count each module with everything below it
    total = {}
    def count(name):
        if name not in total:
            total[name] = own[name] + sum(number * count(kid) for kid, number in children[name].items())
        return total[name]
    count(tops[0])

    # Count the instances of each module in the flat design
    instances = defaultdict(int)
    def walk(name, number):
        instances[name] += number
        for kid, each in children[name].items():
            walk(kid, number * each)
    walk(tops[0], 1)

    # Join the variants that parameters and constants make of one module
    units = defaultdict(lambda: [0, 0, 0])
    for name in own:
        unit = re.sub(r"(__[0-9a-f]+|\$v?\d+)$", "", name)
        units[unit][0] += instances[name]
        units[unit][1] += instances[name] * own[name]
        units[unit][2] += instances[name] * total[name]

    print(f"{'unit':<24}{'instances':>10}{'own cells':>12}{'with units below':>18}")
    for unit, (number, mine, whole) in sorted(units.items(), key=lambda item: -item[1][2]):
        print(f"{unit:<24}{number:>10}{mine:>12}{whole:>18}")
    print(f"{'total':<24}{'':>10}{sum(mine for _, mine, _ in units.values()):>12}")


if __name__ == "__main__":
    main()
