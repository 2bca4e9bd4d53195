#!/usr/bin/env python3
"""Give the spare flops of the polarity change the names of the registers that they hold."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True, help="change file of the spare mapping")
    parser.add_argument("--kept", required=True, help="register-to-spare list kept with the patch")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.change) as handle:
        change = json.load(handle)
    mapping = {entry["cell"]: entry["role"] for entry in change["spares"] if entry["master"].startswith("sg13g2_sdf")}
    kept = {}
    with open(arguments.kept) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                if len(words) != 2:
                    sys.exit(f"register_names: unreadable line in {arguments.kept}: {line.rstrip()}")
                kept[words[1]] = words[0]
    if kept != mapping:
        for cell in sorted(set(kept) | set(mapping)):
            print(f"register_names: {cell}: kept {kept.get(cell, '-')}, mapped {mapping.get(cell, '-')}")
        sys.exit("register_names: FAIL, the mapping chose other spare flops than the list kept with the patch")

    with open(arguments.netlist) as handle:
        text = handle.read()
    for cell, register in mapping.items():
        pattern = re.compile(r"(?m)^(\s*sg13g2_\w+\s+)%s(\s*\()" % re.escape(cell))
        text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"register_names: FAIL, {cell} found {count} times in {arguments.netlist}")
        print(f"register_names: {cell} named {register}")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
