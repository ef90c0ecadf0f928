#!/usr/bin/env python3
# ------------------------------------------------------------------
# kit_lvs.py                  Inputs and verdict of the PDK's LVS deck
# ------------------------------------------------------------------
"""Prepare a level's GDS and CDL for the PDK's KLayout LVS deck.

layout     copies the GDS with the router's via cells and the fill cell
           merged into their parents, so that the deck's hierarchy holds
           only standard cells, macros and partitions, and with the
           front-end layers taken out of each macro that the deck can't
           compare (PDK SRAMs, converter stub). Such a macro then holds
           no device, and the deck merges its metal into the level
           above: its supply pins join as drawn, but which net reaches
           which of its pins is not compared.
schematic  writes one CDL: the PDK's standard cells, a subcircuit of
           pins alone for each such macro, the lower levels' hand-off
           CDL, then the level's own.
verdict    reads the deck's outcome line and exits 0 only on a match.
"""

import argparse
import fnmatch
import re
import sys

# Drawing, pin and label shapes of Metal1 to TopMetal2 and their vias.
# Everything else under a pin-only macro is dropped, the metal resistor
# marks too, so that its metal joins its pins as drawn.
METAL_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
METAL_PURPOSES = {0, 2, 25}


def exclusive_descendants(layout, roots):
    """Cells reached only through the given root cells."""
    below = set()
    for root in roots:
        cell = layout.cell(root)
        below.update(cell.called_cells())
    elsewhere = set()
    for top in layout.top_cells():
        stack = [top.cell_index()]
        seen = set()
        while stack:
            index = stack.pop()
            if index in seen or layout.cell(index).name in roots:
                continue
            seen.add(index)
            for child in layout.cell(index).each_child_cell():
                stack.append(child)
        elsewhere.update(seen)
    return {index for index in below if index not in elsewhere}


def fail(message, status=2):
    print(message, file=sys.stderr)
    sys.exit(status)


def prepare_layout(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"KIT LVS FAIL: {args.gds} has top cells "
                 f"{[cell.name for cell in tops]}, expected {args.top}")

    merge = {cell.cell_index() for cell in layout.each_cell()
             if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.merge)}
    merged = 0
    layers = layout.layer_indexes()
    for index in merge:
        layout.cell(index).flatten(True)
    for cell in list(layout.each_cell()):
        if cell.cell_index() in merge:
            continue
        targets = [inst for inst in cell.each_inst() if inst.cell_index in merge]
        for inst in targets:
            child = layout.cell(inst.cell_index)
            for trans in inst.cell_inst.each_cplx_trans():
                for layer in layers:
                    if not child.shapes(layer).is_empty():
                        cell.shapes(layer).insert(child.shapes(layer), trans)
        merged += len(targets)
    for index in merge:
        layout.delete_cell(index)

    pin_only = [name for name in args.pin_only if layout.has_cell(name)]
    missing = sorted(set(args.pin_only) - set(pin_only))
    if args.require_pin_only and missing:
        fail(f"KIT LVS FAIL: pin-only macros not in {args.gds}: {' '.join(missing)}")
    cleared = exclusive_descendants(layout, pin_only)
    cleared.update(layout.cell(name).cell_index() for name in pin_only)
    dropped = 0
    for index in cleared:
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if info.layer in METAL_LAYERS and info.datatype in METAL_PURPOSES:
                continue
            dropped += cell.shapes(layer).size()
            cell.shapes(layer).clear()

    layout.write(args.out)
    print(f"KIT LVS LAYOUT {args.top}: {merged} instances merged, "
          f"{len(pin_only)} pin-only macros, {dropped} front-end shapes dropped")


def subcircuits(path):
    """Each subcircuit of a SPICE file as (name, header lines, body lines)."""
    circuits = []
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        words = line.split()
        head = words[0].upper() if words else ""
        if head == ".SUBCKT":
            current = [words[1], [line], []]
        elif current is not None and line.lstrip().startswith("+") and not current[2]:
            current[1].append(line)
        elif current is not None and head.startswith(".ENDS"):
            circuits.append((current[0], current[1], current[2]))
            current = None
        elif current is not None:
            current[2].append(line)
    if current is not None:
        fail(f"KIT LVS FAIL: {path} ends inside subcircuit {current[0]}")
    return circuits


