#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}
    return Counter(m.group(1) for m in pattern.finditer(text) if m.group(1) not in keywords)


def scan_twin(master, sizes):
    prefix, _, base = master.rpartition("__")
    if not (base.startswith("df") or base.startswith("edf")):
        return None
    twin = f"{prefix}__s{base}"
    return twin if twin in sizes else None


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.45)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--margin", type=float, default=10.12)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    missing = sorted(m for m in masters if m not in sizes)
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(missing[:5])}")

    cell_area = macro_area = scan_area = 0.0
    flops = 0
    for master, count in masters.items():
        area = sizes[master] * count
        if "sky130_fd_sc_hd__" in master:
            cell_area += area
            twin = scan_twin(master, sizes)
            if twin:
                flops += count
                scan_area += (sizes[twin] - sizes[master]) * count
        else:
            macro_area += area

    # Chain heads, output gates and the scan_en tree are a few hundred cells
    scan_area += 16 * 2 * sizes.get("sky130_fd_sc_hd__and2_1", 6.3) + flops / 24 * 10.0

    core_area = (cell_area + scan_area + macro_area) / args.utilization
    height = snap(math.sqrt(core_area / args.aspect), ROW_HEIGHT)
    width = snap(core_area / height, SITE_WIDTH)
    margin = args.margin
    die = (0, 0, round(width + 2 * margin, 3), round(height + 2 * margin, 3))
    core = (margin, margin, round(margin + width, 3), round(margin + height, 3))
    utilization = (cell_area + scan_area + macro_area) / (width * height)

    with open(args.output, "w") as out:
        out.write(f"# cells {cell_area:.0f} um2, scan {scan_area:.0f} um2, macros {macro_area:.0f} um2, "
                  f"{flops} flops, utilization {utilization:.3f}\n")
        out.write("export DIE_AREA = " + " ".join(f"{v:g}" for v in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:g}" for v in core) + "\n")
    print(f"outline: core {width:g} x {height:g} um, cells {cell_area / 1e6:.3f} mm2 "
          f"+ scan {scan_area / 1e6:.3f} + macros {macro_area / 1e6:.3f}, utilization {utilization:.3f}")


if __name__ == "__main__":
    main()
