#!/usr/bin/env python3
# ------------------------------------------------------------------
# lvs_netlist.py              SPICE netlist of a level for LVS
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

from netlist import read_netlists, tokens

SUBCKT = re.compile(r"^\.subckt\s", re.I)
ENDS = re.compile(r"^\.ends\b", re.I)
BUS_PIN = re.compile(r"^(.+?)[<\[](\d+)[>\]]$")
LINE_WIDTH = 100


class Subcircuit:
    def __init__(self, name, pins, source):
        self.name = name
        self.pins = pins
        self.source = source
        self.elements = []

    def bus_pins(self):
        buses = {}
        for pin in self.pins:
            found = BUS_PIN.match(pin)
            if found:
                buses.setdefault(found.group(1), {})[int(found.group(2))] = pin
        return buses


def cdl_files(paths):
    for path in map(pathlib.Path, paths):
        if path.is_dir():
            yield from sorted(path.glob("*.cdl"))
        else:
            yield path


def cdl_lines(path):
    """Logical lines of a SPICE file, continuations joined, comments dropped."""
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("+"):
                if current is not None:
                    current += " " + line[1:]
                continue
            if current is not None:
                yield current
            current = None if not line.strip() or line.startswith("*") else line
    if current is not None:
        yield current


def read_subcircuits(paths):
    """Every subcircuit of the files, with its pins and element lines."""
    subcircuits = {}
    for path in cdl_files(paths):
        if not path.is_file():
            raise OSError(f"missing file {path}")
        current = None
        for line in cdl_lines(path):
            if SUBCKT.match(line):
                words = [word for word in line.split()[1:] if "=" not in word]
                current = Subcircuit(words[0], words[1:], path)
                subcircuits.setdefault(current.name, current)
            elif ENDS.match(line):
                current = None
            elif current is not None and not line.startswith("."):
                current.elements.append(line.split())
    return subcircuits


def holds_devices(name, subcircuits, seen=None):
    """A subcircuit holds devices if it has a device line, or an instance
    of a subcircuit that does. An unknown subcircuit counts as one."""
    if seen is None:
        seen = set()
    if name in seen:
        return False
    seen.add(name)
    subcircuit = subcircuits.get(name)
    if subcircuit is None:
        return True
    for element in subcircuit.elements:
        if not element[0].upper().startswith("X"):
            return True
        words = [word for word in element[1:] if word != "/" and "=" not in word]
        if words and holds_devices(words[-1], subcircuits, seen):
            return True
    return False


def read_kit(paths):
    subcircuits = read_subcircuits(paths)
    if not subcircuits:
        raise OSError(f"no subcircuit in {' '.join(map(str, paths))}")
    return subcircuits


