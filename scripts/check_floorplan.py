#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py          Placed design against floorplan targets
# ------------------------------------------------------------------
"""Hold a placed DEF and the flow settings to the floorplan and scan
targets of the specification. Exits 1 on any miss, 2 if it cannot run."""

import argparse
import os
import re
import sys

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
UTILIZATION_TARGET = 0.56
UTILIZATION_BAND = 0.02
PARTITION_CHANNEL_MAX = 40.0
CONVERTER_KEEPOUT = 30.0
CHAIN_LENGTH_MAX = 3500
SIGNAL_PINS = {"axis": 291, "phase_meter": 160}
ALLOWED_ORIENTATIONS = {"N", "FN", "FS"}
ROUTING = {
    "axis": {"signal": "Metal5", "supply": "TopMetal1"},
    "phase_meter": {"signal": "TopMetal2", "supply": "TopMetal1 TopMetal2"},
}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")
SRAM_PATTERN = re.compile(r"^RM_IHPSG13_")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------
def read_make_settings(path, settings=None):
    settings = {} if settings is None else settings
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            included = re.match(r"include\s+(\S+)", line)
            if included:
                read_make_settings(included.group(1), settings)
                continue
            match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
            r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S
        ):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status,
                                "x": int(x) / units, "y": int(y) / units,
                                "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = {"master": match.group(2), "status": None}

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layers = re.findall(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        # The converter's VDDA pin is written without SPECIAL, so a
        # supply pin is also known by its use.
        pins[name] = {
            "supply": "+ SPECIAL" in entry or bool(use and use.group(1) in ("POWER", "GROUND")),
            "layers": layers,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    wires = {}
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        routing = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", body, maxsplit=1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])
        if len(routing) > 1:
            wires[name] = read_wires("ROUTED " + routing[1], units)

    supply_layers = set(re.findall(r"ROUTED\s+(\w+)", section("SPECIALNETS")))
    supply_layers |= set(re.findall(r"NEW\s+(\w+)", section("SPECIALNETS")))
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "wires": wires, "supply_layers": supply_layers}


def read_wires(text, units):
    """Segments of a routed net as (layer, x0, y0, x1, y1) in microns."""
    segments = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        layer = statement.split()[0]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x) / units,
                           last_y if y == "*" else int(y) / units))
        for first, second in zip(points, points[1:] or points):
            segments.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                             max(first[0], second[0]), max(first[1], second[1])))
    return segments


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def check_utilization(design, sizes, core, report, misses):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 0.0
    for component in design["components"].values():
        master = component["master"]
        if FILL_PATTERN.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        placed += width * height
    utilization = placed / core_area
    report.append(f"utilization {utilization:.3f} (target {UTILIZATION_TARGET:.2f})")
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_BAND:
        misses.append(f"utilization {utilization:.3f} is outside "
                      f"{UTILIZATION_TARGET:.2f} +/- {UTILIZATION_BAND:.2f}")


def check_macros(design, sizes, core, report, misses):
    macros = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes or master.startswith("sg13g2_"):
            continue
        if component["status"] is None:
            misses.append(f"macro {name} is not placed")
            continue
        macros[name] = component
        if component["status"] not in ("FIXED", "FIRM"):
            misses.append(f"macro {name} is {component['status']}, not fixed")
        if component["orient"] not in ALLOWED_ORIENTATIONS:
            misses.append(f"macro {name} is rotated ({component['orient']})")
        rect = box(component, sizes)
        if rect[0] < core[0] - 1e-3 or rect[1] < core[1] - 1e-3 or \
           rect[2] > core[2] + 1e-3 or rect[3] > core[3] + 1e-3:
            misses.append(f"macro {name} lies outside the core")
    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(box(macros[first], sizes), box(macros[second], sizes)):
                misses.append(f"macros {first} and {second} overlap")
    report.append(f"macros {len(macros)}")
    return macros


def cells_inside(design, sizes, rect, skip):
    found = []
    for name, component in design["components"].items():
        master = component["master"]
        if name in skip or component["status"] is None or FILL_PATTERN.match(master):
            continue
        if master not in sizes or not master.startswith("sg13g2_"):
            continue
        if overlaps(box(component, sizes), rect):
            found.append(name)
    return found


