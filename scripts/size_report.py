#!/usr/bin/env python3
# usage: size_report.py --def LAYOUT.def --netlist SYNTHESIZED.v --lef CELLS.lef [--lef ...]

import argparse
import re
import sys

PHYSICAL = ("__fill_", "__tapvpwrvgnd_", "__decap_")
CELL_PREFIX = "sky130_fd_sc_hd__"
FLOP = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$")
STITCH = ("scan_out_gate_", "scan_lockup_", "scan_en_")  # cells added by the chain stitch
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def fail(message):
    sys.exit(f"FAIL size_report: {message}")


def is_physical(master):
    return any(part in master for part in PHYSICAL)


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    (sizes if kind == "MACRO" else sites)[name] = size
                    name = None
    return sizes, sites


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    dbu = float(units.group(1))

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        fail(f"{path}: no DIEAREA")
    points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [p[0] / dbu for p in points], [p[1] / dbu for p in points]

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)
    if not rows:
        fail(f"{path}: no ROW statements")

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read component '{entry.strip()[:80]}'")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        components.append((words[1].replace("\\", ""), words[2], status))
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} read")
    return dbu, (min(xs), min(ys), max(xs), max(ys)), rows, components


def netlist_masters(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [m.group(1) for m in pattern.finditer(text) if m.group(1) not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--aspect", type=float, default=1.4)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--utilization", type=float, default=0.45)
    args = parser.parse_args()

    sizes, sites = read_lef(args.lef)
    dbu, die, rows, components = read_def(args.layout)

    # CORE FROM ROWS
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"no LEF size for site {site}")
        width, height = sites[site]
        x0, y0 = int(x) / dbu, int(y) / dbu
        x1 = x0 + (int(across) - 1) * int(step_x) / dbu + width
        y1 = y0 + (int(up) - 1) * int(step_y) / dbu + height
        boxes.append((x0, y0, x1, y1))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    aspect = core_width / core_height

    # PLACED CELLS
    missing = sorted({master for _, master, _ in components if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])}")
    cells = [master for _, master, _ in components if master.startswith(CELL_PREFIX)]
    logic = [master for master in cells if not is_physical(master)]
    macros = [master for _, master, _ in components if not master.startswith(CELL_PREFIX)]
    unplaced = sum(1 for _, _, status in components if status == "UNPLACED")
    area = lambda master: sizes[master][0] * sizes[master][1]

    # STARTING UTILIZATION
    # The scan-inserted netlist is the synthesized one with every flop at its
    # scan twin, as the floorplan swaps them, plus the stitch cells of the
    # layout. Repair buffers of the floorplan and placement are left out.
    masters = netlist_masters(args.netlist)
    if not masters:
        fail(f"no instances in {args.netlist}")
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        fail(f"no LEF size for {', '.join(missing[:5])} in {args.netlist}")
    netlist_cells = []
    for master in masters:
        flop = FLOP.match(master)
        if flop and f"{flop.group(1)}s{flop.group(2)}" in sizes:
            master = f"{flop.group(1)}s{flop.group(2)}"
        if master.startswith(CELL_PREFIX) and not is_physical(master):
            netlist_cells.append(master)
    stitch = [master for name, master, _ in components if name.startswith(STITCH)]
    if not stitch:
        fail(f"no scan stitch cells ({', '.join(STITCH)}) in {args.layout}")
    cell_area = sum(area(m) for m in netlist_cells) + sum(area(m) for m in stitch)
    macro_area = sum(area(m) for m in masters if not m.startswith(CELL_PREFIX))
    if macro_area == 0:
        fail(f"no macros in {args.netlist}")
    utilization = (cell_area + macro_area) / core_area

    deviation = aspect / args.aspect - 1
    aspect_ok = abs(deviation) <= args.aspect_tolerance

    print(f"{'figure':<40} {'value':>14} {'target':>10}")
    print(f"{'standard cells (no fill, tap, decap)':<40} {len(logic):>14}")
    print(f"{'standard cells (all)':<40} {len(cells):>14}")
    print(f"{'macros':<40} {len(macros):>14}")
    print(f"{'unplaced components':<40} {unplaced:>14}")
    print(f"{'die (um)':<40} {die[2] - die[0]:>6.2f} x {die[3] - die[1]:>7.2f}")
    print(f"{'core from rows (um)':<40} {core_width:>6.2f} x {core_height:>7.2f}")
    print(f"{'scan-inserted cells':<40} {len(netlist_cells) + len(stitch):>14}")
    print(f"{'scan-inserted cell area (um2)':<40} {cell_area:>14.0f}")
    print(f"{'netlist macro area (um2)':<40} {macro_area:>14.0f}")
    print(f"{'starting utilization':<40} {utilization:>14.3f} {args.utilization:>10.3f}")
    print(f"{'core aspect (width / height)':<40} {aspect:>14.3f} {args.aspect:>10.3f}")
    if not aspect_ok:
        fail(f"core aspect {aspect:.3f} is {deviation:+.1%} off {args.aspect}, "
             f"more than {args.aspect_tolerance:.0%}")
    print("PASS size_report")


if __name__ == "__main__":
    main()
