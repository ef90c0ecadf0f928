#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_size.py                Cells, registers and area by unit
# ------------------------------------------------------------------

import argparse
import pathlib
import re
import sys
import textwrap

LEVELS = {"axis": "Partition", "phase_meter": "Top"}
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
BUFFER = re.compile(r"^sg13g2_buf_")
TIE = re.compile(r"^sg13g2_tie")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
WRAPPERS = ("clock_gate", "synchronizer")


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
def read_usage(path):
    """Modules of a cell usage report, each with its own cells by type
    and its kept submodules."""
    modules = {}
    module = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        heading = re.fullmatch(r"=== (.+) ===", text)
        if heading:
            module = {"cells": {}, "submodules": {}, "total": None}
            modules[heading.group(1)] = module
            continue
        if not text or module is None and text.startswith("#"):
            continue
        if module is None:
            raise CannotRun(f"{path}:{number}: line before the first module")
        total = re.fullmatch(r"(\d+)\s+([\d.]+) cells", text)
        cell = re.fullmatch(r"(\d+)\s+([\d.]+)\s+(\S+)", text)
        submodule = re.fullmatch(r"(\d+)\s+-\s{2,}(\S+)", text)
        if total:
            module["total"] = (int(total.group(1)), float(total.group(2)))
        elif cell:
            module["cells"][cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
        elif submodule:
            module["submodules"][submodule.group(2)] = int(submodule.group(1))
        elif re.fullmatch(r"\d+\s+- (ports|port bits|submodules)", text) or \
                text.startswith(("Chip area for", "of which used for")):
            continue
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{text}'")
    for name, module in modules.items():
        if name == "design hierarchy":
            continue
        if module["total"] is None:
            raise CannotRun(f"{path}: module {name} has no cell total")
        count = sum(n for n, _ in module["cells"].values())
        if count != module["total"][0]:
            raise CannotRun(f"{path}: module {name} lists {count} of {module['total'][0]} cells")
    return modules


def read_results(path):
    results = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(cells|registers|area) ([\d.]+)", line.strip())
        if match:
            results[match.group(1)] = float(match.group(2))
    if len(results) != 3:
        raise CannotRun(f"{path}: no cells, registers or area line")
    return results


def read_instances(path, names):
    """Instances of kept modules and macros in each module of a netlist."""
    instances = {}
    module = None
    for line in path.read_text().splitlines():
        header = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if header:
            module = instances.setdefault(header.group(1), [])
            continue
        match = re.match(r"\s*(\S+)\s+(\\?\S+)\s*\($", line)
        if module is not None and match and match.group(1) in names:
            module.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def source_name(module):
    return re.sub(r"(\$v?\d+|__[0-9a-f]+)$", "", module)


# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------
def standard_cells(cells):
    found = {"cells": 0, "registers": 0, "area": 0.0}
    for name, (count, area) in cells.items():
        if name.startswith("sg13g2_"):
            found["cells"] += count
            found["area"] += area
            if REGISTER.match(name):
                found["registers"] += count
    return found


def add(total, part):
    for key in ("cells", "registers", "area"):
        total[key] += part[key]


def unit_rows(level, usage, instances):
    """One row for each kept unit with its own standard cells, one for
    each macro. Wrappers of clock gates and synchronizers count with
    the unit that holds them."""
    rows, macros = [], []

    def folded(module):
        total = standard_cells(usage[module]["cells"])
        for _, child in instances.get(module, []):
            if child in usage:
                add(total, folded(child))
        return total

    def walk(module, path):
        own = standard_cells(usage[module]["cells"])
        for instance, child in instances.get(module, []):
            name = f"{path}.{instance}" if path else instance
            if child not in usage:
                count, area = usage[module]["cells"][child]
                macros.append((name, child, 1, 0, area / count))
            elif source_name(child) in WRAPPERS:
                add(own, folded(child))
            else:
                walk(child, name)
        if own["cells"]:
            rows.append((path or "(own logic)", source_name(module),
                         own["cells"], own["registers"], own["area"]))

    walk(level, "")
    listed = sum(usage[level]["submodules"].values())
    kept = sum(1 for _, child in instances.get(level, []) if child in usage)
    if listed != kept:
        raise CannotRun(f"{level}: the netlist holds {kept} of {listed} kept instances")
    rows.sort(key=lambda row: -row[2])
    return rows, macros


def check_totals(level, rows, macros, usage, results):
    counted = sum(row[2] for row in rows + macros)
    registers = sum(row[3] for row in rows)
    area = sum(row[4] for row in rows + macros)
    total_count, total_area = usage["design hierarchy"]["total"]
    if counted != total_count or counted != results["cells"]:
        raise CannotRun(f"{level}: units hold {counted} cells, the run {total_count}")
    if registers != results["registers"]:
        raise CannotRun(f"{level}: units hold {registers} registers, the run "
                        f"{int(results['registers'])}")
    if abs(area - total_area) > 1.0:
        raise CannotRun(f"{level}: units hold {area:.1f} um2, the run {total_area:.1f}")


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------
def table(title, header, rows):
    lines = [f".. table:: {title}", ""]
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths))).rstrip()

    lines += [rule, line(header), rule, *map(line, rows), rule, ""]
    return lines


