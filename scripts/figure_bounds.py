#!/usr/bin/env python3
"""Hold a figure of a finished layout to its bound

area     the standard-cell area, the total of a cell table of make cell-table
arrival  a clock's mean register arrival at the slow and fast corner, the 'all' rows of a table of
         make clock-regions, against a reference arrival
setup    a clock's worst setup slack, the row of a timing report of make views
"""

import argparse
import sys


def fail(message):
    sys.exit(f"figure_bounds: FAIL, {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, path):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"unparsed number '{text}' in {path}")


def area(args):
    totals = [line.split() for line in read_lines(args.table) if line.split()[:1] == ["total"]]
    if len(totals) != 1 or len(totals[0]) != 3:
        fail(f"no single total row of three fields in {args.table}")
    value = number(totals[0][2], args.table)
    print(f"figure_bounds: standard-cell area {value:,.0f} um2 against at most {args.max:,.0f} um2 ({args.table})")
    if value > args.max:
        fail(f"standard-cell area {value:,.0f} um2 is over {args.max:,.0f} um2 by {value - args.max:,.0f} um2")
    print("figure_bounds: PASS")


def arrival(args):
    means = {}
    header = False
    for line in read_lines(args.table):
        words = line.split()
        if words[:3] == ["clock", "corner", "region"]:
            header = True
            continue
        if not header or not words:
            continue
        if len(words) != 8:
            fail(f"unparsed row in {args.table}: {line}")
        clock, corner, region = words[:3]
        if clock == args.clock and region == "all":
            if corner in means:
                fail(f"two 'all' rows of {clock} at the {corner} corner in {args.table}")
            means[corner] = number(words[5], args.table)
    if not header:
        fail(f"no table in {args.table}")
    failed = []
    for corner, reference, bound in zip(("slow", "fast"), args.reference, args.bound):
        if corner not in means:
            fail(f"no 'all' row of {args.clock} at the {corner} corner in {args.table}")
        shift = means[corner] - reference
        print(f"figure_bounds: {args.clock} mean register arrival, {corner} corner, {means[corner]:.3f} ns, "
              f"{shift:+.3f} ns against {reference:.3f} ns, bound {bound:.3f} ns either way")
        if abs(shift) > bound + 1e-9:
            failed.append(f"{corner} {shift:+.3f} ns")
    if failed:
        fail(f"{args.clock} mean register arrival off its reference by more than its bound: {', '.join(failed)}")
    print("figure_bounds: PASS")


def setup(args):
    lines = read_lines(args.report)
    try:
        start = next(i for i, line in enumerate(lines) if line.split()[:3] == ["clock", "setup", "WNS"])
    except StopIteration:
        fail(f"no slack table in {args.report}")
    rows = [line.split() for line in lines[start + 1:] if line.split()[:1] == [args.clock]]
    if len(rows) != 1 or len(rows[0]) != 5:
        fail(f"no single row of five fields for {args.clock} in {args.report}")
    value = number(rows[0][1], args.report)
    print(f"figure_bounds: {args.clock} worst setup slack {value:+.3f} ns against at least {args.min:+.3f} ns "
          f"({args.report})")
    if value < args.min - 1e-9:
        fail(f"{args.clock} worst setup slack {value:+.3f} ns is under {args.min:+.3f} ns")
    print("figure_bounds: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("area")
    command.add_argument("table")
    command.add_argument("--max", type=float, required=True, help="largest area in um2")
    command.set_defaults(run=area)
    command = commands.add_parser("arrival")
    command.add_argument("table")
    command.add_argument("--clock", required=True)
    command.add_argument("--reference", type=float, nargs=2, required=True, metavar=("SLOW", "FAST"),
                         help="reference mean arrival in ns")
    command.add_argument("--bound", type=float, nargs=2, required=True, metavar=("SLOW", "FAST"),
                         help="largest shift from the reference in ns")
    command.set_defaults(run=arrival)
    command = commands.add_parser("setup")
    command.add_argument("report")
    command.add_argument("--clock", required=True)
    command.add_argument("--min", type=float, required=True, help="least slack in ns")
    command.set_defaults(run=setup)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
