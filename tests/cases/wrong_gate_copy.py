#!/usr/bin/env python3
"""Wrong copy of a split clock gate"""

import argparse
import re
import sys

# Rewire one pin of the first gate copy to a net that its gate does not use
parser = argparse.ArgumentParser(description="Give the first copy of a split clock gate a wrong enable.")
parser.add_argument("pin", choices=["GATE", "SCE"])
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
copy = re.search(r"sg13g2_slgcp_1 (\\\S+_copy1)\s+\((.*?)\);", text, re.S)
if not copy:
    sys.exit("wrong_gate_copy: no copy of a split clock gate in the netlist")
gates = re.findall(r"sg13g2_slgcp_1 \\?(\S+)\s+\((.*?)\);", text, re.S)
base = copy.group(1).lstrip("\\")[: -len("_copy1")]
others = [body for name, body in gates if not name.startswith(base)]
if arguments.pin == "GATE":
    net = re.search(r"\.GATE\(([^()]*)\)", others[0]).group(1)
else:
    net = "scan_in[0]"
body = re.sub(r"\.%s\([^()]*\)" % arguments.pin, lambda match: ".%s(%s)" % (arguments.pin, net), copy.group(2))
open(arguments.output, "w").write(text[: copy.start(2)] + body + text[copy.end(2):])
print(f"wrong_gate_copy: {arguments.pin} of {copy.group(1).lstrip(chr(92))} now on {net.strip()}")