def write_schematic(args):
    written = {}
    out = ["* LVS schematic of " + args.top + ", written by kit_lvs.py", ""]

    def add(name, text, source):
        if name in written:
            if written[name] != text:
                fail(f"KIT LVS FAIL: subcircuit {name} differs in {source}")
            return
        written[name] = text
        out.extend(text)
        out.append("")

    for path in args.pin_only_cdl:
        for name, header, _body in subcircuits(path):
            if name in args.pin_only:
                add(name, header + [f".ENDS {name}"], path)
    missing = sorted(set(args.pin_only) - set(written))
    if missing:
        fail(f"KIT LVS FAIL: no subcircuit for pin-only macros {' '.join(missing)}")

    for path in args.cdl:
        for name, header, body in subcircuits(path):
            if name in args.pin_only:
                continue
            add(name, header + body + [f".ENDS {name}"], path)

    if args.top not in written:
        fail(f"KIT LVS FAIL: no subcircuit {args.top} in the CDL given")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"KIT LVS SCHEMATIC {args.top}: {len(written)} subcircuits, "
          f"{len(args.pin_only)} of pins alone")


def read_verdict(args):
    try:
        with open(args.log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"KIT LVS FAIL {args.top}: {error}")
    outcomes = re.findall(r"\| Outcome +\| (.*?) +\|", text)
    if len(outcomes) != 1:
        fail(f"KIT LVS FAIL {args.top}: {len(outcomes)} outcome lines in {args.log}")
    if outcomes[0] == "Comparison mode: PASS (netlists match).":
        print(f"KIT LVS PASS {args.top}: netlists match")
        if args.lvsdb:
            summarize(args.top, args.lvsdb)
        return
    if outcomes[0] == "Comparison mode: FAIL (netlists do not match).":
        fail(f"KIT LVS FAIL {args.top}: netlists don't match ({args.log})", 1)
    fail(f"KIT LVS FAIL {args.top}: outcome not read: {outcomes[0]}")


def summarize(top, path):
    """Counts of the top circuit's pairs, and nets paired only by choice."""
    import klayout.db as db

    lvs = db.LayoutVsSchematic()
    lvs.read(path)
    xref = lvs.xref()
    circuits = {}
    for pair in xref.each_circuit_pair():
        circuits[str(pair.status())] = circuits.get(str(pair.status()), 0) + 1
        layout = pair.first()
        if layout is None or layout.name != top:
            continue
        nets = [str(net.status()) for net in xref.each_net_pair(pair)]
        pins = sum(1 for pin in xref.each_pin_pair(pair) if pin.first() and pin.second())
        subcircuits = sum(1 for _ in xref.each_subcircuit_pair(pair))
        print(f"KIT LVS {top}: {len(nets)} nets, {pins} pins, {subcircuits} instances paired; "
              f"{nets.count('MatchWithWarning')} nets paired by choice among equals")
    print(f"KIT LVS {top}: circuits by status {circuits}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--top", required=True)
    layout.add_argument("--merge", action="append", default=[])
    layout.add_argument("--pin-only", action="append", default=[])
    layout.add_argument("--require-pin-only", action="store_true")
    layout.add_argument("-o", "--out", required=True)

    schematic = commands.add_parser("schematic")
    schematic.add_argument("--top", required=True)
    schematic.add_argument("--pin-only", action="append", default=[])
    schematic.add_argument("--pin-only-cdl", action="append", default=[])
    schematic.add_argument("--cdl", action="append", default=[])
    schematic.add_argument("-o", "--out", required=True)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("--top", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--lvsdb")

    args = parser.parse_args()
    {"layout": prepare_layout, "schematic": write_schematic,
     "verdict": read_verdict}[args.command](args)


if __name__ == "__main__":
    main()
