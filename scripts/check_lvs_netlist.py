#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_lvs_netlist.py        Hand-off netlists read back against the DEF
# ------------------------------------------------------------------
# Exit 1 on a miss, 2 when the check can't run.

import argparse
import collections
import os
import re
import sys

from lvs_netlist import cdl_lines, empty_cells, module_ports, plain, read_kit, read_subcircuits
from netlist import read_netlists

ESCAPE = re.compile(r"\\(.)")
BUS_PIN = re.compile(r"^(.+)<(\d+)>$")

misses = []


def cannot_run(text):
    print(f"VIEWS ERROR {text}")
    sys.exit(2)


def miss(text):
    misses.append(text)
    print(f"VIEWS LVS FAIL {text}")


def need(path):
    if not os.path.isfile(path):
        cannot_run(f"missing file {path}")
    return path


def unescape(name):
    return ESCAPE.sub(r"\1", name)


# ------------------------------------------------------------------
# Final DEF
# ------------------------------------------------------------------
def read_def(path):
    """Components, the net of each signal pin, and the supply net of
    each pin name that SPECIALNETS connects by wildcard."""
    components = {}
    pin_nets = {}
    supplies = {}
    section = None
    net = None
    header = []

    def close():
        for position, word in enumerate(header):
            if word == "(" and position + 2 < len(header):
                instance, pin = unescape(header[position + 1]), unescape(header[position + 2])
                if section == "NETS":
                    pin_nets[(instance, pin)] = net
                elif instance == "*":
                    supplies[pin] = net
        header.clear()

    with open(need(path), errors="replace") as stream:
        for line in stream:
            stripped = line.lstrip()
            if section is None or stripped.startswith(("END ", "COMPONENTS", "NETS", "SPECIALNETS")):
                words = stripped.split()
                if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[:1] == ["END"]:
                    close()
                    section = None
                continue
            if section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    components[unescape(words[1])] = words[2]
                continue

            # A net's pins run from its name to the first "+" or ";",
            # over as many lines as they need.
            if stripped.startswith("- "):
                close()
                words = stripped.split()
                net = unescape(words[1])
                words = words[2:]
            elif net is not None:
                words = stripped.split()
            else:
                continue
            for word in words:
                if word in ("+", ";"):
                    close()
                    net = None
                    break
                header.append(word)
    if not components:
        cannot_run(f"{path} has no components")
    return components, pin_nets, supplies


# ------------------------------------------------------------------
# SPICE netlist and SPEF
# ------------------------------------------------------------------
def read_cdl(path, top):
    ports = None
    instances = {}
    inside = False
    for line in cdl_lines(path):
        words = line.split()
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            if inside or words[1] != top:
                raise ValueError(f"a subcircuit {words[1]} besides {top}")
            ports = words[2:]
            inside = True
        elif keyword == ".ENDS":
            inside = False
        elif keyword.startswith("X") and inside:
            if words[0][1:] in instances:
                raise ValueError(f"instance {words[0]} twice")
            instances[words[0][1:]] = (words[-1], words[1:-1])
        else:
            raise ValueError(f"unexpected line: {line.strip()[:80]}")
    if ports is None:
        raise ValueError(f"no subcircuit {top}")
    return ports, instances


def spef_instances(path):
    names = {}
    instances = set()
    in_map = False
    with open(need(path), errors="replace") as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                in_map = not words
            if line.startswith("*I "):
                reference = line.split()[1].rsplit(":", 1)[0]
                instances.add(unescape(names.get(reference, reference)))
    if not instances:
        cannot_run(f"{path} names no instance")
    return instances


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
def check_counts(top, components, empty, netlists):
    """Every master with devices as often in each netlist as in the DEF,
    and none without."""
    in_def = collections.Counter(components.values())
    for path, cells in netlists.items():
        counts = collections.Counter(cells)
        for master in sorted(set(in_def) | set(counts)):
            want = 0 if master in empty else in_def[master]
            if counts[master] != want:
                miss(f"{top}: {master} {counts[master]} in {path}, {want} in the DEF"
                     + (" (no devices)" if master in empty else ""))
    return in_def


