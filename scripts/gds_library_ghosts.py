#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_library_ghosts.py       A level's GDS ready to merge
# ------------------------------------------------------------------
"""Copy of a level's GDS ready to be read after the library GDS files.

Reading a GDS into a layout that already holds a cell of the same name
adds the new cell's shapes and instances to it. A level's GDS holds
its own copy of each library cell that it uses, so every such cell
would be drawn twice, and a cell that two libraries draw differently
under one name (some SRAM leaf cells) would become the union of both.
Here a cell that a library draws exactly alike, down to its leaves,
is left empty, so the library's copy is the only one, and a cell that
a library draws differently is renamed, so it stays the level's own.
"""

import argparse
import sys

import klayout.db as db


def signature(layout, cell):
    instances = sorted((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                        str(instance.a), str(instance.b)) for instance in cell.each_inst())
    shapes = {}
    texts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[key] = region.merged()
        labels = {(text.string, text.x, text.y) for text in db.Texts(cell.shapes(index)).each()}
        if labels:
            texts[key] = labels
    return instances, shapes, texts


def same_signature(first, second):
    if first[0] != second[0] or first[2] != second[2] or first[1].keys() != second[1].keys():
        return False
    return all((first[1][key] ^ second[1][key]).is_empty() for key in first[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, help="the level's GDS")
    parser.add_argument("--top", required=True, help="the level's top cell")
    parser.add_argument("--library", action="append", required=True, help="a library GDS (repeat)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.library:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            library.setdefault(cell.name, (layout, cell))

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"{arguments.gds}: no cell {arguments.top}")
    if arguments.top in library:
        sys.exit(f"{arguments.top} is a library cell")

    # A cell is alike when its own shapes and instances match the
    # library's and each cell below it is alike too.
    alike = {}

    def is_alike(cell):
        if cell.name not in alike:
            children = [layout.cell(index) for index in cell.each_child_cell()]
            result = cell.name in library and all(is_alike(child) for child in children)
            if result:
                library_layout, library_cell = library[cell.name]
                result = same_signature(signature(layout, cell), signature(library_layout, library_cell))
            alike[cell.name] = result
        return alike[cell.name]

    cells = [layout.cell(index) for index in top.called_cells()]
    verdicts = {cell.name: is_alike(cell) for cell in cells}

    emptied = renamed = own = 0
    for cell in cells:
        if verdicts[cell.name]:
            cell.clear()
            emptied += 1
        elif cell.name in library:
            cell.name = f"{cell.name}_{arguments.top}"
            renamed += 1
        else:
            own += 1

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    print(f"{arguments.out}: {own} own cells, {emptied} library cells left empty, "
          f"{renamed} renamed where a library draws them differently")


if __name__ == "__main__":
    main()
