#!/usr/bin/env python3
# Report database without one rule

import sys
import xml.etree.ElementTree as ElementTree

rule = sys.argv[1]
tree = ElementTree.parse(sys.stdin)
items = tree.getroot().find("items")
dropped = [item for item in items.findall("item") if (item.findtext("category") or "").strip("'") == rule]
for item in dropped:
    items.remove(item)
tree.write(sys.stdout, encoding="unicode")
print(f"drop_markers: {len(dropped)} {rule} markers dropped", file=sys.stderr)
