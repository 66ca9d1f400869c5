#!/usr/bin/env python3

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIB_AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
REGISTER_KINDS = ("df", "edf", "sdf", "sedf", "dl")
SKIPPED = ("__fill", "__tap", "__decap")  # physical-only cells


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as lib:
            for line in lib:
                found = LIB_CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = LIB_AREA.match(line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def is_register(cell):
    name = cell.split("__", 1)[-1]
    return name.startswith(REGISTER_KINDS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--top", default="detmold_tpu")
    args = parser.parse_args()

    areas = read_areas(args.lib)
    with open(args.netlist) as source:
        text = source.read()
    start = text.find(f"module {args.top}(")
    if start < 0:
        start = text.find(f"module {args.top} ")
    if start < 0:
        sys.exit(f"count_cells: no module {args.top} in {args.netlist}")
    body = text[start:text.find("endmodule", start)]

    units = collections.defaultdict(lambda: [0, 0, 0.0])
    macros = collections.Counter()
    macro_area = 0.0
    missing = set()
    for cell, name in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell.startswith("sky130_sram_"):
            macros[cell] += 1
            macro_area += areas.get(cell, 0.0)
            continue
        if any(part in cell for part in SKIPPED):
            continue
        if cell not in areas:
            missing.add(cell)
        unit = name.lstrip("\\").split(".", 1)[0]
        if not unit.startswith("u_"):
            unit = "(top)"
        units[unit][0] += 1
        units[unit][1] += is_register(cell)
        units[unit][2] += areas.get(cell, 0.0)

    if missing:
        sys.exit("count_cells: no area for " + " ".join(sorted(missing)))

    total = [sum(row[i] for row in units.values()) for i in range(3)]
    print(f"{'unit':<12} {'cells':>8} {'flops':>8} {'area_um2':>12}")
    for unit in sorted(units):
        cells, flops, area = units[unit]
        print(f"{unit:<12} {cells:>8} {flops:>8} {area:>12.1f}")
    print(f"{'total':<12} {total[0]:>8} {total[1]:>8} {total[2]:>12.1f}")
    for cell, count in sorted(macros.items()):
        print(f"macro {cell} x {count}")
    print(f"macro area {macro_area:.1f} um2")


if __name__ == "__main__":
    main()
