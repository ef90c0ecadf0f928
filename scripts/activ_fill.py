#!/usr/bin/env python3
# ------------------------------------------------------------------
# activ_fill.py               Activ fill in a macro's keep-out ring
# ------------------------------------------------------------------
"""Draw Activ fill squares in the keep-out ring around a macro.

The ring holds no cell, so the rows' decap cells bring no Activ there,
and the router's fill covers metal only. The squares go into the top
cell of the GDS, clear of the macro and of every drawn shape that the
kit's Activ fill rules space them from.
"""

import argparse
import sys

import klayout.db as db

# Kit spacing of Activ:filler to drawn layers (AFil.c, AFil.c1, AFil.d,
# AFil.e), each with a margin of 0.1 um
KEEP_CLEAR = {
    (1, 0): 0.52,     # Activ
    (5, 0): 1.20,     # GatPoly
    (6, 0): 1.20,     # Cont
    (31, 0): 1.10,    # NWell
    (32, 0): 1.10,    # nBuLay
    (26, 0): 1.10,    # TRANS
}
FILL_LAYER = (1, 22)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="layout to read")
    parser.add_argument("--out", required=True, help="layout to write")
    parser.add_argument("--macro", required=True, help="cell whose ring is filled")
    parser.add_argument("--ring", type=float, required=True, help="ring width in um")
    parser.add_argument("--clear", type=float, required=True, help="gap to the macro in um")
    parser.add_argument("--square", type=float, default=4.0, help="side of a square in um")
    parser.add_argument("--space", type=float, default=1.2, help="gap between squares in um")
    parser.add_argument("--min-area", type=float, default=1000.0,
                        help="fewest um2 of fill that counts as a success")
    return parser.parse_args()


def main():
    args = parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    um = lambda value: int(round(value / layout.dbu))

    macros = [inst for inst in top.each_inst() if inst.cell.name == args.macro]
    if len(macros) != 1:
        sys.exit(f"activ_fill: expected one instance of {args.macro} in {top.name}, found {len(macros)}")
    macro = macros[0].bbox()
    outer = macro.enlarged(um(args.ring), um(args.ring))
    die = top.bbox()
    area = db.Region(outer & die) - db.Region(macro.enlarged(um(args.clear), um(args.clear)))

    # Keep-outs
    search = outer.enlarged(um(5.0), um(5.0))
    for (layer, datatype), clear in KEEP_CLEAR.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(index, search))
        area -= shapes.sized(um(clear))
    # The router's metal fill comes as one cell over the whole die, which
    # is no device.
    for inst in top.each_inst():
        name = inst.cell.name
        if inst.bbox().overlaps(outer) and name != args.macro and not name.endswith("_DEF_FILL"):
            area -= db.Region(inst.bbox().enlarged(um(1.5), um(1.5)))
    area.merge()

    # Squares on a grid
    side = um(args.square)
    pitch = side + um(args.space)
    grid = db.Region()
    for y in range(outer.bottom, outer.top - side, pitch):
        for x in range(outer.left, outer.right - side, pitch):
            grid.insert(db.Box(x, y, x + side, y + side))
    squares = grid.inside(area)

    filled = squares.area() * layout.dbu ** 2
    print(f"FIGURE activ_fill_squares {squares.count()}")
    print(f"FIGURE activ_fill_um2 {filled:.0f}")
    if filled < args.min_area:
        sys.exit(f"activ_fill: only {filled:.0f} um2 of fill fits around {args.macro}")

    top.shapes(layout.layer(*FILL_LAYER)).insert(squares)
    layout.write(args.out)


if __name__ == "__main__":
    main()