def check_pins(top, path, ports, instances, subcircuits, components, empty, def_nets, supplies):
    """Each pin of the SPICE netlist on the net that the DEF gives it.
    Nets are matched by their pins, since the two name them apart."""
    joined = {}
    wrong = []
    opened = []
    for name, (cell, nets) in instances.items():
        if components.get(name) != cell:
            wrong.append(f"X{name} is {cell}, the DEF has {components.get(name)}")
            continue
        subcircuit = subcircuits.get(cell)
        if subcircuit is None:
            wrong.append(f"X{name} is {cell}, which no CDL defines")
            continue
        if len(nets) != len(subcircuit.pins):
            wrong.append(f"X{name} has {len(nets)} pins, {cell} has {len(subcircuit.pins)}")
            continue
        for pin, net in zip(subcircuit.pins, nets):
            bus = BUS_PIN.match(pin)
            def_pin = f"{bus.group(1)}[{bus.group(2)}]" if bus else pin
            def_net = def_nets.pop((name, def_pin), None)
            if def_net is None:
                supply = supplies.get(pin)
                if supply is None:
                    opened.append((name, pin, net))
                elif net != supply:
                    wrong.append(f"X{name} pin {pin} on {net}, on supply {supply} in the DEF")
            elif joined.setdefault(def_net, net) != net:
                wrong.append(f"X{name} pin {pin} on {net}, the DEF's net {def_net} is on {joined[def_net]}")

    # Ports, pins left over and open pins
    for (instance, pin), def_net in def_nets.items():
        if instance == "PIN":
            if joined.setdefault(def_net, pin) != pin:
                wrong.append(f"port {pin} on {joined[def_net]}, the DEF's net {def_net} has it")
        elif components.get(instance) not in empty:
            wrong.append(f"{instance} pin {pin} of the DEF's net {def_net} is not in {path}")
    uses = collections.Counter(net for _, nets in instances.values() for net in nets)
    for name, pin, net in opened:
        if uses[net] > 1 or net in ports:
            wrong.append(f"X{name} pin {pin} is open in the DEF and on {net}")
    shorts = [net for net, number in collections.Counter(joined.values()).items() if number > 1]
    if shorts:
        wrong.append(f"{len(shorts)} nets join nets of the DEF, first {shorts[0]}")
    if wrong:
        miss(f"{top}: {path} differs from the DEF, {len(wrong)} in all, first {wrong[0]}")
    return len(joined)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the timing netlist")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lvs-verilog", required=True)
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--kit-cdl", action="append", required=True,
                        help="a CDL file of the PDK, or a folder of them")
    parser.add_argument("--cdl-library", action="append", default=[],
                        help="the CDL of a macro of the project")
    args = parser.parse_args()

    # Views
    try:
        kit = read_kit(args.kit_cdl)
        subcircuits = dict(kit)
        subcircuits.update(read_subcircuits(args.cdl_library))
    except (OSError, IndexError) as error:
        cannot_run(str(error))
    empty = set(empty_cells(kit))
    components, def_nets, supplies = read_def(args.def_path)
    views = {}
    for path in (args.netlist, args.lvs_verilog):
        try:
            module = read_netlists([need(path)]).get(args.top)
            if module is None:
                raise ValueError(f"no module {args.top}")
            views[path] = (module, module_ports(path, module))
        except (ValueError, IndexError) as error:
            miss(f"{args.top}: {path} can't be read: {error}")
    try:
        cdl_ports, cdl_instances = read_cdl(need(args.cdl), args.top)
    except (ValueError, IndexError) as error:
        miss(f"{args.top}: {args.cdl} can't be read: {error}")
    if misses:
        sys.exit(1)
    timing, timing_ports = views[args.netlist]
    lvs, lvs_ports = views[args.lvs_verilog]

    # Masters against the DEF
    in_def = check_counts(args.top, components, empty, {
        args.lvs_verilog: [instance.cell for instance in lvs.instances.values()],
        args.cdl: [cell for cell, _ in cdl_instances.values()]})

    # Ports in the order of the Verilog module
    if cdl_ports != lvs_ports:
        first = next((index for index, pair in enumerate(zip(cdl_ports, lvs_ports)) if pair[0] != pair[1]),
                     min(len(cdl_ports), len(lvs_ports)))
        miss(f"{args.top}: port {first + 1} of {args.cdl} differs from {args.lvs_verilog} "
             f"({len(cdl_ports)} and {len(lvs_ports)} ports)")
    if [port for port in lvs_ports if port not in supplies.values()] != timing_ports:
        miss(f"{args.top}: the signal ports of {args.lvs_verilog} differ from those of {args.netlist}")

    # Every instance of the SPEF in the timing netlist
    named = spef_instances(args.spef)
    absent = sorted(named - {plain(name) for name in timing.instances})
    if absent:
        miss(f"{args.top}: {len(absent)} instances of {args.spef} are not in {args.netlist}, first {absent[0]}")

    nets = check_pins(args.top, args.cdl, cdl_ports, cdl_instances, subcircuits, components, empty,
                      def_nets, supplies)
    if misses:
        sys.exit(1)
    left_out = {master: in_def[master] for master in sorted(empty & set(in_def))}
    kept = sum(number for master, number in in_def.items() if master not in empty)
    print(f"VIEWS LVS PASS {args.top}: {kept} instances of {len(in_def) - len(left_out)} masters in both "
          f"netlists as in the DEF, {in_def['sg13g2_antennanp']} of them antenna diodes, left out "
          + ", ".join(f"{number} {master}" for master, number in left_out.items())
          + f", {len(cdl_ports)} ports in order, {nets} nets on the DEF's pins, "
          f"all {len(named)} instances of the SPEF in the timing netlist")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot_run(f"check stopped: {error!r}")
