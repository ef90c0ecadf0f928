#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_converter_gds.py       Converter GDS stub from its LEF
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Layer numbers of the kit's stream map
METAL_LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
TEXT = 25
BOUNDARY = (189, 4)


def read_abstract(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)", text, re.MULTILINE).group(1)
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((name, layer, tuple(float(value) for value in words[1:5])))
    return macro, width, height, pins


def main():
    parser = argparse.ArgumentParser(description="Write the converter's GDS stub: outline, pins and labels.")
    parser.add_argument("out", type=Path, help="build folder for beat_converter.gds")
    parser.add_argument("--lef", type=Path, default=Path(__file__).resolve().parent / "beat_converter.lef")
    arguments = parser.parse_args()

    macro, width, height, pins = read_abstract(arguments.lef)
    if not pins:
        sys.exit(f"no pins found in {arguments.lef}")

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(macro)

    outline = layout.layer(*BOUNDARY)
    cell.shapes(outline).insert(db.DBox(0, 0, width, height))

    # Pins, each drawn in metal under its pin shape
    for name, layer, (left, bottom, right, top) in pins:
        number = METAL_LAYERS[layer]
        box = db.DBox(left, bottom, right, top)
        cell.shapes(layout.layer(number, DRAWING)).insert(box)
        cell.shapes(layout.layer(number, PIN)).insert(box)
        label = db.DText(name, db.DTrans(box.center().x, box.center().y))
        label.size = min(box.width(), box.height()) / 2
        cell.shapes(layout.layer(number, TEXT)).insert(label)

    arguments.out.mkdir(parents=True, exist_ok=True)
    target = arguments.out / f"{macro}.gds"
    layout.write(str(target))
    print(f"{target}: {len(pins)} pin shapes, {width:g} x {height:g} um")


if __name__ == "__main__":
    main()
