#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py               Scan shift simulation of a final netlist
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

from netlist import pin_bits, read_netlists

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
CLOCK_GATE = ROOT / "tests" / "scan" / "clock_gate_cell.sv"
CHAINS = 4
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv")
LATCH = re.compile(r"^sg13g2_dl")
FLOP = re.compile(r"^sg13g2_sdf")


class BrokenChain(Exception):
    pass


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------
class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        for instance in module.instances.values():
            definition = modules.get(instance.cell)
            for pin in instance.pins:
                if definition:
                    output = definition.ports.get(pin, "input") == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    continue
                for bit, net in pin_bits(instance, pin, modules).items():
                    self.loads.setdefault(self.find(net), []).append((instance, bit))
        self.flops = [instance for instance in module.instances.values() if FLOP.match(instance.cell)]

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def output_net(self, instance, pins):
        for pin in pins:
            if pin in instance.pins and instance.pins[pin]:
                return instance.pins[pin][0]
        raise BrokenChain(f"{instance.name} has no output among {pins}")

    def scan_loads(self, net, inverted, seen, end):
        found = []
        if self.find(net) == end:
            found.append(("end", None, None, inverted))
        for instance, pin in self.loads.get(self.find(net), []):
            if (instance.name, pin) in seen:
                continue
            if pin == "SCD" and FLOP.match(instance.cell):
                found.append(("flop", instance, None, inverted))
            elif pin == "D" and LATCH.match(instance.cell):
                found.append(("latch", instance, None, inverted))
            elif pin.startswith("scan_in[") and instance.cell in self.modules:
                found.append(("partition", instance, pin, inverted))
            elif pin == "A" and BUFFER.match(instance.cell):
                seen.add((instance.name, pin))
                found += self.scan_loads(self.output_net(instance, ("X",)), inverted, seen, end)
            elif pin == "A" and INVERTER.match(instance.cell):
                seen.add((instance.name, pin))
                found += self.scan_loads(self.output_net(instance, ("Y",)), not inverted, seen, end)
        return found

    def trace(self, chain, partition_lengths):
        """Follow scan_in[chain] to scan_out[chain]; return own flops and length."""
        net = f"scan_in[{chain}]"
        end = self.find(f"scan_out[{chain}]")
        own = []
        length = 0
        inverted = False
        last = "scan_in"
        visited = set()
        while True:
            loads = self.scan_loads(net, inverted, set(), end)
            if not loads:
                raise BrokenChain(f"chain {chain} stops after {last}: its output drives no scan input")
            if len(loads) > 1:
                names = [entry[1].name if entry[1] else "scan_out" for entry in loads]
                raise BrokenChain(f"chain {chain} forks after {last} into {', '.join(names[:4])}")
            kind, instance, pin, inverted = loads[0]
            if kind == "end":
                break
            if instance.name in visited:
                raise BrokenChain(f"chain {chain} loops back to {instance.name}")
            visited.add(instance.name)
            last = instance.name
            if kind == "flop":
                own.append(instance.name)
                length += 1
                net = self.output_net(instance, ("Q",))
            elif kind == "latch":
                net = self.output_net(instance, ("Q",))
            else:
                inner = int(pin[len("scan_in["):-1])
                length += partition_lengths[inner]
                net = pin_bits(instance, "scan_out", self.modules)[f"scan_out[{inner}]"]
        if inverted:
            raise BrokenChain(f"chain {chain} ends inverted")
        return own, length


def plant_fault(arguments, modules, out):
    """Copy the netlists with one scan pin of one chain flop tied low."""
    words = pathlib.Path(arguments.fault).read_text().split()
    module, chain, position, pin = words[0], int(words[1]), int(words[2]), words[3]
    own, _ = Level(modules[module], modules).trace(chain, {})
    name = own[position]
    copies = []
    for path in arguments.netlist:
        text = pathlib.Path(path).read_text()
        definition = re.search(rf"^module {re.escape(module)}\b", text, re.M)
        if definition:
            start = text.index(name + " ", definition.start())
            end = text.index(";", start)
            statement = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", text[start:end], count=1)
            text = text[:start] + statement + text[end:]
            print(f"fault: {module} chain {chain} flop {position} ({name}) has {pin} tied low")
        copy = out / f"fault_{pathlib.Path(path).name}"
        copy.write_text(text)
        copies.append(str(copy))
    return copies


