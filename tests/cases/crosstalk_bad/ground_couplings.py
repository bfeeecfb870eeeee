#!/usr/bin/env python3
"""Copy of a SPEF file with every coupling capacitance grounded"""

import sys

# Move each coupling capacitor to ground at its own node, as an extraction
# with coupling turned off would, so that every net keeps its total.
source, target = sys.argv[1], sys.argv[2]
grounded = 0
section = ""
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*"):
            section = line.split()[0] if line.strip() else section
        else:
            fields = line.split()
            if section == "*CAP" and len(fields) == 4:
                line = f"{fields[0]} {fields[1]} {fields[3]}\n"
                grounded += 1
        writer.write(line)
if grounded == 0:
    sys.exit(f"ground_couplings: {source} holds no coupling capacitance to ground")
print(f"ground_couplings: {grounded} coupling entries grounded in {target}")
