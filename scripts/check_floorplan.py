#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BIG_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SMALL_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
HALO = 20.0
GRID_PITCH = 6.9
TOP_EDGE_OFFSET = (0.7, 1.8)
UTILIZATION = (0.40, 0.55)
ASPECT = (1.36, 1.44)
CHAINS = 16
CHAIN_LENGTH = 450
SKIPPED_MASTERS = re.compile(r"__(tapvpwrvgnd|fill|decap|fakediode)")


class Failures:
    def __init__(self):
        self.items = []
        self.checked = 0

    def expect(self, condition, item, detail=""):
        self.checked += 1
        if not condition:
            self.items.append(f"{item}: {detail}" if detail else item)
        return condition


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = {"units": units}

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(v) / units for v in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + 2720) / units))
    layout["rows"] = rows

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            status, x, y, orient = placed.groups()
            components[words[1]] = (words[2], status, int(x) / units, int(y) / units, orient)
        else:
            components[words[1]] = (words[2], "UNPLACED", 0.0, 0.0, "N")
    layout["components"] = components

    pins = {}
    for entry in section("PINS").split(";"):
        head = re.match(r"\s*- (\S+) \+ NET \S+", entry)
        if not head or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if layer and placed:
            pins[head.group(1)] = (layer.group(1), int(placed.group(1)) / units, int(placed.group(2)) / units)
        else:
            pins[head.group(1)] = (None, None, None)
    layout["pins"] = pins

    blockages = []
    for match in re.finditer(r"- PLACEMENT \+ SOFT(?: \+ COMPONENT \S+)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        blockages.append(tuple(int(v) / units for v in match.groups()))
    layout["soft_blockages"] = blockages

    nets = {}
    for entry in section("NETS").split(";\n"):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            nets[head.group(1)] = (re.findall(r"\( (\S+) (\S+) \)", entry), "met5" in entry)
    layout["nets"] = nets

    straps = []
    for entry in section("SPECIALNETS").split(";\n"):
        for match in re.finditer(r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            width, x1, y1, x2, y2 = match.groups()
            straps.append((int(width) / units, int(x1) / units, int(y1) / units,
                           int(x1 if x2 == "*" else x2) / units, int(y1 if y2 == "*" else y2) / units))
    layout["met5_straps"] = straps
    return layout


def make_variables(path):
    variables = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*)", line)
        if match:
            variables[match.group(1)] = match.group(2).strip()
    return variables


def bank_index(name):
    match = re.match(r"u_(?:code|pram)\D*(\d+)", name)
    return int(match.group(1)) if match else -1


def check_outline(layout, sizes, failures):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = core[2] - core[0], core[3] - core[1]
    failures.expect(ASPECT[0] <= width / height <= ASPECT[1], "outline aspect", f"{width / height:.3f}")

    area = 0.0
    for name, (master, *_rest) in layout["components"].items():
        if SKIPPED_MASTERS.search(master):
            continue
        if master not in sizes:
            failures.expect(False, "cell size", f"no LEF size for {master}")
            continue
        w, h = sizes[master]
        area += w * h
    utilization = area / (width * height)
    failures.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1], "utilization", f"{utilization:.3f}")
    print(f"core {width:.2f} x {height:.2f} um, utilization {utilization:.3f}")
    return core


