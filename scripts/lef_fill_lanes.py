#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_fill_lanes.py           Fill lanes as a layer's obstruction
# ------------------------------------------------------------------
"""Replace a layer's whole-block obstruction by the lanes of its fill.

The abstract writer blocks every layer that holds a shape over the
whole block. The partition's TopMetal2 holds fill alone, in lanes
between the top's supply straps, so its obstruction is written as one
rectangle for each row of fill squares, from the first square to the
last.
"""

import argparse
import re
import sys

FILL = re.compile(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the FILLS section")
    parser.add_argument("--lef", required=True, help="abstract to rewrite in place")
    parser.add_argument("--layer", required=True, help="layer that holds fill alone")
    return parser.parse_args()


def fill_rows(def_file, layer):
    units = None
    rows = {}
    in_fills = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("FILLS"):
                in_fills = True
            elif line.startswith("END FILLS"):
                break
            elif in_fills:
                match = FILL.match(line)
                if match and match.group(1) == layer:
                    x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                    left, right = rows.get((y0, y1), (x0, x1))
                    rows[(y0, y1)] = (min(left, x0), max(right, x1))
    if units is None:
        sys.exit(f"lef_fill_lanes: no UNITS line in {def_file}")
    return units, rows


def main():
    args = parse_args()
    units, rows = fill_rows(args.def_file, args.layer)
    if not rows:
        sys.exit(f"lef_fill_lanes: no fill on {args.layer} in {args.def_file}")

    text = open(args.lef).read()
    block = re.compile(r"(\n\s*LAYER " + re.escape(args.layer) + r" ;\n)(\s*RECT [^\n]*;\n)+")
    found = block.findall(text)
    if len(found) != 1:
        sys.exit(f"lef_fill_lanes: expected one obstruction on {args.layer} in {args.lef}, found {len(found)}")

    rects = "".join(
        f"     RECT  {x0 / units:g} {y0 / units:g} {x1 / units:g} {y1 / units:g} ;\n"
        for (y0, y1), (x0, x1) in sorted(rows.items())
    )
    text = block.sub(lambda match: match.group(1) + rects, text)
    with open(args.lef, "w") as handle:
        handle.write(text)
    print(f"FIGURE lef_fill_lanes_{args.layer} {len(rows)}")


if __name__ == "__main__":
    main()