def figures(row):
    name, module, cells, registers, area = row
    return [f"``{name}``" if not name.startswith("(") else name, f"``{module}``",
            f"{cells:,}", f"{registers:,}" if registers else "", f"{area:,.0f}"]


def level_table(level, run, rows, macros):
    cells = sum(row[2] for row in rows)
    registers = sum(row[3] for row in rows)
    area = sum(row[4] for row in rows)
    totals = [["standard cells", "", f"{cells:,}", f"{registers:,}", f"{area:,.0f}"]]
    totals += [figures(row) for row in macros]
    totals.append(["all cells", "", f"{cells + len(macros):,}", f"{registers:,}",
                   f"{area + sum(row[4] for row in macros):,.0f}"])
    return table(f"{LEVELS[level]} by unit, {run}",
                 ["Instance", "Module", "Cells", "Registers", "Area (um2)"],
                 [figures(row) for row in rows] + totals)


def standard_types(usage):
    top = [name for name in usage if name != "design hierarchy"]
    if len(top) != 1:
        raise CannotRun(f"a flat report holds {len(top)} modules")
    return {name: value for name, value in usage[top[0]]["cells"].items()
            if name.startswith("sg13g2_")}


def comparison(run, flat, kept):
    rows = []
    for level in LEVELS:
        first, second = flat[level], kept[level]
        differ = []
        for name in sorted(set(first) | set(second)):
            change = second.get(name, (0, 0))[0] - first.get(name, (0, 0))[0]
            if change:
                differ.append(f"{name} {change:+,}")
        rows.append([f"``{level}``",
                     f"{sum(n for n, _ in first.values()):,}",
                     f"{sum(n for n, _ in second.values()):,}",
                     f"{sum(a for _, a in first.values()):,.0f}",
                     f"{sum(a for _, a in second.values()):,.0f}",
                     ", ".join(differ) or "none"])
    return table(f"Kept units against the flat synthesis, {run}",
                 ["Level", "Flat cells", "Kept cells", "Flat area (um2)", "Kept area (um2)",
                  "Cell types that differ"], rows)


def kinds(cells):
    return [sum(n for name, (n, _) in cells.items() if pattern.match(name))
            for pattern in (BUFFER, TIE, CLOCK_GATE)]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cells, registers and area by unit.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--flat", type=pathlib.Path, required=True)
    parser.add_argument("--kept", type=pathlib.Path, required=True)
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    run = arguments.run

    lines = [
        ".. " + "-" * 66,
        f".. {arguments.output.name:<28}Synthesized size of each unit",
        ".. " + "-" * 66,
        f".. Generated by scripts/unit_size.py from run {run} (make synth-units)",
        "",
    ]
    flat, kept, included = {}, {}, []
    try:
        for level in LEVELS:
            folder = arguments.kept / level
            usage = read_usage(folder / "units.rpt")
            results = read_results(folder / "results.rpt")
            names = set(usage) | {cell for module in usage.values() for cell in module["cells"]
                                  if not cell.startswith("sg13g2_")}
            instances = read_instances(folder / f"{level}.v", names)
            rows, macros = unit_rows(level, usage, instances)
            check_totals(level, rows, macros, usage, results)
            flat[level] = standard_types(read_usage(arguments.flat / level / "cells.rpt"))
            kept[level] = standard_types(read_usage(folder / "cells.rpt"))
            included.append(kinds(kept[level]))

            if level == "axis":
                lines.append(f"The partition's units in run {run} are listed below.")
            else:
                lines.append(f"The top's units in the same run are listed below, with each "
                             f"partition as one cell.")
            lines += ["", *level_table(level, run, rows, macros)]
    except (OSError, CannotRun) as error:
        print(f"UNIT SIZE ERROR {error}", file=sys.stderr)
        return 2

    (buffers, ties, gates), (top_buffers, top_ties, top_gates) = included
    lines += [
        f"The cells include buffers, tie cells and clock gates. The partition holds "
        f"{buffers:,} buffers, {ties} tie cells and {gates or 'no'} clock gates, and the top's "
        f"own logic {top_buffers:,} buffers, {top_ties} tie cells and {top_gates or 'no'} clock "
        f"gates. A clock gate or synchronizer wrapper counts with the unit that holds it. "
        f"Every macro has a row of its own, and a partition's area is the one that its "
        f"timing view gives.",
        "",
        f"The same run also synthesized both levels flat, as the flow does. Its standard "
        f"cells are compared below with the sum of the units.",
        "",
        *comparison(run, flat, kept),
    ]
    text = "\n".join(textwrap.fill(line, 72) if line and line[0].isalpha() else line
                     for line in lines)
    arguments.output.write_text(text.rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
