#!/usr/bin/env python3
"""Copy of a netlist with one scan chain cut"""

import re
import sys

# Tie the scan input of one flip-flop deep inside the netlist to 0, as an
# open or a lost stitch would leave it.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
inputs = list(re.finditer(r"\.SI\(([^()]+)\)", text))
if len(inputs) < 2:
    sys.exit(f"cut_chain: {source} has no scan flip-flops to cut")
victim = inputs[len(inputs) // 2]
print(f"cut_chain: scan input on net {victim.group(1).strip()} tied to 0")
with open(target, "w") as handle:
    handle.write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
