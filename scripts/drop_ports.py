#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()

    # Take the ports out of the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports: no module header")
    ports = [port.strip() for port in header[1].split(",")]
    missing = names - set(ports)
    if missing:
        sys.exit(f"drop_ports: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare them as wires
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(name)}\s*;",
                              rf"\1wire\2 {name};", text, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: {name} is declared {count} times as an output")
    sys.stdout.write(text)
    print(f"drop_ports: {' '.join(sorted(names))} made wires", file=sys.stderr)


if __name__ == "__main__":
    main()
