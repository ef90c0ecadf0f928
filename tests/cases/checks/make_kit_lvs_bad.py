#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_kit_lvs_bad.py         Bad case for the PDK LVS deck's run
# ------------------------------------------------------------------
# Copies the PDK's sg13g2_inv_1 layout as top cell kit_lvs_bad, and
# writes a netlist of the same cell whose two transistors have gate and
# drain swapped, so the deck must report a mismatch. With --good the
# netlist is the PDK's own, for a run that must match.

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--kit-gds", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--cdl", required=True)
parser.add_argument("--good", action="store_true")
args = parser.parse_args()

kit = db.Layout()
kit.read(args.kit_gds)
layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("kit_lvs_bad")
source = kit.cell("sg13g2_inv_1")
for layer in kit.layer_indexes():
    target = layout.layer(kit.get_info(layer))
    top.shapes(target).insert(source.shapes(layer))
layout.write(args.gds)

if args.good:
    devices = ["MN0 Y A VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1",
               "MP0 Y A VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1"]
else:
    devices = ["MN0 A Y VSS VSS sg13_lv_nmos m=1 w=740.00n l=130.00n ng=1",
               "MP0 A Y VDD VDD sg13_lv_pmos m=1 w=1.12u l=130.00n ng=1"]
with open(args.cdl, "w") as handle:
    handle.write("\n".join([".SUBCKT kit_lvs_bad Y A VDD VSS", *devices, ".ENDS kit_lvs_bad", ""]))
