#!/usr/bin/env python3
"""Compare the metal-only change with the routed base: spares used, nets routed again, layers changed, bit-to-pin slack."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

FROZEN = ["Metal4", "Via3", "Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
VIA_LAYERS = {
    "Via1": ("Metal1", "Via1", "Metal2"),
    "Via2": ("Metal2", "Via2", "Metal3"),
    "Via3": ("Metal3", "Via3", "Metal4"),
    "Via4": ("Metal4", "Via4", "Metal5"),
    "TopVia1": ("Metal5", "TopVia1", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopVia2", "TopMetal2"),
}
SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_(.+)_\d+$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def log(text):
    print(f"polarity_changes: {text}", flush=True)


def section(text, name, path):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"polarity_changes: no {name} section in {path}")
    return match.group(1)


def polarity_flop(path):
    """Name the spare flop that holds the polarity bit in the change file of the mapping."""
    try:
        with open(path) as handle:
            spares = json.load(handle)["spares"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"polarity_changes: cannot read the spares of {path}: {error}")
    flops = [entry["cell"] for entry in spares if entry.get("role", "").startswith("ring_controller.trigger_polarity$")]
    if len(flops) != 1:
        sys.exit(f"polarity_changes: {len(flops)} spare flops hold ring_controller.trigger_polarity in {path}")
    return flops[0]


def bit_to_pin(path, flop):
    """Read the setup path from the polarity flop to trigger_out out of the stage's timing report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"polarity_changes: cannot read the timing report: {error}")
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = [block for block in blocks if re.match(r"Startpoint: %s\s" % re.escape(flop), block)
             and re.search(r"^Endpoint: trigger_out \(output port", block, re.M) and re.search(r"^Path Type: max$", block, re.M)]
    if not found:
        return None
    if len(found) > 1:
        sys.exit(f"polarity_changes: {len(found)} setup paths from {flop} to trigger_out in {path}")
    block = found[0]

    def values(label):
        return [float(match.group(1)) for match in re.finditer(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+%s" % label, block, re.M)]

    def times(label):
        return [float(match.group(1)) for match in re.finditer(r"^\s+(-?\d+\.\d+)\s+%s" % label, block, re.M)]

    edges = [float(match.group(1)) for match in re.finditer(r"^\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+clock \S+ \(rise edge\)", block, re.M)]
    latencies = values(r"clock network delay \((?:propagated|ideal)\)")
    uncertainty = values("clock uncertainty")
    pessimism = values("clock reconvergence pessimism") or [0.0]
    output_delay = values("output external delay")
    arrival = times("data arrival time")
    slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if len(edges) != 2 or len(latencies) != 2 or len(uncertainty) != 1 or len(pessimism) != 1 \
            or len(output_delay) != 1 or not arrival or not slack:
        sys.exit(f"polarity_changes: cannot read the path from {flop} to trigger_out in {path}")
    corner = re.search(r"^Corner: (\S+)", block, re.M)
    return {
        "corner": corner.group(1) if corner else "-",
        "period": edges[1] - edges[0],
        "uncertainty": -uncertainty[0],
        "output_delay": -output_delay[0],
        "launch": edges[0] + latencies[0],
        "capture": latencies[1],
        "pessimism": pessimism[0],
        "arrival": arrival[0],
        "slack": float(slack.group(1)),
    }


class Layout:
    """Cells, connections and wire shapes of a DEF file."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.via_layers = {}
        vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
        for statement in (vias.group(1).split(";") if vias else []):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "+ LAYERS" in statement:
                index = words.index("LAYERS")
                self.via_layers[words[1]] = tuple(words[index + 1:index + 4])
            else:
                self.via_layers[words[1]] = tuple(sorted(set(re.findall(r"\+ RECT (\S+)", statement))))
        self.cells = {}
        for statement in section(text, "COMPONENTS", path).split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                self.cells[words[1]] = (words[2], place.groups() if place else None)
        self.pins = {}
        self.shapes = {}
        for statement in section(text, "NETS", path).split(";\n"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            head = statement.split("+", 1)[0]
            for instance, pin in PIN.findall(head):
                self.pins[(instance, pin)] = name
            self.shapes[name] = self.route_shapes(statement, name)
        self.special = section(text, "SPECIALNETS", path)

    def via(self, name):
        if name in self.via_layers:
            return self.via_layers[name]
        prefix = name.split("_")[0]
        if prefix not in VIA_LAYERS:
            sys.exit(f"polarity_changes: unknown via {name} in {self.path}")
        return VIA_LAYERS[prefix]

    def route_shapes(self, statement, net):
        """Turn a net's routing statements into a set of (layers, shape) entries."""
        shapes = set()
        for match in re.finditer(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)(.*?)(?=\+ [A-Z]|$)", statement, re.S):
            for path in re.split(r"\bNEW\b", match.group(1)):
                tokens = re.findall(r"\(|\)|[^\s()]+", path)
                if not tokens:
                    continue
                layer = tokens[0]
                x = y = None
                index = 1
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        new_x = x if values[0] == "*" else int(values[0])
                        new_y = y if values[1] == "*" else int(values[1])
                        if x is not None and (new_x, new_y) != (x, y):
                            shapes.add(((layer,), ("wire", min(x, new_x), min(y, new_y), max(x, new_x), max(y, new_y))))
                        x, y = new_x, new_y
                        index = close + 1
                    elif token == "RECT":
                        values = [int(value) for value in tokens[index + 2:index + 6]]
                        shapes.add(((layer,), ("rect", x + values[0], y + values[1], x + values[2], y + values[3])))
                        index += 7
                    elif token in ("MASK", "STYLE", "TAPERRULE"):
                        index += 2
                    elif token in ("TAPER", "VIRTUAL"):
                        index += 1
                    else:
                        shapes.add((self.via(token), ("via", token, x, y)))
                        index += 1
        return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed base layout (DEF)")
    parser.add_argument("--changed", required=True, help="layout of the change (DEF)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--change", required=True, help="change file of the spare mapping (JSON)")
    parser.add_argument("--timing", required=True, help="timing report of the changed layout")
    arguments = parser.parse_args()

    log(f"reading {arguments.base}")
    base = Layout(arguments.base)
    log(f"reading {arguments.changed}")
    changed = Layout(arguments.changed)
    faults = []
    lines = []

    # Cells must stay the same cells in the same places
    added = sorted(set(changed.cells) - set(base.cells))
    removed = sorted(set(base.cells) - set(changed.cells))
    altered = sorted(name for name in set(base.cells) & set(changed.cells) if base.cells[name] != changed.cells[name])
    for label, names in (("added", added), ("removed", removed), ("resized or moved", altered)):
        lines.append(f"Cells {label}: {len(names)}")
        for name in names[:10]:
            lines.append(f"  {name}")
        if names:
            faults.append(f"{len(names)} cells {label}, such as {names[0]}")

    # Pins that moved to another net
    moved = sorted(key for key in set(base.pins) | set(changed.pins) if base.pins.get(key) != changed.pins.get(key))
    used = defaultdict(set)
    rewired = []
    for instance, pin in moved:
        match = SPARE.match(instance)
        if instance == "PIN":
            faults.append(f"port {pin} changed its net")
        elif match and match.group(1) != "tie":
            used[instance].add(pin)
        else:
            rewired.append((instance, pin))
    by_type = Counter()
    by_island = defaultdict(Counter)
    lines.append("")
    lines.append(f"Spare cells used: {len(used)}")
    for instance in sorted(used):
        island, kind = SPARE.match(instance).groups()
        by_type[kind] += 1
        by_island[island][kind] += 1
        moves = [f"{pin}: {base.pins.get((instance, pin), '-')} -> {changed.pins.get((instance, pin), '-')}"
                 for pin in sorted(used[instance])]
        lines.append(f"  {instance:34s} " + ", ".join(moves))
    lines.append("")
    lines.append("Spare cells used by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_type.items())))
    lines.append("Spare cells used by island:")
    for island in sorted(by_island):
        lines.append(f"  {island:12s} " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_island[island].items())))
    lines.append("")
    lines.append(f"Pins of the base rewired: {len(rewired)}")
    for instance, pin in rewired:
        lines.append(f"  {instance}/{pin}: {base.pins.get((instance, pin), '-')} -> {changed.pins.get((instance, pin), '-')}")

    # Nets whose wires changed, and the layers that they changed
    names = sorted(set(base.shapes) | set(changed.shapes))
    rerouted = [name for name in names if base.shapes.get(name, set()) != changed.shapes.get(name, set())]
    layers = Counter()
    for name in rerouted:
        for layer_list, _ in base.shapes.get(name, set()) ^ changed.shapes.get(name, set()):
            for layer in layer_list:
                layers[layer] += 1
    if base.special != changed.special:
        faults.append("the special (supply) wiring changed")
        layers["supply wiring"] += 1
    lines.append("")
    lines.append(f"Nets routed again: {len(rerouted)}")
    for name in rerouted:
        lines.append(f"  {name}")
    lines.append("")
    lines.append("Shapes changed by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"))
    for layer in FROZEN:
        if layers[layer]:
            faults.append(f"{layers[layer]} shapes changed on the frozen layer {layer}")
    lines.append("Frozen layers: " + ", ".join(FROZEN) + (" unchanged" if not any(layers[layer] for layer in FROZEN) else " CHANGED"))

    # Setup slack from the polarity bit to the pin, against what the output delay leaves of the period
    flop = polarity_flop(arguments.change)
    log(f"reading the path from {flop} to trigger_out in {arguments.timing}")
    path = bit_to_pin(arguments.timing, flop)
    lines.append("")
    if path is None:
        faults.append(f"no setup path from {flop} to trigger_out in {arguments.timing}")
        lines.append(f"Bit to pin: no setup path from {flop} to trigger_out in the timing report")
    else:
        budget = path["period"] - path["uncertainty"] - path["output_delay"]
        data = path["arrival"] - path["launch"]
        skew = path["capture"] + path["pessimism"] - path["launch"]
        # Each figure of the report is rounded to 1 ps, so the sum may miss the slack by a few
        if abs(budget - data + skew - path["slack"]) > 0.003:
            sys.exit(f"polarity_changes: the path from {flop} to trigger_out does not add up to its slack {path['slack']:.3f}")
        lines.append(f"Bit to pin: {flop} (ring_controller.trigger_polarity) to trigger_out, setup at the {path['corner']} corner")
        rows = [
            ("Left by the output delay", budget, f"(period {path['period']:.3f} - uncertainty {path['uncertainty']:.3f}"
                                                 f" - output delay {path['output_delay']:.3f})"),
            ("Flop clock pin to trigger_out", data, ""),
            ("Clock, capture less launch", skew, f"(capture {path['capture']:.3f} + pessimism {path['pessimism']:.3f}"
                                                 f" - launch {path['launch']:.3f})"),
            ("Setup slack", path["slack"], ""),
        ]
        for label, value, detail in rows:
            lines.append(f"  {label:30s} {value:+7.3f} ns  {detail}".rstrip())
        log(f"bit to pin: {data:.3f} ns of the {budget:.3f} ns budget, slack {path['slack']:+.3f} ns")
        if path["slack"] < 0:
            faults.append(f"the path from {flop} to trigger_out misses its budget by {-path['slack']:.3f} ns")

    lines.append("")
    if faults:
        lines.append("FAULTS:")
        lines.extend(f"  {fault}" for fault in faults)
    else:
        lines.append("The change is metal-only: no cell added, removed or moved, and only Metal1 to Metal3, Via1 and Via2 changed.")
        lines.append("The path from the polarity bit to trigger_out meets its budget.")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"{len(used)} spares used, {len(rewired)} base pins rewired, {len(rerouted)} nets routed again")
    log("layers changed: " + (", ".join(sorted(layers)) or "none"))
    for fault in faults:
        log(f"FAULT {fault}")
    log(f"report in {arguments.report}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
