#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import os
import re
import sys

CHECK_ROWS = re.compile(
    r"clock \S+ \((rise|fall) edge\)$|clock source latency$|clock network delay \((propagated|ideal)\)$|"
    r"(input|output) external delay$|clock uncertainty$|clock reconvergence pessimism$|"
    r"library (setup|hold|recovery|removal) time$|clock gating (setup|hold) time$|(max|min)_delay$|"
    r"time (borrowed from endpoint|given to startpoint)$")
EDGE_ROW = re.compile(r"[\^v] (\S+) \((\S+)\)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


def fail(message):
    sys.exit(f"worst_paths: FAIL, {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def split_row(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    return numbers, " ".join(words)


def read_report(path, path_type):
    paths = []
    current = None
    section = None
    last_point = None
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()
        try:
            # Find the next path
            if current is None:
                header = re.match(r"Startpoint: (\S+)(?: \((.*)\))?$", text)
                if header:
                    current = {"start": header[1], "start_note": header[2], "arrival": [], "required": []}
                    section = "head"
                    last_point = "start"
                elif text and not text.startswith("[WARNING ") and text != "No paths found.":
                    raise ReportError("unexpected line between paths")
                continue

            # Read the path header
            if section == "head":
                note = re.match(r"\((.*)\)$", text)
                endpoint = re.match(r"Endpoint: (\S+)(?: \((.*)\))?$", text)
                if note and current[f"{last_point}_note"] is None:
                    current[f"{last_point}_note"] = note[1]
                elif endpoint:
                    current["end"], current["end_note"] = endpoint[1], endpoint[2]
                    last_point = "end"
                elif text.startswith("Path Group: "):
                    current["group"] = text[len("Path Group: "):]
                elif text.startswith("Path Type: "):
                    if text != f"Path Type: {path_type}":
                        raise ReportError(f"expected path type {path_type}")
                elif text.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
                    if not {"end", "group"} <= current.keys():
                        raise ReportError("path header without endpoint or group")
                    section = "arrival"
                elif text:
                    raise ReportError("unexpected line in a path header")
                continue

            # Read the path rows
            if not text or set(text) == {"-"}:
                continue
            numbers, description = split_row(text)
            if not numbers:
                raise ReportError("row without figures")
            if description == "data arrival time":
                if section == "arrival":
                    section = "required"
                continue
            if description == "data required time":
                section = "summary" if section == "required" else section
                continue
            status = re.match(r"slack \((MET|VIOLATED)\)$", description)
            if status:
                if section != "summary":
                    raise ReportError("slack before the required time")
                current["slack"] = numbers[-1]
                paths.append(current)
                current = None
                continue
            edge = EDGE_ROW.match(description)
            description = re.sub(r"^[\^v] ", "", description)
            if section not in ("arrival", "required") or not (edge or CHECK_ROWS.match(description)):
                raise ReportError("unrecognized row")
            if edge and len(numbers) < 2:
                raise ReportError("pin row without a delay")
            row = {"time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else None,
                   "driver": len(numbers) == 5, "text": description,
                   "pin": edge[1] if edge else None, "cell": edge[2] if edge else None}
            current[section].append(row)
        except ReportError as error:
            fail(f"unparsed report at {where}: {error}: {line.strip()!r}")
    if current is not None:
        fail(f"{path} ends inside the path from {current['start']}")
    if not paths:
        fail(f"no paths in {path}")
    return paths


def data_path(path):
    rows = path["arrival"]
    begin = None
    for index, row in enumerate(rows):
        if row["text"] == "input external delay" or (row["pin"] or "").startswith(path["start"] + "/"):
            begin = index + 1
            break
    if begin is None or begin >= len(rows):
        fail(f"no data path found from {path['start']} to {path['end']}")
    launch = latency(rows[:begin])
    capture = latency(path["required"])
    stages = [row for row in rows[begin:] if row["pin"]]
    return launch, capture, stages


def latency(rows):
    edge = next((row["time"] for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)$", row["text"])), None)
    pin = next((row["time"] for row in reversed(rows) if row["pin"]), None)
    if edge is None or pin is None:
        return None
    return pin - edge


def stage_text(row, last):
    if row["cell"] == "in":
        kind = "port"
    elif last and not row["driver"]:
        kind = "net"
    else:
        kind = "cell"
    cell = "" if kind == "net" or row["cell"] in ("in", "out") else f" ({row['cell']})"
    return f"{row['delay']:.3f} {kind} ``{row['pin']}``{cell}"


def read_clocks(sdc):
    clocks = []
    with open(need_file(sdc)) as handle:
        for line in handle:
            match = re.match(r"create_(?:generated_)?clock\s.*-name\s+\{?([^\s}]+)\}?", line)
            if match:
                period = re.search(r"-period\s+([\d.]+)", line)
                clocks.append((match[1], float(period[1]) if period else None))
    if not clocks:
        fail(f"no clocks in {sdc}")
    return clocks


def find_timing(run, mode):
    candidates = [os.path.join(run, "timing", mode)]
    if os.path.isdir(run):
        candidates += [os.path.join(run, child, "timing", mode) for child in sorted(os.listdir(run))]
    found = [folder for folder in candidates if os.path.isdir(folder)]
    if len(found) != 1:
        fail(f"expected one timing/{mode} folder in {run}, found {len(found)}")
    return found[0]


def find_corner(timing, role, name):
    if name:
        corners = [name]
    else:
        corners = [entry for entry in sorted(os.listdir(timing)) if entry.startswith(role)]
    if len(corners) != 1 or not os.path.isdir(os.path.join(timing, corners[0])):
        fail(f"expected one {role} corner in {timing}, found {corners}")
    return corners[0]


def table(paths, count, stage_count):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: 24 24 8 12 32 20", "",
             "   * - Start", "     - End", "     - Slack", "     - Clock latency, launch and capture",
             "     - Largest stages", "     - Limit (to fill)"]
    for path in paths[:count]:
        launch, capture, stages = data_path(path)
        ranked = sorted(stages, key=lambda row: -row["delay"])[:stage_count]
        end = f"``{path['end']}``"
        if path["end_note"] and " check " in path["end_note"]:
            end += f" ({path['end_note'].split(' check ')[0]} check)"
        elif path["end_note"] and "gating" in path["end_note"]:
            end += " (clock gating check)"
        start = f"``{path['start']}``"
        if path["start_note"] and path["start_note"].startswith("input port"):
            start += " (input port)"
        if path["end_note"] and path["end_note"].startswith("output port"):
            end += " (output port)"
        clock = ", ".join("ideal" if value is None else f"{value:.3f}" for value in (launch, capture))
        lines += [f"   * - {start}", f"     - {end}", f"     - {path['slack']:+.3f}", f"     - {clock}"]
        lines.append("     - " + "\n       ".join(f"| {stage_text(row, row is stages[-1])}" for row in ranked))
        lines.append("     -")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the worst paths of a sign-off run as reStructuredText.")
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("-o", "--output", help="file to write, else standard output")
    parser.add_argument("--name", help="run name for the title")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow-corner")
    parser.add_argument("--fast-corner")
    parser.add_argument("--count", type=int, default=3, help="paths for each clock and check")
    parser.add_argument("--stages", type=int, default=3, help="largest stages for each path")
    args = parser.parse_args()

    # Find the reports
    timing = find_timing(args.run, args.mode)
    slow = find_corner(timing, "slow", args.slow_corner)
    fast = find_corner(timing, "fast", args.fast_corner)
    clocks = read_clocks(os.path.join(timing, slow, "effective.sdc"))
    print(f"worst_paths: {timing}, clocks {', '.join(name for name, _ in clocks)}", file=sys.stderr)

    # Read setup and hold paths
    checks = []
    for check, corner, report, path_type in (("setup", slow, "setup.rpt", "max"), ("hold", fast, "hold.rpt", "min")):
        paths = read_report(os.path.join(timing, corner, report), path_type)
        print(f"worst_paths: {check} at {corner}, {len(paths)} paths read", file=sys.stderr)
        groups = {}
        for path in paths:
            groups.setdefault(path["group"], []).append(path)
        for group, members in groups.items():
            slacks = [path["slack"] for path in members]
            if slacks != sorted(slacks):
                fail(f"the {group} paths of {corner}/{report} are not in order of slack")
        short = [f"{name} ({len(groups.get(name, []))})" for name, _ in clocks if len(groups.get(name, [])) < args.count]
        if short:
            fail(f"{corner}/{report} holds fewer than {args.count} {check} paths for {', '.join(short)}")
        checks.append((check, corner, groups))

    # Write the excerpt
    name = args.name or os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(timing))))
    title = f"Worst paths of {name}"
    out = [title, "=" * len(title), "",
           f"Mode {args.mode}, setup at {slow} and hold at {fast}, from the sign-off timing reports.",
           "Paths are grouped by the clock that captures them, and slack and delays are in ns.",
           "A cell stage is the delay from the previous pin to the cell's output, so it holds the wire",
           "into the cell as well. A net stage is the wire into the endpoint. The clock latency is taken",
           "from the clock edge to the launching and capturing clock pins (for a port, to its reference pin).",
           ""]
    for check, corner, groups in checks:
        for clock, period in clocks:
            heading = f"{clock} {check} at {corner}"
            if period:
                heading += f", period {period:g} ns"
            out += [heading, "-" * len(heading), ""]
            out += table(groups[clock], args.count, args.stages)
            out.append("")
    others = [(check, corner, group, members[0]) for check, corner, groups in checks
              for group, members in groups.items() if group not in dict(clocks)]
    if others:
        out += ["Other path groups", "-----------------", ""]
        for check, corner, group, path in others:
            out.append(f"- {group}, {check} at {corner}: worst slack {path['slack']:+.3f}, "
                       f"``{path['start']}`` to ``{path['end']}``")
        out.append("")
    text = "\n".join(out).rstrip("\n") + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"worst_paths: wrote {args.output}", file=sys.stderr)
    else:
        print(text, end="")


if __name__ == "__main__":
    main()
