#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_straps.py             Supply straps of an abstract at its edges
# ------------------------------------------------------------------
"""Fails unless every supply strap of the abstract's top layer, taken
as a row of pin shapes at one height, starts on the west die edge and
ends on the east one, with no obstruction of that layer between a
strap's end and its edge. Exit 1 on a miss, 2 when it cannot run."""

import argparse
import re
import sys
from collections import defaultdict


def stop(text):
    print(f"STRAPS ERROR {text}")
    sys.exit(2)


def read_macro(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"missing file {path}: {error}")
    found = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not found:
        stop(f"{path} holds no macro {name}")
    return found.group(1)


def rects_by_layer(text):
    rects = defaultdict(list)
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 5:
                stop(f"unparsed line: {line.strip()}")
            rects[layer].append(tuple(float(word) for word in words[1:5]))
    return rects


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    args = parser.parse_args()

    macro = read_macro(args.lef, args.macro)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro, re.M)
    if not size:
        stop(f"{args.macro} has no SIZE")
    width = float(size.group(1))

    supplies = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
        rects = rects_by_layer(pin.group(2)).get(args.layer, [])
        if use and use.group(1) in ("POWER", "GROUND") and rects:
            supplies[pin.group(1)] = rects
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro, re.S | re.M)
    blocked = rects_by_layer(obstruction.group(1)).get(args.layer, []) if obstruction else []

    if not supplies:
        stop(f"{args.macro} has no supply pin on {args.layer}")
    straps = sum(len(rects) for rects in supplies.values())

    misses = []
    rows = 0
    for net, rects in sorted(supplies.items()):
        by_row = defaultdict(list)
        for x1, y1, x2, y2 in rects:
            by_row[(y1, y2)].append((x1, x2))
        for (y1, y2), spans in sorted(by_row.items()):
            rows += 1
            west = min(x1 for x1, _ in spans)
            east = max(x2 for _, x2 in spans)
            for end, gap in (("west", (0.0, west)), ("east", (east, width))):
                if gap[1] - gap[0] > 1e-6:
                    covered = any(b[0] < gap[1] and b[2] > gap[0] and b[1] < y2 and b[3] > y1 for b in blocked)
                    misses.append(f"{net} strap at y = {y1:.2f} to {y2:.2f} ends {gap[1] - gap[0]:.2f} um "
                                  f"inside the {end} edge" + (", obstructed up to it" if covered else ""))

    for miss in misses:
        print(f"STRAPS MISS {args.macro}: {miss}")
    if misses:
        print(f"STRAPS FAIL {args.macro}: {len(misses)} of {2 * rows} strap ends short of the die edge")
        sys.exit(1)
    print(f"STRAPS PASS {args.macro}: {rows} straps of {', '.join(sorted(supplies))} on {args.layer}, "
          f"{straps} shapes, every one reaching its die edge")


if __name__ == "__main__":
    main()