def pin_side(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(design, rules, expected, report, misses):
    signal = 0
    sides = {}
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        signal += 1
        if pin["x"] is None:
            misses.append(f"pin {name} is not placed")
            continue
        side = pin_side(pin, design["die"])
        sides[side] = sides.get(side, 0) + 1
        for pattern, wanted in rules:
            if re.match(pattern, name):
                if side not in wanted:
                    misses.append(f"pin {name} on the {side} edge, wanted {'/'.join(wanted)}")
                break
        else:
            misses.append(f"pin {name} matches no side rule")
    report.append(f"signal pins {signal} ({', '.join(f'{n} {s}' for s, n in sorted(sides.items()))})")
    if signal != expected:
        misses.append(f"signal pins {signal}, wanted {expected}")


def check_chains(design, chains, synchronizers, report, misses):
    components = design["components"]
    scan_flops = {name for name, component in components.items()
                  if re.match(r"sg13g2_sdfrbp", component["master"])}
    nets_of = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            nets_of[terminal] = net

    # Buffers and inverters that repair puts on a chain are followed,
    # and the inversions counted.
    def successors(net, inverted=0, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append((("PIN", pin), inverted))
            elif inst in scan_flops and pin == "SCD":
                found.append((inst, inverted))
            elif inst in components and components[inst]["master"] == "axis" and \
                    pin.startswith("scan_in["):
                found.append(((inst, pin.replace("scan_in", "scan_out")), inverted))
            elif inst in components and pin == "D" and \
                    components[inst]["master"].startswith("sg13g2_dllrq"):
                found.append(((inst, "Q"), inverted))
            elif inst in components and depth < 32 and pin == "A" and \
                    re.match(r"sg13g2_(buf|inv|dlygate)", components[inst]["master"]):
                inverts = components[inst]["master"].startswith("sg13g2_inv")
                for output in ("X", "Y"):
                    if (inst, output) in nets_of:
                        found += successors(nets_of[(inst, output)], inverted ^ inverts, depth + 1)
        return found

    partitions = sorted((c["x"], n) for n, c in components.items() if c["master"] == "axis")
    lengths = []
    visited = set()
    for k in range(chains):
        net = nets_of.get(("PIN", f"scan_in[{k}]"))
        length, inversions, last = 0, 0, None
        if net is None:
            misses.append(f"chain {k} has no net at scan_in[{k}]")
        hops = []
        while net is not None:
            following = successors(net)
            if len(following) != 1:
                misses.append(f"chain {k} forks or stops after {last or f'scan_in[{k}]'} "
                              f"({len(following)} successors)")
                break
            successor, inverted = following[0]
            inversions += inverted
            if isinstance(successor, tuple) and successor[0] != "PIN":
                inst, pin = successor
                hops.append((components[inst]["master"], inst))
                net = nets_of.get((inst, pin))
                continue
            if isinstance(successor, tuple):
                if successor[1] != f"scan_out[{k}]":
                    misses.append(f"chain {k} ends on {successor[1]}")
                break
            if successor in visited:
                misses.append(f"chain {k} loops at {successor}")
                break
            visited.add(successor)
            length += 1
            last = successor
            net = nets_of.get((successor, "Q"))
        lengths.append(length)
        crossed = [inst for master, inst in hops if master == "axis"]
        if crossed != [name for _, name in partitions]:
            misses.append(f"chain {k} crosses partitions {crossed}, wanted west to east")
        # A lockup latch stands between each two partitions, none after
        # the last, whose scan output drives the port
        for index, (master, inst) in enumerate(hops):
            if master != "axis" or inst == crossed[-1]:
                continue
            if index + 1 >= len(hops) or not hops[index + 1][0].startswith("sg13g2_dllrq"):
                misses.append(f"chain {k} leaves {inst} without a lockup latch")
        if inversions % 2:
            report.append(f"chain {k} inverts")
        if last and any(re.fullmatch(pattern, last) for pattern in synchronizers):
            misses.append(f"chain {k} ends on synchronizer stage {last}")
        if length > CHAIN_LENGTH_MAX:
            misses.append(f"chain {k} holds {length} flops, over {CHAIN_LENGTH_MAX}")
    loose = scan_flops - visited
    if loose:
        misses.append(f"{len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
    plain = [name for name, component in components.items()
             if re.match(r"sg13g2_dfrbp", component["master"])]
    if plain:
        misses.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    report.append(f"chains {lengths}")


def check_routing(design, settings, level, report, misses):
    wanted = ROUTING[level]
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(wanted["signal"]):
        misses.append(f"MAX_ROUTING_LAYER is {layer}, wanted {wanted['signal']} at most")
    supply_pin_layers = set()
    for pin in design["pins"].values():
        if pin["supply"]:
            supply_pin_layers |= set(pin["layers"])
    if not supply_pin_layers or not supply_pin_layers <= set(wanted["supply"].split()):
        misses.append(f"supply pins on {sorted(l for l in supply_pin_layers if l)}, "
                      f"wanted {wanted['supply']}")
    allowed = LAYER_ORDER[:LAYER_ORDER.index(wanted["signal"]) + 1]
    above = sorted({segment[0] for segments in design["wires"].values() for segment in segments} -
                   set(allowed))
    if above:
        misses.append(f"signal wires on {above}, above {wanted['signal']}")
    report.append(f"signal layers up to {layer}, supply pins on {sorted(l for l in supply_pin_layers if l)}")


# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------
def check_axis(design, sizes, core, macros, report, misses):
    check_pins(design, [(r".*", ("south",))], SIGNAL_PINS["axis"], report, misses)
    for name, component in macros.items():
        if component["orient"] not in ("N", "FN"):
            misses.append(f"SRAM {name} pins do not face south ({component['orient']})")
    gain = [c for c in macros.values() if "1P_256x48" in c["master"]]
    stamp = [c for c in macros.values() if "2P_256x32" in c["master"]]
    if len(gain) != 1 or len(stamp) != 1:
        misses.append("expected one gain table and one timestamp buffer")
        return
    if box(stamp[0], sizes)[3] < core[3] - 1.0:
        misses.append("timestamp buffer does not lie on the north edge")
    if box(gain[0], sizes)[3] > box(stamp[0], sizes)[1]:
        misses.append("gain table does not lie below the timestamp buffer")
    middle = (core[1] + core[3]) / 2
    if box(gain[0], sizes)[1] < middle:
        misses.append("gain table reaches into the south half")


def check_top(design, sizes, core, macros, report, misses):
    rules = [
        (r"(cfg_|rsp_|pos_)", ("east",)),
        (r"(strobe|scan_|test_mode)", ("west",)),
        (r"(clk|rst_n)$", ("south",)),
        (r"beat_", ("south",)),
    ]
    check_pins(design, rules, SIGNAL_PINS["phase_meter"], report, misses)

    partitions = sorted((c for c in macros.values() if c["master"] == "axis"), key=lambda c: c["x"])
    names = [n for n, c in sorted(macros.items(), key=lambda item: item[1]["x"]) if c["master"] == "axis"]
    if names != [f"u_axis{i}" for i in range(4)]:
        misses.append(f"partitions west to east are {names}, wanted u_axis0 to u_axis3")
    for first, second in zip(partitions, partitions[1:]):
        channel = box(second, sizes)[0] - box(first, sizes)[2]
        report.append(f"channel {channel:.2f} um")
        if channel > PARTITION_CHANNEL_MAX or channel < 0:
            misses.append(f"channel of {channel:.2f} um between partitions")
        rect = (box(first, sizes)[2], box(first, sizes)[1], box(second, sizes)[0], box(first, sizes)[3])
        inside = cells_inside(design, sizes, rect, set())
        if inside:
            misses.append(f"{len(inside)} cells in a partition channel, such as {inside[0]}")
    for component in partitions:
        if box(component, sizes)[3] < core[3] - 1.0:
            misses.append("a partition does not lie on the north edge")

    converter = [(n, c) for n, c in macros.items() if c["master"] == "beat_converter"]
    if len(converter) != 1:
        misses.append("expected one converter")
        return
    name, component = converter[0]
    rect = box(component, sizes)
    offset = (rect[0] + rect[2]) / 2 - (core[0] + core[2]) / 2
    report.append(f"converter off centre by {offset:.2f} um")
    if abs(offset) > 5.0 or rect[1] > core[1] + CONVERTER_KEEPOUT + 1.0:
        misses.append("converter is not centered on the south edge")
    ring = grow(rect, CONVERTER_KEEPOUT)
    if ring[1] < core[1] - 1e-3:
        misses.append("converter keep-out ring reaches out of the core")
    inside = cells_inside(design, sizes, ring, set())
    if inside:
        misses.append(f"{len(inside)} cells in the converter keep-out, such as {inside[0]}")
    own = {net for net, terminals in design["nets"].items() if any(inst == name for inst, _ in terminals)}
    crossing = sorted(net for net, segments in design["wires"].items() if net not in own and
                      any(overlaps(segment[1:], ring) for segment in segments))
    report.append(f"nets routed over the converter or its ring, other than its own: {len(crossing)}")
    if crossing:
        misses.append(f"{len(crossing)} nets routed over the converter keep-out, such as {crossing[0]}")
    for sram_name, sram in macros.items():
        if "1P_256x64" in sram["master"] and (sram["x"] < (core[0] + core[2]) / 2):
            misses.append(f"capture buffer {sram_name} is not in the east half")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(ROUTING), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        settings = read_make_settings(arguments.config)
        design = read_def(arguments.def_file)
        sizes = read_lef_sizes(arguments.lef)
        if not sizes:
            raise CheckError("no LEF sizes read")
        missing = {c["master"] for c in design["components"].values()} - set(sizes)
        if missing:
            raise CheckError(f"no LEF size for {sorted(missing)[:5]}")
        core = [float(v) for v in settings["CORE_AREA"].split()]
        chains = int(settings.get("SCAN_CHAINS", "4"))
        synchronizers = settings.get("SCAN_SYNCHRONIZER_PATTERN", "").replace("*", ".*").split()
    except (OSError, KeyError, AttributeError, ValueError, CheckError) as error:
        print(f"FLOORPLAN ERROR {error}")
        return 2

    report, misses = [], []
    check_utilization(design, sizes, core, report, misses)
    macros = check_macros(design, sizes, core, report, misses)
    if arguments.level == "axis":
        check_axis(design, sizes, core, macros, report, misses)
    else:
        check_top(design, sizes, core, macros, report, misses)
    check_chains(design, chains, synchronizers, report, misses)
    check_routing(design, settings, arguments.level, report, misses)

    for line in report:
        print(f"  {line}")
    for line in misses:
        print(f"MISS {line}")
    print(f"FLOORPLAN {'FAIL' if misses else 'PASS'} {arguments.level}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
