#!/usr/bin/env python3
# ------------------------------------------------------------------
# swap_reference.py           Copy of a hand-off SDC on another register
# ------------------------------------------------------------------
"""Usage: swap_reference.py GOOD.sdc PIN BAD.sdc"""

import re
import sys

good, pin, bad = sys.argv[1:4]
with open(good) as stream:
    text = stream.read()

# The head keeps the layout tool's slacks and names the old pin, so
# only the constraints move to the new one.
found = re.search(r"^# reference pin: (\S+)$", text, re.MULTILINE)
if not found:
    sys.exit(f"{good} names no reference pin")
reference = found.group(1)
if reference == pin:
    sys.exit(f"{pin} is the reference pin of {good} already")
head, separator, body = text.partition("\n\n")
old = f"[get_pins {{{reference}}}]"
count = body.count(old)
if count == 0:
    sys.exit(f"{good} uses {reference} in no constraint")

with open(bad, "w") as stream:
    stream.write(head + separator + body.replace(old, f"[get_pins {{{pin}}}]"))
print(f"{bad}: {count} constraints on {pin} in place of {reference}")