def check_macros(layout, sizes, core, failures):
    macros = []
    for name, (master, status, x, y, orient) in layout["components"].items():
        if master in (BIG_SRAM, SMALL_SRAM):
            w, h = sizes[master]
            macros.append((name, master, status, orient, (x, y, x + w, y + h)))
    big = [m for m in macros if m[1] == BIG_SRAM]
    small = [m for m in macros if m[1] == SMALL_SRAM]
    failures.expect(len(big) == 6 and len(small) == 2, "macro count", f"{len(big)} 512x32 and {len(small)} 256x32")

    for name, master, status, orient, box in macros:
        allowed = ("N",) if master == BIG_SRAM else ("N", "FN")
        failures.expect(status in ("FIXED", "FIRM"), "macro fixed", f"{name} is {status}")
        failures.expect(orient in allowed, "macro orientation", f"{name} is {orient}")
        offset = box[3] % GRID_PITCH
        failures.expect(TOP_EDGE_OFFSET[0] <= offset <= TOP_EDGE_OFFSET[1], "macro top edge",
                        f"{name} top {box[3]:.3f} is {offset:.2f} um above a {GRID_PITCH} um line")
        clearance = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        failures.expect(clearance >= 2 * HALO - 0.5, "macro to core edge", f"{name} has {clearance:.1f} um")

    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            a, b = first[4], second[4]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_y < 0:
                failures.expect(gap_x >= 80 - 0.5, "macro column gap", f"{first[0]} and {second[0]}: {gap_x:.1f} um")
            elif gap_x < 0:
                failures.expect(gap_y >= 100 - 0.5, "macro row gap", f"{first[0]} and {second[0]}: {gap_y:.1f} um")

    # Rows of the two SRAM rows, west to east
    code = {bank_index(m[0]): m for m in big if m[0].startswith("u_code")}
    param = {bank_index(m[0]): m for m in big if m[0].startswith("u_pram")}
    expected_lower = [code.get(0), code.get(1), code.get(2)]
    expected_upper = [code.get(3), param.get(0), param.get(1)]
    for label, row in (("lower", expected_lower), ("upper", expected_upper)):
        if not failures.expect(all(row), f"{label} SRAM row", "bank names not found"):
            continue
        xs = [m[4][0] for m in row]
        ys = {round(m[4][1], 2) for m in row}
        failures.expect(xs == sorted(xs) and len(ys) == 1, f"{label} SRAM row", "banks out of order or not aligned")
    if all(expected_lower) and all(expected_upper):
        failures.expect(expected_upper[0][4][1] > expected_lower[0][4][3], "SRAM rows", "upper row not above lower row")
        failures.expect(expected_lower[0][4][1] > (core[1] + core[3]) / 2 - 30, "SRAM rows", "not in the north half")

    # Halo keep-out and short rows
    for row in layout["rows"]:
        failures.expect(row[2] - row[0] >= 14.0, "row width", f"row at ({row[0]}, {row[1]}) is {row[2] - row[0]:.1f} um")
        for name, _master, _status, _orient, box in macros:
            overlap_x = min(row[2], box[2] + HALO) - max(row[0], box[0] - HALO)
            overlap_y = min(row[3], box[3] + HALO) - max(row[1], box[1] - HALO)
            failures.expect(overlap_x <= 0.01 or overlap_y <= 0.01, "macro halo", f"row at y {row[1]} enters {name}")

    # Channels between the SRAMs under a soft blockage
    def covered(x, y):
        return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in layout["soft_blockages"])
    for row in (expected_lower, expected_upper):
        if all(row):
            for west, east in zip(row, row[1:]):
                x = (west[4][2] + east[4][0]) / 2
                y = (west[4][1] + west[4][3]) / 2
                failures.expect(covered(x, y), "channel blockage", f"gap east of {west[0]}")
    if all(expected_lower) and all(expected_upper):
        y = (expected_lower[0][4][3] + expected_upper[0][4][1]) / 2
        failures.expect(covered(expected_lower[1][4][0] + 10, y), "channel blockage", "between the SRAM rows")
    return macros


