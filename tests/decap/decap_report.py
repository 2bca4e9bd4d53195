#!/usr/bin/env python3
# Decap abutment results

import argparse
import collections
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

# A marker within this distance of a joint is laid to that joint
JOINT_REACH = 0.5


def fail(message):
    print(f"decap_report: FAIL, {message}")
    sys.exit(1)


def read_markers(path):
    """Return (rule, x0, y0, x1, y1) for every marker of a KLayout report database."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    rules = {item.findtext("name") for item in root.iter("category")}
    if "M1.b" not in rules:
        fail(f"{path} has no category M1.b, so the deck did not load its Metal1 rules")
    items = root.find("items")
    if items is None:
        fail(f"{path} has no item list")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        numbers = [float(number) for value in values
                   for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.split(":", 1)[-1])]
        if not rule or len(numbers) < 4 or len(numbers) % 2:
            fail(f"cannot read the marker {rule or '(no rule)'} {values}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return markers


def read_segments(path):
    try:
        with open(path, newline="") as handle:
            segments = list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not segments:
        fail(f"{path} lists no segments")
    for segment in segments:
        for key in ("x0", "x1", "y0", "y1"):
            segment[key] = float(segment[key])
        segment["joints"] = [(float(x), left, right) for x, left, right in
                             (joint.split(":") for joint in segment["joints"].split())]
    return segments


def locate(marker, segments):
    """Return the segment and place (a joint or inside) of a marker, or None outside every segment."""
    _, x0, y0, x1, y1 = marker
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    for segment in segments:
        if segment["y0"] <= y < segment["y1"] and segment["x0"] - JOINT_REACH <= x <= segment["x1"] + JOINT_REACH:
            for joint, left, right in segment["joints"]:
                if abs(x - joint) <= JOINT_REACH:
                    return segment, f"{left} | {right}"
            return segment, "inside"
    return None


def short(master):
    return master.removeprefix("sg13g2_")


def main():
    parser = argparse.ArgumentParser(description="Lay the DRC markers of the decap case to its joints")
    parser.add_argument("lyrdb")
    parser.add_argument("segments")
    parser.add_argument("--table", help="write the result of every segment here as CSV")
    args = parser.parse_args()

    markers = read_markers(args.lyrdb)
    segments = read_segments(args.segments)
    print(f"decap_report: {len(markers)} markers, {len(segments)} segments")

    # Lay each marker to its segment
    found = collections.defaultdict(collections.Counter)
    stray = collections.Counter()
    for marker in markers:
        place = locate(marker, segments)
        if place is None:
            stray[marker[0]] += 1
            print(f"decap_report: {marker[0]} outside every segment at ({marker[1]:.3f}, {marker[2]:.3f})")
            continue
        segment, where = place
        found[segment["row"], segment["segment"]][marker[0], where] += 1

    # Check that the control fired
    controls = [segment for segment in segments if segment["neighbour"] == "control"]
    for segment in controls:
        hits = found[segment["row"], segment["segment"]]
        if not any(rule == "M1.b" and where != "inside" for (rule, where) in hits):
            fail("the overlapping control pair shows no M1.b at its joint, so M1.b was not checked")
        listing = ", ".join(f"{rule} {count}" for (rule, _), count in sorted(hits.items()))
        print(f"decap_report: control pair flagged as it must be: {listing}")

    # Print one line for every neighbour and orientation
    print(f"{'neighbour':<22}{'row':<5}{'alone':<14}{'decap_4 both sides':<22}{'decap_8 both sides':<22}")
    rows = []
    failing = []
    for segment in segments:
        if segment["neighbour"] == "control":
            continue
        hits = found[segment["row"], segment["segment"]]
        result = "; ".join(f"{rule} {count} at {where}" for (rule, where), count in sorted(hits.items()))
        rows.append({"row": segment["row"], "neighbour": short(segment["neighbour"]),
                     "orientation": segment["orientation"], "segment": segment["segment"],
                     "result": result or "clean"})
        if hits:
            failing.append(rows[-1])
    lines = collections.OrderedDict()
    for row in rows:
        lines.setdefault((row["neighbour"], row["orientation"]), {})[row["segment"]] = row["result"]
    for (neighbour, orientation), results in lines.items():
        print(f"{neighbour:<22}{orientation:<5}" + "".join(
            f"{results.get(kind, '-'):<14}" if kind == "alone" else f"{results.get(kind, '-'):<22}"
            for kind in ("alone", "decap_4", "decap_8")))

    if args.table:
        with open(args.table, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    # Sum up
    joints = sum(len(segment["joints"]) for segment in segments if segment["neighbour"] != "control")
    print(f"decap_report: {len(rows)} segments with {joints} decap joints, "
          f"{len(failing)} segments flagged, {sum(stray.values())} markers outside the segments")
    for row in failing:
        print(f"decap_report: flagged {row['neighbour']} {row['orientation']} {row['segment']}: {row['result']}")
    if stray:
        fail(f"{sum(stray.values())} markers lie outside every segment and belong to no abutment")
    print("decap_report: PASS, every marker is laid to a segment and the control fired")


if __name__ == "__main__":
    main()