def chain_lengths(top, modules, report):
    partition_lengths = {}
    level = Level(modules[top], modules)
    partitions = {instance.cell for instance in modules[top].instances.values() if instance.cell in modules}
    for cell in sorted(partitions):
        inner = Level(modules[cell], modules)
        covered = []
        lengths = {}
        for chain in range(CHAINS):
            own, lengths[chain] = inner.trace(chain, {})
            covered += own
        report.append(f"{cell}: chains {[lengths[chain] for chain in range(CHAINS)]}, "
                      f"{len(set(covered))} of {len(inner.flops)} flops")
        if len(set(covered)) != len(inner.flops):
            raise BrokenChain(f"{len(inner.flops) - len(set(covered))} flops of {cell} are on no chain")
        partition_lengths = lengths

    covered = []
    lengths = []
    for chain in range(CHAINS):
        own, length = level.trace(chain, partition_lengths)
        covered += own
        lengths.append(length)
    report.append(f"{top}: chains {lengths}, own {len(set(covered))} of {len(level.flops)} flops")
    if len(set(covered)) != len(level.flops):
        raise BrokenChain(f"{len(level.flops) - len(set(covered))} flops of {top} are on no chain")
    return lengths


# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------
def run(command, log, timeout):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def cell_models(arguments, out, modules):
    cells = out / "cells.v"
    macros = out / "macros.v"
    script = (f"read_liberty -ignore_miss_func {arguments.cell_lib}; "
              f"write_verilog -noattr {cells}; design -reset; "
              + "".join(f"read_liberty -lib {lib}; " for lib in arguments.macro_lib)
              + f"write_verilog -noattr -blackboxes {macros}")
    if run(["yosys", "-q", "-p", script], out / "models.log", arguments.timeout) != 0:
        raise RuntimeError(f"cell models failed, see {out / 'models.log'}")

    # Cells that carry no signal, such as fill and taps, get empty modules
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text() + macros.read_text(), re.M))
    defined |= set(modules) | {"sg13g2_slgcp_1"}
    empty = out / "empty.v"
    lines = []
    for cell in sorted({instance.cell for module in modules.values() for instance in module.instances.values()}):
        if cell in defined:
            continue
        used = any(instance.pins for module in modules.values() for instance in module.instances.values()
                   if instance.cell == cell)
        if used:
            raise RuntimeError(f"no model for cell {cell}")
        lines.append(f"module {cell}; endmodule")
    empty.write_text("\n".join(lines) + "\n")
    return [cells, macros, empty, CLOCK_GATE]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", help="file naming a module, chain, flop and scan pin to tie low")
    parser.add_argument("--plusargs", help="file of extra plusargs for the bench")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for path in [*arguments.netlist, arguments.cell_lib, *arguments.macro_lib]:
        if not pathlib.Path(path).is_file():
            print(f"scan shift: missing {path}")
            print("SCAN SHIFT ERROR")
            return 2

    # Chains from the netlist
    try:
        modules = read_netlists(arguments.netlist)
    except (ValueError, IndexError) as error:
        print(f"scan shift: unreadable netlist: {error}")
        print("SCAN SHIFT ERROR")
        return 2
    if arguments.top not in modules:
        print(f"scan shift: no module {arguments.top}")
        print("SCAN SHIFT ERROR")
        return 2
    if arguments.fault:
        arguments.netlist = plant_fault(arguments, modules, out)
        modules = read_netlists(arguments.netlist)
    report = []
    try:
        lengths = chain_lengths(arguments.top, modules, report)
    except BrokenChain as error:
        print("\n".join(report))
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    print("\n".join(report))

    # Build and run
    try:
        models = cell_models(arguments, out, modules)
        build = out / "obj"
        command = ["verilator", "--binary", "--timing", "-j", "4", "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", f"-DSCAN_TOP={arguments.top}",
                   "--top-module", "scan_shift_tb", "-Mdir", str(build),
                   *map(str, models), *arguments.netlist, str(BENCH)]
        if run(command, out / "build.log", arguments.timeout) != 0:
            raise RuntimeError(f"build failed, see {out / 'build.log'}")
        plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
        if arguments.plusargs:
            plusargs += pathlib.Path(arguments.plusargs).read_text().split()
        command = [str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2",
                   f"+verilator+seed+{arguments.seed}", *plusargs]
        run(command, out / "run.log", arguments.timeout)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT ERROR")
        return 2

    lines = (out / "run.log").read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("SCAN "):
            print(line)
    if "SCAN PASS" in lines and not any(line.startswith("SCAN FAIL") for line in lines):
        print("SCAN SHIFT PASS")
        return 0
    if any(line.startswith(("SCAN FAIL", "SCAN MISMATCH")) for line in lines):
        print("SCAN SHIFT FAIL")
        return 1
    print(f"scan shift: no verdict in {out / 'run.log'}")
    print("SCAN SHIFT ERROR")
    return 2


if __name__ == "__main__":
    sys.exit(main())
