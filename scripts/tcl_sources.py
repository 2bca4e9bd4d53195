#!/usr/bin/env python3
"""List a flow script and every project file that it sources, for make's content stamps.

A path may hold $design, the level that the environment's LEVEL names (capture_engine by default)."""

import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+\$(?:project|::env\(PROJECT\))/(\S+)", re.M)


def main():
    found, pending = [], list(sys.argv[1:])
    while pending:
        path = pending.pop(0)
        if path in found:
            continue
        found.append(path)
        try:
            text = open(path).read()
        except OSError:
            continue
        level = os.environ.get("LEVEL", "capture_engine")
        pending += [name.replace("$design", level) for name in SOURCE.findall(text)]
    print(" ".join(found))


if __name__ == "__main__":
    main()
