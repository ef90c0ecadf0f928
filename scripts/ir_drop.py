#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_drop.py                  Analog rail drop and summed digital drops
# ------------------------------------------------------------------

import argparse
import heapq
import json
import re
import sys


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------
def sheet_resistances(path):
    table = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" " * 4):
                layer = words[1]
            elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer:
                table[layer] = float(words[2])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return table


def macro_pins(path, macro, pin_name):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if not body:
        raise CannotRun(f"no macro {macro} in {path}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body.group(1))
    pin = re.search(rf"^\s*PIN {pin_name}\s*$(.*?)^\s*END {pin_name}\s*$", body.group(1), re.S | re.M)
    if not size or not pin:
        raise CannotRun(f"no size or pin {pin_name} for {macro} in {path}")
    shapes = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))), shapes


def section(lines, name):
    inside = False
    for line in lines:
        if line.startswith(f"{name} "):
            inside = True
        elif line.startswith(f"END {name}"):
            return
        elif inside:
            yield line


def statements(lines):
    current = []
    for line in lines:
        current += line.split()
        if current and current[-1] == ";":
            yield current
            current = []


def read_def(path, instance, net):
    with open(path) as handle:
        lines = handle.readlines()
    units = None
    for line in lines[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
    if not units:
        raise CannotRun(f"no UNITS in {path}")

    placement = None
    for words in statements(section(lines, "COMPONENTS")):
        if len(words) > 2 and words[1] == instance:
            at = words.index("(")
            placement = (float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
    if not placement:
        raise CannotRun(f"no component {instance} in {path}")

    # Supply pins on the die edge
    sources = []
    for words in statements(section(lines, "PINS")):
        if "NET" not in words or words[words.index("NET") + 1] != net:
            continue
        layers = []
        for index, word in enumerate(words):
            if word == "LAYER":
                layers.append((words[index + 1], *(float(words[index + offset]) / units for offset in (3, 4, 7, 8))))
            elif word in ("FIXED", "PLACED"):
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                if words[index + 5] != "N":
                    raise CannotRun(f"pin of {net} turned {words[index + 5]}")
                sources += [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in layers]
                layers = []

    # Straps
    shapes = []
    for words in statements(section(lines, "SPECIALNETS")):
        if words[1] != net:
            continue
        layer = width = None
        points = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                shapes += path_boxes(layer, width, points)
                layer, width, points = words[index + 1], float(words[index + 2]) / units, []
            elif word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                previous = points[-1] if points else (None, None)
                points.append((float(x) / units if x != "*" else previous[0],
                               float(y) / units if y != "*" else previous[1]))
            elif word == "RECT" and layer:
                corners = [float(words[index + offset]) / units for offset in (2, 3, 6, 7)]
                shapes.append((layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                               max(corners[0], corners[2]), max(corners[1], corners[3])))
                layer = None
        shapes += path_boxes(layer, width, points)
    return placement, sources, shapes


def path_boxes(layer, width, points):
    boxes = []
    half = (width or 0.0) / 2.0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x0 == x1:
            boxes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
        elif y0 == y1:
            boxes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
    return boxes


def place(shape, placement, size):
    layer, x0, y0, x1, y1 = shape
    x, y, orient = placement
    width, height = size
    flip_x = orient in ("FN", "S")
    flip_y = orient in ("FS", "S")
    if orient not in ("N", "FN", "S", "FS"):
        raise CannotRun(f"converter turned {orient}")
    xs = sorted(width - value if flip_x else value for value in (x0, x1))
    ys = sorted(height - value if flip_y else value for value in (y0, y1))
    return (layer, x + xs[0], y + ys[0], x + xs[1], y + ys[1])


# ------------------------------------------------------------------
# Strap resistance
# ------------------------------------------------------------------
def overlap(a, b):
    if a[0] != b[0]:
        return None
    x0, y0 = max(a[1], b[1]), max(a[2], b[2])
    x1, y1 = min(a[3], b[3]), min(a[4], b[4])
    if x0 > x1 or y0 > y1:
        return None
    return ((x0 + x1) / 2.0, (y0 + y1) / 2.0)


def crossing(shape, start, end, sheet):
    """Resistance across one rectangle between two points, each direction over its own width."""
    _, x0, y0, x1, y1 = shape
    return sheet * (abs(end[0] - start[0]) / (y1 - y0) + abs(end[1] - start[1]) / (x1 - x0))


def path_resistance(shapes, sources, sink, sheets):
    """Least series resistance from any source to the sink along the straps.

    Parallel straps are not combined, so the figure is an upper bound."""
    frontier = []
    best = {}
    for source in sources:
        for index, shape in enumerate(shapes):
            point = overlap(shape, source)
            if point:
                heapq.heappush(frontier, (0.0, index, point))
    while frontier:
        resistance, index, point = heapq.heappop(frontier)
        if best.get((index, point), float("inf")) <= resistance:
            continue
        best[(index, point)] = resistance
        shape = shapes[index]
        sheet = sheets.get(shape[0])
        if sheet is None:
            raise CannotRun(f"no sheet resistance for {shape[0]}")
        target = overlap(shape, sink)
        if target:
            return resistance + crossing(shape, point, target, sheet)
        for other, neighbour in enumerate(shapes):
            if other == index:
                continue
            joint = overlap(shape, neighbour)
            if joint:
                heapq.heappush(frontier, (resistance + crossing(shape, point, joint, sheet), other, joint))
    return None


def analog(arguments):
    sheets = sheet_resistances(arguments.tech_lef)
    size, pins = macro_pins(arguments.macro_lef, arguments.macro, arguments.net)
    placement, sources, shapes = read_def(arguments.def_file, arguments.instance, arguments.net)
    if not sources:
        raise CannotRun(f"no pin of {arguments.net} on the die edge")
    if not shapes:
        raise CannotRun(f"{arguments.net} has no straps")
    current = arguments.current_ma * 1e-3 / len(pins)
    limit = arguments.limit_pct / 100.0 * arguments.volts
    print(f"{arguments.net}: {len(sources)} edge pins, {len(shapes)} strap shapes, "
          f"{len(pins)} converter pins at {current * 1e3:.2f} mA each")
    print(f"{'pin':>4}  {'x um':>9}  {'y um':>9}  {'ohm':>8}  {'mV':>8}")
    worst = 0.0
    for number, pin in enumerate(pins):
        sink = place(pin, placement, size)
        resistance = path_resistance(shapes, sources, sink, sheets)
        if resistance is None:
            print(f"{number:>4}  {sink[1]:>9.2f}  {sink[2]:>9.2f}  not reached from the edge on {sink[0]}")
            return 1
        drop = current * resistance
        worst = max(worst, drop)
        print(f"{number:>4}  {sink[1]:>9.2f}  {sink[2]:>9.2f}  {resistance:>8.4f}  {drop * 1e3:>8.3f}")
    share = 100.0 * worst / arguments.volts
    verdict = "PASS" if worst <= limit else "FAIL"
    print(f"FIGURE analog_ir_drop_mv {worst * 1e3:.3f}")
    print(f"FIGURE analog_ir_drop_pct {share:.3f}")
    print(f"{arguments.net} drop {worst * 1e3:.3f} mV ({share:.3f}%), limit {limit * 1e3:.1f} mV "
          f"({arguments.limit_pct}%): {verdict}")
    return 0 if verdict == "PASS" else 1


# ------------------------------------------------------------------
# Digital rails over both levels
# ------------------------------------------------------------------
def level_drop(path, net):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"no sign-off report {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "n/a", "not run"):
        raise CannotRun(f"{path} has no drop analysis")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            found = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
            if not found:
                raise CannotRun(f"{path}: unread drop of {net}: {item.get('text')}")
            return float(found.group(1))
    raise CannotRun(f"{path} gives no drop for {net}")


def digital(arguments):
    totals = {}
    print(f"{'level':>12}  " + "  ".join(f"{net + ' %':>8}" for net in arguments.nets))
    for entry in arguments.report:
        level, _, path = entry.partition("=")
        drops = [level_drop(path, net) for net in arguments.nets]
        for net, value in zip(arguments.nets, drops):
            totals[net] = totals.get(net, 0.0) + value
        print(f"{level:>12}  " + "  ".join(f"{value:>8.3f}" for value in drops))
    print(f"{'sum':>12}  " + "  ".join(f"{totals[net]:>8.3f}" for net in arguments.nets))
    misses = [net for net in arguments.nets if totals[net] > arguments.limit_pct]
    for net in arguments.nets:
        print(f"FIGURE ir_drop_{net}_pct {totals[net]:.3f}")
    print(f"limit {arguments.limit_pct}% a rail: {'FAIL ' + ', '.join(misses) if misses else 'PASS'}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    rail = commands.add_parser("analog")
    rail.add_argument("--def", dest="def_file", required=True)
    rail.add_argument("--tech-lef", required=True)
    rail.add_argument("--macro-lef", required=True)
    rail.add_argument("--macro", default="beat_converter")
    rail.add_argument("--instance", default="u_converter")
    rail.add_argument("--net", default="VDDA")
    rail.add_argument("--current-ma", type=float, default=45.0)
    rail.add_argument("--volts", type=float, default=1.2)
    rail.add_argument("--limit-pct", type=float, default=2.0)

    rails = commands.add_parser("digital")
    rails.add_argument("--report", action="append", required=True, help="LEVEL=report.json")
    rails.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    rails.add_argument("--limit-pct", type=float, default=3.0)

    arguments = parser.parse_args()
    try:
        status = analog(arguments) if arguments.command == "analog" else digital(arguments)
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"ir drop: {error}")
        print("IR DROP ERROR")
        return 2
    print("IR DROP PASS" if status == 0 else "IR DROP FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
