#!/usr/bin/env python3
"""Write the design description of a revision from that of the base."""

import argparse
import json
import sys

DERATED_RUNS = ["+test=derated", "+test=derated_wrap", "+test=derated_random +seed=1"]

# Sign-off takes twelve bench runs at most and each revision adds three, so the revisions leave out
# these base runs, whose cases are signed off on the base revision alone
BASE_ONLY_RUNS = ["+test=ending", "+test=cutoff"]


def moved(path, old, new):
    if not path.startswith(old):
        sys.exit(f"eco design: {path} does not lie under {old}")
    return new + path[len(old):]


def read_runs(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"eco design: cannot read the runs, {error}")
    runs = []
    for number, line in enumerate(lines, 1):
        run = line.split("#", 1)[0].strip()
        if not run:
            continue
        if not all(word.startswith("+") for word in run.split()):
            sys.exit(f"eco design: {path}:{number}: a run is a list of plusargs, not '{run}'")
        runs.append(" ".join(run.split()))
    if not runs:
        sys.exit(f"eco design: {path} lists no runs")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="design description of the base revision")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
    parser.add_argument("--bench", required=True, help="folder of the patched testbench copy")
    parser.add_argument("--runs", help="extra bench runs, one per line (the derated runs if not given)")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        design = json.load(handle)

    # Point the sources at the patched copies
    design["files"] = [moved(path, "rtl/", arguments.rtl + "/") for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, "tb/", arguments.bench + "/") for path in bench["files"]]
    design["model"] = moved(design["model"], "tb/", arguments.bench + "/")

    # Add the runs of the revision in place of the base's own
    runs = read_runs(arguments.runs) if arguments.runs else DERATED_RUNS
    base_runs = [run for run in bench["plusargs"] if run not in BASE_ONLY_RUNS]
    bench["plusargs"] = base_runs + [run for run in runs if run not in base_runs]

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {arguments.output} lists {len(design['files'])} sources and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
