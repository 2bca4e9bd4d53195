#!/usr/bin/env python3
"""Register skew of a clock from the clock region table, against a limit"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("regions", help="clock_regions.txt of make clock-regions")
    parser.add_argument("--clock", default="capture_clk")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--limit", type=float, default=0.30, help="largest skew in ns")
    parser.add_argument("--macros", default="sram", help="region of the macros' clock pins, left out")
    args = parser.parse_args()

    # Read the rows of the clock and corner
    rows = []
    header = False
    with open(args.regions) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["clock", "corner", "region"]:
                header = True
                continue
            if not header or not words:
                continue
            if len(words) != 8:
                sys.exit(f"clock_skew: FAIL, unparsed row: {line.rstrip()}")
            clock, corner, region, sinks, low, mean, high, skew = words
            if clock == args.clock and corner == args.corner and region not in ("all", args.macros):
                rows.append((region, int(sinks), float(low), float(high)))
    if not header:
        sys.exit(f"clock_skew: FAIL, no table in {args.regions}")
    if not rows:
        sys.exit(f"clock_skew: FAIL, no register region of {args.clock} at the {args.corner} corner")

    # Take the earliest and latest register over every region
    earliest = min(row[2] for row in rows)
    latest = max(row[3] for row in rows)
    skew = latest - earliest
    sinks = sum(row[1] for row in rows)
    print(f"clock_skew: {args.clock} {args.corner}, {sinks} registers in {len(rows)} regions, "
          f"{earliest:.3f} to {latest:.3f} ns, skew {skew:.3f} ns against {args.limit:.3f} ns")
    if skew > args.limit + 1e-9:
        sys.exit(f"clock_skew: FAIL, skew {skew:.3f} ns over {args.limit:.3f} ns")
    print("clock_skew: PASS")


if __name__ == "__main__":
    main()
