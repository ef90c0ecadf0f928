#!/usr/bin/env python3
# ------------------------------------------------------------------
# empty_cell.py               Copy of a GDS with one cell emptied
# ------------------------------------------------------------------
"""Usage: empty_cell.py GOOD.gds CELL BAD.gds"""

import sys

import klayout.db as kdb

good, name, bad = sys.argv[1:4]
layout = kdb.Layout()
layout.read(good)
cell = layout.cell(name)
if cell is None:
    sys.exit(f"{good} holds no cell {name}")
cell.clear()
layout.write(bad)
