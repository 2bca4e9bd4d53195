#!/usr/bin/env python3
"""Write the design description of the derated revision from that of the base."""

import argparse
import json
import sys

DERATED_RUNS = ["+test=derated", "+test=derated_wrap", "+test=derated_random +seed=1"]


def moved(path, old, new):
    if not path.startswith(old):
        sys.exit(f"eco design: {path} does not lie under {old}")
    return new + path[len(old):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="design description of the base revision")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
    parser.add_argument("--bench", required=True, help="folder of the patched testbench copy")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        design = json.load(handle)

    # Point the sources at the patched copies
    design["files"] = [moved(path, "rtl/", arguments.rtl + "/") for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, "tb/", arguments.bench + "/") for path in bench["files"]]
    design["model"] = moved(design["model"], "tb/", arguments.bench + "/")

    # Add the runs of the stripe-disable field
    bench["plusargs"] = bench["plusargs"] + [run for run in DERATED_RUNS if run not in bench["plusargs"]]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {arguments.output} lists {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
