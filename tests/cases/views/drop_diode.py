#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_diode.py               Copy of a SPICE netlist less one diode
# ------------------------------------------------------------------
"""Usage: drop_diode.py GOOD.cdl BAD.cdl"""

import sys

good, bad = sys.argv[1:3]
with open(good) as stream:
    lines = stream.readlines()

# An instance runs on over its continuation lines
start = None
for number, line in enumerate(lines):
    if line.startswith("X"):
        start = number
    elif not line.startswith("+"):
        start = None
    end = number + 1
    if start is not None and (end == len(lines) or not lines[end].startswith("+")):
        if line.split()[-1] == "sg13g2_antennanp":
            break
else:
    sys.exit(f"{good} holds no sg13g2_antennanp")

with open(bad, "w") as stream:
    stream.writelines(lines[:start] + lines[end:])
print(f"{bad}: {lines[start].split()[0]} left out")
