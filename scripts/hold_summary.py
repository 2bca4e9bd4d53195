#!/usr/bin/env python3
"""Hold slack by endpoint class"""

import argparse
import csv
import sys
from collections import defaultdict

NEAR = 0.35
CLASSES = ["leaf", "cross", "scan", "input", "output", "sram", "removal"]


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="CSV from scripts/hold_classes.tcl")
    parser.add_argument("--buffers", help="hold buffers by class, CSV; default: beside the endpoints")
    args = parser.parse_args()

    buffers_file = args.buffers or args.endpoints.replace(".csv", "_buffers.csv")
    try:
        rows = list(csv.DictReader(open(args.endpoints)))
        buffers = {row["class"]: int(row["hold_buffers"]) for row in csv.DictReader(open(buffers_file))}
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"hold_summary: FAIL, {error}")
    if not rows:
        sys.exit("hold_summary: FAIL, no endpoints")

    # Gather slack and loss by class
    # Loss is the estimated slack less the extracted slack, so a positive loss is slack taken away.
    # The tree's share is how much later the capturing clock arrives than the launching one.
    classes = defaultdict(lambda: {"slack": [], "loss": [], "near": [], "tree": []})
    for row in rows:
        try:
            extracted = float(row["extracted_slack"])
            routed = float(row["routed_slack"])
            tree = float(row["routed_tree"])
        except (KeyError, ValueError):
            sys.exit(f"hold_summary: FAIL, unparsed row {row}")
        entry = classes[row["class"]]
        entry["slack"].append(extracted)
        entry["loss"].append(routed - extracted)
        entry["tree"].append(tree)
        if routed < NEAR:
            entry["near"].append(routed - extracted)
    unknown = set(classes) - set(CLASSES)
    if unknown:
        sys.exit(f"hold_summary: FAIL, unknown classes {sorted(unknown)}")

    # Print the table
    header = ["Class", "Endpoints", "Worst slack", "Loss p50", "Loss p99", "Loss max", "Near max", "Tree p99",
              "Tree max", "Hold buffers"]
    lines = []
    for name in CLASSES:
        if name not in classes:
            continue
        entry = classes[name]
        slack = sorted(entry["slack"])
        loss = sorted(entry["loss"])
        near = sorted(entry["near"])
        tree = sorted(entry["tree"])
        lines.append([name, str(len(slack)), f"{slack[0]:+.3f}", f"{quantile(loss, 0.5):+.3f}",
                      f"{quantile(loss, 0.99):+.3f}", f"{loss[-1]:+.3f}",
                      f"{near[-1]:+.3f}" if near else "-", f"{quantile(tree, 0.99):+.3f}", f"{tree[-1]:+.3f}",
                      str(buffers.get(name, 0))])
    lines.append(["total", str(len(rows)), "", "", "", "", "", "", "", str(sum(buffers.values()))])
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    if "unknown" in buffers:
        print(f"hold_summary: {buffers['unknown']} hold buffers feed no classed endpoint")


if __name__ == "__main__":
    main()
