#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_kit_offgrid.py        Metal1 pin grid outside kit memories
# ------------------------------------------------------------------
# The kit's single-port SRAM layouts carry Metal1 pin vertices off the
# 5 nm drawing grid. Inside a hardened partition the top's deck counts
# them, so this check counts the off-grid vertices of the kit cells and
# of everything else apart, and fails on any outside the kit cells.

import argparse
import re
import sys

GRID_NM = 5
METAL1_PIN = (8, 2)
KIT_CELL = re.compile(r"^RM_IHPSG13_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"CHECK ERROR kit_offgrid: {error}")
        return 2

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        print(f"CHECK ERROR kit_offgrid: cannot read {arguments.gds}: {error}")
        return 2
    top = layout.cell(arguments.top)
    layer = layout.find_layer(*METAL1_PIN)
    if top is None or layer is None:
        print(f"CHECK ERROR kit_offgrid: no cell {arguments.top} or no Metal1 pin layer")
        return 2
    step = round(GRID_NM * 1e-3 / layout.dbu)

    # Vertices by owner
    kit = 0
    own = 0
    examples = []
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        owners = [element.inst().cell.name for element in shapes.path()]
        inside_kit = any(KIT_CELL.match(name) for name in owners + [shapes.cell().name])
        polygon = shapes.shape().polygon
        if polygon is not None:
            for point in polygon.transformed(shapes.trans()).each_point_hull():
                if point.x % step or point.y % step:
                    if inside_kit:
                        kit += 1
                    else:
                        own += 1
                        if len(examples) < 3:
                            examples.append((point.x * layout.dbu, point.y * layout.dbu))
        shapes.next()

    print(f"off-grid Metal1 pin vertices: {kit} in kit memories, {own} elsewhere")
    if own:
        print(f"CHECK FAIL kit_offgrid: {own} off-grid vertices outside kit memories, such as {examples}")
        return 1
    print("CHECK PASS kit_offgrid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
