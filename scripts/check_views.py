#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py              Hand-off GDS read back in KLayout
# ------------------------------------------------------------------
"""Reads a level's hand-off GDS and fails on a cell that is referenced
but undefined or empty, on a missing macro, or on an outline that
differs from the abstract. Exit 1 on a miss, 2 when it cannot run."""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"VIEWS ERROR klayout module missing: {error}")
    sys.exit(2)


def fail(text):
    print(f"VIEWS GDS FAIL {text}")
    sys.exit(1)


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        if "No such file" in str(error):
            print(f"VIEWS ERROR missing file {path}")
            sys.exit(2)
        fail(f"{path} can't be read: {error}")
    return layout


def base_name(name):
    # A merge renames a cell that two sources define as NAME$1.
    return re.sub(r"\$\d+$", "", name)


def lef_size(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"VIEWS ERROR missing file {path}: {error}")
        sys.exit(2)
    found = re.search(rf"MACRO {re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        print(f"VIEWS ERROR {path} gives no size for {macro}")
        sys.exit(2)
    return float(found.group(1)), float(found.group(2))


def netlist_masters(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"VIEWS ERROR missing file {path}: {error}")
        sys.exit(2)
    masters = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M))
    return masters - {"module", "input", "output", "inout", "wire", "assign"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True, help="the level's abstract, for its outline")
    parser.add_argument("--netlist", required=True, help="the level's netlist, for the masters it places")
    parser.add_argument("--kit-gds", action="append", default=[],
                        help="a layout whose own empty cells are accepted")
    args = parser.parse_args()

    layout = read_layout(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds} has top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)

    # Undefined and empty cells
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        fail(f"{args.top}: {len(ghosts)} cells are referenced and undefined, first {ghosts[0]}")
    kit_empty = set()
    for path in args.kit_gds:
        kit = read_layout(path)
        kit_empty |= {cell.name for cell in kit.each_cell() if cell.is_empty()}
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    unexpected = [name for name in empty if base_name(name) not in kit_empty]
    if unexpected:
        fail(f"{args.top}: {unexpected[0]} is referenced and holds nothing"
             + (f", and {len(unexpected) - 1} more" if len(unexpected) > 1 else ""))

    # Every master of the netlist drawn
    defined = {base_name(cell.name) for cell in layout.each_cell()}
    masters = netlist_masters(args.netlist)
    missing = sorted(masters - defined)
    if missing:
        fail(f"{args.top}: {len(missing)} masters of the netlist are not in the GDS, first {missing[0]}")

    # Outline against the abstract
    width, height = lef_size(args.lef, args.top)
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 \
            or abs(box.right - width) > 0.001 or abs(box.top - height) > 0.001:
        fail(f"{args.top}: GDS extent {box} differs from the abstract's {width} x {height} um")

    print(f"VIEWS GDS PASS {args.top}: {layout.cells()} cells, {len(masters)} masters of the netlist drawn, "
          f"{len(empty)} empty cells all empty in the kit's own layouts, extent {width} x {height} um")


if __name__ == "__main__":
    main()