def check_pins(layout, core, failures):
    die = layout["die"]
    pins = layout["pins"]

    def side(x, y):
        if abs(x - die[0]) < 1.5:
            return "west"
        if abs(x - die[2]) < 1.5:
            return "east"
        if abs(y - die[1]) < 1.5:
            return "south"
        if abs(y - die[3]) < 1.5:
            return "north"
        return "inside"

    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    def bit(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else 0

    rules = {
        "west_corner": {"core_clk", "hclk", "tb_clk", "scan_clk", "core_rst_n", "hresetn", "tb_rst_n"},
        "south_test": {"scan_mode", "scan_en", "scan_in", "scan_out"},
        "south": {"hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout",
                  "hresp", "irq", "dma_req"},
        "east_channels": {"ch_in", "ch_out", "ch_oe"},
    }
    by_bus = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        if not failures.expect(layer is not None, "pin placed", name):
            continue
        failures.expect(layer in ("met2", "met3"), "pin layer", f"{name} on {layer}")
        where = side(x, y)
        group = base(name)
        by_bus[group].append((bit(name), x, y))
        if group in rules["west_corner"]:
            failures.expect(where == "west" and y <= core[1] + 200, "pin side", f"{name} at {where} ({x}, {y})")
        elif group in rules["south_test"]:
            failures.expect(where == "south" and x <= core[0] + 400, "pin side", f"{name} at {where} ({x}, {y})")
        elif group in rules["south"]:
            failures.expect(where == "south", "pin side", f"{name} at {where} ({x}, {y})")
        elif group in rules["east_channels"]:
            failures.expect(where == "east" and y <= core[1] + 600, "pin side", f"{name} at {where} ({x}, {y})")
        else:
            failures.expect(False, "pin side", f"{name} has no rule")
    for group in rules["east_channels"]:
        ordered = [y for _bit, _x, y in sorted(by_bus[group])]
        failures.expect(len(ordered) == 32 and ordered == sorted(ordered), "channel pin order",
                        f"{group} not rising south to north")


def check_layers(layout, variables, failures):
    failures.expect(variables.get("MIN_ROUTING_LAYER") == "met1", "routing layers",
                    f"MIN_ROUTING_LAYER is {variables.get('MIN_ROUTING_LAYER')}")
    failures.expect(variables.get("MAX_ROUTING_LAYER") == "met4", "routing layers",
                    f"MAX_ROUTING_LAYER is {variables.get('MAX_ROUTING_LAYER')}")
    signal_met5 = [name for name, (_pins, met5) in layout["nets"].items() if met5]
    failures.expect(not signal_met5, "routing layers", f"signal wires on met5: {signal_met5[:3]}")

    straps = layout["met5_straps"]
    if failures.expect(bool(straps), "met5 straps", "none found"):
        widths = {s[0] for s in straps}
        failures.expect(len(widths) == 1, "met5 straps", f"widths {sorted(widths)}")
        die = layout["die"]
        for width, x1, y1, x2, y2 in straps:
            failures.expect(y1 == y2, "met5 straps", f"vertical met5 wire at x {x1}")
            failures.expect(min(x1, x2) <= die[0] + 0.01 and max(x1, x2) >= die[2] - 0.01, "met5 straps",
                            f"strap at y {y1} stops short of the east or west edge")
        pitches = sorted({round(b[2] - a[2], 3) for a, b in zip(sorted(straps, key=lambda s: s[2]),
                                                                sorted(straps, key=lambda s: s[2])[1:])})
        print(f"met5 straps: {len(straps)}, width {sorted(widths)}, spacings {pitches[:4]}")


# Loads of a net, seen through the port and repair buffers on it
def buffered_loads(layout, net):
    if "net_of" not in layout:
        layout["net_of"] = {pin: name for name, (pins, _met5) in layout["nets"].items() for pin in pins}
    loads = set()
    pending = [net]
    while pending:
        for inst, pin in layout["nets"].get(pending.pop(), ([], False))[0]:
            master = layout["components"].get(inst, ("",))[0]
            if pin == "A" and re.search(r"__(clk)?buf_", master):
                pending.append(layout["net_of"].get((inst, "X"), ""))
            else:
                loads.add((inst, pin))
    return loads


def buffered_drivers(layout, net, kind):
    if "net_of" not in layout:
        layout["net_of"] = {pin: name for name, (pins, _met5) in layout["nets"].items() for pin in pins}
    found = []
    pending = [net]
    while pending:
        for inst, pin in layout["nets"].get(pending.pop(), ([], False))[0]:
            master = layout["components"].get(inst, ("",))[0]
            if pin == "X" and kind in master:
                found.append(inst)
            elif pin == "X" and re.search(r"__(clk)?buf_", master):
                pending.append(layout["net_of"].get((inst, "A"), ""))
    return found


def check_chains(layout, chain_path, variables, failures):
    components = layout["components"]
    patterns = variables.get("SCAN_TAIL_EXCLUDE", "").split()
    chains = []
    for line in open(chain_path):
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"in": words[2], "out": words[3], "items": []})
        elif words and chains:
            chains[-1]["items"].append(words)
    failures.expect(len(chains) == CHAINS, "chain count", f"{len(chains)}")

    scan_flops = {n for n, c in components.items() if re.search(r"__se?df", c[0])}
    chained = set()
    lengths = []
    for index, chain in enumerate(chains):
        flops = [item for item in chain["items"] if item[0] == "flop"]
        lengths.append(len(flops))
        failures.expect(len(flops) <= CHAIN_LENGTH, "chain length", f"chain {index} holds {len(flops)}")
        if not failures.expect(bool(flops), "chain length", f"chain {index} is empty"):
            continue
        tail = flops[-1][1]
        failures.expect(not any(re.search(p, tail) for p in patterns), "chain tail", f"chain {index} ends on {tail}")
        domains = [flop[2] for flop in flops]
        crossings = sum(1 for a, b in zip(domains, domains[1:]) if a != b)
        latches = sum(1 for item in chain["items"] if item[0] == "lockup")
        failures.expect(crossings <= 1 and latches == crossings, "chain domains",
                        f"chain {index}: {crossings} crossings, {latches} lockup latches")
        chained.update(flop[1] for flop in flops)

        failures.expect((flops[0][1], "SCD") in buffered_loads(layout, chain["in"]), "chain head",
                        f"{chain['in']} does not reach SCD of {flops[0][1]}")
        gates = buffered_drivers(layout, chain["out"], "and2")
        failures.expect(bool(gates), "chain tail gate", f"{chain['out']} is not driven by an and2")
    missing = scan_flops - chained
    failures.expect(not missing, "flops on chains", f"{len(missing)} scan flops off the chains, such as {sorted(missing)[:3]}")
    print(f"chains: {len(chains)}, lengths {lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file)
        sizes = lef_sizes(args.lef)
        variables = make_variables(args.config)
        failures = Failures()
        core = check_outline(layout, sizes, failures)
        check_macros(layout, sizes, core, failures)
        check_pins(layout, core, failures)
        check_layers(layout, variables, failures)
        check_chains(layout, args.chains, variables, failures)
    except (OSError, AttributeError, ValueError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    for item in failures.items[:40]:
        print(f"FAIL {item}")
    passed = failures.checked - len(failures.items)
    print(f"{passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
