#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion_map.py           Picture of global-route overflow edges
# ------------------------------------------------------------------
"""Draw the die, its macros and every overflowed gcell edge of a
global-route congestion report, and print the overflow by area.

A report is only current where the route's log announced overflow.
After a route without overflow the router leaves the old markers in
the file, so no report is given then."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

EDGE = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name, float(x) / units, float(y) / units, width, height))
    return die, macros


def read_report(path):
    edges = []
    for kind, nets, capacity, usage, over, x0, y0, x1, y1 in EDGE.findall(open(path).read()):
        edges.append((kind[0], int(capacity), int(usage), int(over),
                      float(x0), float(y0), float(x1), float(y1)))
    if not edges and "violation type" in open(path).read():
        sys.exit(f"congestion_map: no edge parsed in {path}")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="omitted where the route ended with no overflow")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_sizes(args.lef))
    edges = read_report(args.report) if args.report else []

    # Overflow by 200 x 100 um area
    tracks = sum(edge[3] for edge in edges)
    print(f"{args.title}: {tracks} tracks over on {len(edges)} edges")
    areas = collections.Counter()
    for kind, capacity, usage, over, x0, y0, x1, y1 in edges:
        areas[(kind, int(x0 // 200) * 200, int(y0 // 100) * 100)] += over
    for (kind, x, y), over in sorted(areas.items(), key=lambda item: -item[1]):
        direction = "vertical" if kind == "V" else "horizontal"
        print(f"  {direction:10s} x {x:5d}-{x + 200:<5d} y {y:5d}-{y + 100:<5d} {over:4d}")

    # Drawing
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("congestion")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    edge_layers = [layout.layer(10 + level, 0) for level in range(3)]
    top.shapes(die_layer).insert(db.DBox(*die))
    for name, x, y, width, height in macros:
        top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
        top.shapes(macro_layer).insert(db.DText(name, db.DTrans(x + 5, y + height / 2)))

    # Each edge is drawn 20 um wide so that a single one shows
    for kind, capacity, usage, over, x0, y0, x1, y1 in edges:
        level = 0 if over <= 1 else 1 if over <= 3 else 2
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(edge_layers[level]).insert(db.DBox(cx - 10, cy - 10, cx + 10, cy + 10))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    view.show_layout(layout, False)
    view.max_hier()
    styles = [(die_layer, 0x000000, 0x000000, 1), (macro_layer, 0x606060, 0xd8d8d8, 0),
              (edge_layers[0], 0xe0a000, 0xffc000, 0), (edge_layers[1], 0xe06000, 0xff7000, 0),
              (edge_layers[2], 0xc00000, 0xff0000, 0)]
    view.clear_layers()
    for layer, frame, fill, dither in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 1 if dither else 0
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(die[0] - 50, die[1] - 50, die[2] + 50, die[3] + 50))
    width = 1600
    height = int(width * (die[3] - die[1] + 100) / (die[2] - die[0] + 100))
    view.save_image(args.png, width, height)


if __name__ == "__main__":
    main()
