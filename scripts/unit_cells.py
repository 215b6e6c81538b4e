#!/usr/bin/env python3
"""Cells, registers and cell area of a flat netlist by unit.

Areas come from the synthesis cell report (synthesized netlist) or from the
cell LEFs (a layout's netlist, with the cells that the layout added)."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out", "rdata_out"}
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fake")


def cell_areas(report):
    areas = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and "_ASAP7_" in fields[2]:
            areas[fields[2]] = float(fields[1]) / int(fields[0])
    return areas


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                areas[name] = float(fields[1]) * float(fields[3].rstrip(";"))
            elif name and fields[:2] == ["END", name]:
                name = None
    return areas


def instances(netlist):
    text = open(netlist).read()
    pattern = re.compile(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("input", "output", "wire", "module", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body)
        yield cell, name.lstrip("\\"), [(pin, re.findall(r"[\\\w$.\[\]]+", nets)) for pin, nets in pins]


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", help="synthesis cell usage report with areas")
    parser.add_argument("--lef", nargs="+", help="cell LEFs, for the areas of a layout's netlist")
    args = parser.parse_args()
    if bool(args.cells) == bool(args.lef):
        parser.error("give either --cells or --lef")
    areas = cell_areas(args.cells) if args.cells else lef_areas(args.lef)
    if not areas:
        print("unit_cells: FAIL no cell area read")
        return 1

    driver = {}
    loads = collections.defaultdict(list)
    cells = {}
    for cell, name, pins in instances(args.netlist):
        cells[name] = cell
        for pin, nets in pins:
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[name].append(net)

    # Every other cell takes the unit of the first register or macro that it
    # feeds, found backwards from the registers.
    unit = {}
    queue = []
    for name, cell in cells.items():
        if REGISTER.match(cell) or MACRO.match(cell):
            unit[name] = unit_of(name)
            queue.append(name)
    while queue:
        following = []
        for name in queue:
            for net in loads[name]:
                source = driver.get(net)
                if source and source not in unit:
                    unit[source] = unit[name]
                    following.append(source)
        queue = following

    table = collections.defaultdict(lambda: [0, 0, 0.0])
    missing = set()
    for name, cell in cells.items():
        row = table[unit.get(name, "unassigned")]
        if MACRO.match(cell):
            continue
        if cell not in areas:
            missing.add(cell)
            continue
        row[0] += 1
        row[1] += 1 if REGISTER.match(cell) and not cell.startswith("ICG") else 0
        row[2] += areas[cell]
    if missing:
        print(f"unit_cells: FAIL no area for {sorted(missing)[:5]}")
        return 1
    print("unit\tcells\tregisters\tarea_um2")
    for name in sorted(table, key=lambda key: -table[key][2]):
        cells_count, registers, area = table[name]
        print(f"{name}\t{cells_count}\t{registers}\t{area:.1f}")
    total = [sum(row[index] for row in table.values()) for index in range(3)]
    print(f"total\t{total[0]}\t{total[1]}\t{total[2]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