def empty_cells(subcircuits):
    return sorted(name for name in subcircuits if not holds_devices(name, subcircuits))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def module_ports(path, module):
    """Port bits of a module in the order of its header, buses expanded."""
    with open(path) as stream:
        text = stream.read()
    header = re.search(rf"\bmodule\s+{re.escape(module.name)}\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise ValueError(f"no header of module {module.name} in {path}")
    names = [word for word in tokens(header.group(1)) if word != ","]
    bits = []
    for name in names:
        bits += module.bits(name)
    return [plain(bit) for bit in bits]


def wrapped(first, words, more="+", width=LINE_WIDTH):
    lines = [first]
    for word in words:
        if len(lines[-1]) + 1 + len(word) > width and lines[-1] != more:
            lines.append(more)
        lines[-1] += " " + word
    return lines


def pin_nets(instance, subcircuit):
    """Net of each pin of the subcircuit, by its own pin names. Bus pins
    of the Verilog list their nets from the highest bit down."""
    nets = {}
    buses = subcircuit.bus_pins()
    for pin, connected in instance.pins.items():
        pin = plain(pin)
        if not connected:
            continue
        if len(connected) == 1 and pin in subcircuit.pins:
            nets[pin] = connected[0]
            continue
        bits = buses.get(pin)
        if bits is None or sorted(bits) != list(range(len(connected))):
            raise ValueError(f"{plain(instance.name)} pin {pin} with {len(connected)} bits "
                             f"does not fit subcircuit {subcircuit.name} of {subcircuit.source}")
        for position, net in enumerate(connected):
            nets[bits[len(connected) - 1 - position]] = net
    return nets


def write_spice(args):
    try:
        subcircuits = read_kit(args.kit_cdl)
        kit_names = set(subcircuits)
        libraries = read_subcircuits(args.cdl_library)
        modules = read_netlists([args.verilog])
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"lvs_netlist: {error}")
    subcircuits.update(libraries)
    module = modules.get(args.top)
    if module is None:
        sys.exit(f"lvs_netlist: {args.verilog} holds no module {args.top}")
    if module.aliases:
        sys.exit(f"lvs_netlist: {args.top} joins nets by assign, which a SPICE netlist can't hold")
    empty = set(empty_cells({name: subcircuits[name] for name in kit_names}))

    # Net names, which a SPICE reader may fold to one case
    nets = {plain(net) for instance in module.instances.values() for connected in instance.pins.values()
            for net in connected}
    ports = module_ports(args.verilog, module)
    folded = {}
    for net in sorted(nets | set(ports)):
        folded.setdefault(net.upper(), []).append(net)
    clashes = [names for names in folded.values() if len(names) > 1]
    if clashes:
        sys.exit(f"lvs_netlist: {len(clashes)} net names differ only in case, first {clashes[0]}")

    # Instances
    body = []
    used = set()
    unconnected = 0
    for instance in module.instances.values():
        if instance.cell in empty:
            sys.exit(f"lvs_netlist: {args.verilog} holds {instance.cell}, which has no devices; "
                     f"write it without fill cells")
        subcircuit = subcircuits.get(instance.cell)
        if subcircuit is None:
            sys.exit(f"lvs_netlist: no subcircuit {instance.cell} for {plain(instance.name)}")
        try:
            connected = pin_nets(instance, subcircuit)
        except ValueError as error:
            sys.exit(f"lvs_netlist: {error}")
        name = plain(instance.name)
        row = []
        for pin in subcircuit.pins:
            if pin in connected:
                row.append(plain(connected[pin]))
                continue
            # An open pin gets a net of its own, named after it, so that
            # LVS sees it open as in the layout.
            net = f"{name}.{pin}.open"
            if net in nets or net.upper() in folded:
                sys.exit(f"lvs_netlist: net {net} for an open pin exists already")
            row.append(net)
            unconnected += 1
        body += wrapped(f"X{name}", row + [instance.cell])
        used.add(instance.cell)

    # Head
    kit_used = sorted(used & kit_names)
    beside = sorted(used - kit_names)
    text = ["* " + "-" * 66,
            f"* {args.top + '.cdl':<28}LVS netlist of {args.top}, from lvs_netlist.py",
            "* " + "-" * 66]
    text += wrapped("* Expects from the PDK's CDL:", kit_used, more="*  ")
    if beside:
        text += wrapped("* Expects from the hand-off CDL:", beside, more="*  ")
    text.append("")
    text += wrapped(f".SUBCKT {args.top}", ports)
    text += body
    text.append(f".ENDS {args.top}")
    pathlib.Path(args.output).write_text("\n".join(text) + "\n")
    print(f"LVS NETLIST {args.top}: {len(module.instances)} instances of {len(used)} masters, "
          f"{len(ports)} ports, {unconnected} open pins, written to {args.output}")


def write_empty_cells(args):
    try:
        subcircuits = read_kit(args.kit_cdl)
    except (OSError, IndexError) as error:
        sys.exit(f"lvs_netlist: {error}")
    names = empty_cells(subcircuits)
    if not names:
        sys.exit("lvs_netlist: the PDK's CDL has no subcircuit without devices")
    pathlib.Path(args.output).write_text("\n".join(names) + "\n")
    print(f"LVS EMPTY CELLS {len(names)} subcircuits without devices, listed in {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    empty = commands.add_parser("empty-cells", help="list the PDK's subcircuits that hold no device")
    spice = commands.add_parser("spice", help="write the SPICE netlist of a level")
    for command in (empty, spice):
        command.add_argument("--kit-cdl", action="append", required=True,
                             help="a CDL file of the PDK, or a folder of them")
        command.add_argument("-o", "--output", required=True)
    spice.add_argument("--top", required=True)
    spice.add_argument("--verilog", required=True, help="the level's netlist with supply pins")
    spice.add_argument("--cdl-library", action="append", default=[],
                       help="the CDL of a macro of the project, for its pin order")
    args = parser.parse_args()
    if args.command == "empty-cells":
        write_empty_cells(args)
    else:
        write_spice(args)


if __name__ == "__main__":
    main()
