#!/usr/bin/env python3
# ------------------------------------------------------------------
# edge_picture.py             Picture of a window of a GDS
# ------------------------------------------------------------------
"""Draws the grid layers of a window of a layout as a PNG, for the run
records. Exit 2 when it cannot run."""

import argparse
import sys

try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError as error:
    print(f"PICTURE ERROR klayout module missing: {error}")
    sys.exit(2)

# GDS layer, colour and label of each drawn layer
LAYERS = [
    ((8, 0), 0x9090ff, "Metal1"),
    ((30, 0), 0x40c040, "Metal3"),
    ((126, 0), 0xe0a000, "TopMetal1"),
    ((134, 0), 0xd02020, "TopMetal2"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--size", default="800,600", help="width,height in pixels")
    parser.add_argument("--die", required=True, help="x1,y1,x2,y2 of the die in um, drawn as a frame")
    args = parser.parse_args()

    x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
    width, height = (int(value) for value in args.size.split(","))

    view = klay.LayoutView()
    try:
        index = view.load_layout(args.gds, False)
    except RuntimeError as error:
        print(f"PICTURE ERROR {args.gds} can't be read: {error}")
        sys.exit(2)
    view.max_hier()

    # Die outline, drawn into the loaded copy only
    layout = view.cellview(index).layout()
    outline = layout.layer(kdb.LayerInfo(255, 0))
    die = kdb.DBox(*(float(value) for value in args.die.split(",")))
    layout.top_cell().shapes(outline).insert(die)
    view.clear_layers()
    for (layer, datatype), colour, name in LAYERS:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5
        view.insert_layer(view.end_layers(), properties)
    frame = klay.LayerPropertiesNode()
    frame.source = f"255/0@{index + 1}"
    frame.name = "die"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    frame.width = 2
    view.insert_layer(view.end_layers(), frame)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    view.save_image(args.png, width, height)
    print(f"PICTURE {args.png}: {args.gds} from ({x1}, {y1}) to ({x2}, {y2}) um")


if __name__ == "__main__":
    main()
