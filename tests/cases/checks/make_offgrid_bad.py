#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_offgrid_bad.py         Bad case for the Metal1 pin grid check
# ------------------------------------------------------------------
# Writes a small layout whose top cell holds one Metal1 pin box 1 nm
# off the drawing grid, beside a stand-in kit memory cell whose own
# off-grid pin the check must not count.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
pin = layout.layer(8, 2)

memory = layout.create_cell("RM_IHPSG13_1P_256x48_c2_bm_bist")
memory.shapes(pin).insert(db.Box(1001, 0, 1601, 600))

top = layout.create_cell("phase_meter")
top.insert(db.CellInstArray(memory.cell_index(), db.Trans(db.Point(10000, 10000))))
top.shapes(pin).insert(db.Box(20001, 20000, 20601, 20600))

layout.write(sys.argv[1])
