#!/usr/bin/env python3
"""Parallel wire runs beside given nets, before and after an ECO.

Reads the routed wires of two DEF files (before and after a stage) and, for
each victim net, lists every net of the after layout whose wires run
parallel to the victim's on the same metal layer within a pitch window, with
the length of the run in each layout. A run that is new after the stage is
where new coupling comes from; the extraction's own figures (capacitance at
the victim's driver) show how much it weighs.

Only straight segments ( x y ) ( x2 y2 ) of metal layers are read; vias and
patches (RECT) are left out, and so are runs on different layers. A DEF
without a NETS section, or a victim that the after layout does not hold,
stops the script with an error.

    python3 scripts/wire_neighbours.py --before G6.def --after G7.def \
        --victim clknet_leaf_11_core_clock_tap_1 [--window 1.4] [--min-run 3]
"""
import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"(met\d) \( (\d+) (\d+) (?:\d+ )?\) \( (\S+) (\S+) (?:\d+ )?\)")


def read_wires(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    if units is None or start < 0:
        sys.exit(f"{path}: no UNITS or NETS section")
    dbu = int(units.group(1))
    end = text.find("\nEND NETS", start)
    wires = {}
    for chunk in text[start:end].split("\n    - ")[1:]:
        name, _, body = chunk.partition(" ")
        segments = []
        for match in SEGMENT.finditer(body):
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            segments.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        wires[name] = segments
    return wires, dbu


def runs_beside(wires, victim, window):
    """Length of parallel run, by (neighbour, centre distance), in database units."""
    by_layer = collections.defaultdict(list)
    for name, segments in wires.items():
        if name == victim:
            continue
        for segment in segments:
            by_layer[segment[0]].append((name, segment))
    found = collections.defaultdict(int)
    for layer, vx0, vy0, vx1, vy1 in wires[victim]:
        horizontal = vy0 == vy1 and vx0 != vx1
        vertical = vx0 == vx1 and vy0 != vy1
        for name, (_, x0, y0, x1, y1) in by_layer[layer]:
            if horizontal and y0 == y1 and x0 != x1 and 0 < abs(y0 - vy0) <= window:
                overlap = min(x1, vx1) - max(x0, vx0)
                if overlap > 0:
                    found[(name, abs(y0 - vy0))] += overlap
            if vertical and x0 == x1 and y0 != y1 and 0 < abs(x0 - vx0) <= window:
                overlap = min(y1, vy1) - max(y0, vy0)
                if overlap > 0:
                    found[(name, abs(x0 - vx0))] += overlap
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--victim", action="append", required=True)
    parser.add_argument("--window", type=float, default=1.4, help="centre distance in um")
    parser.add_argument("--min-run", type=float, default=3.0, help="shortest run listed, in um")
    args = parser.parse_args()
    before, dbu_before = read_wires(args.before)
    after, dbu = read_wires(args.after)
    if dbu != dbu_before:
        sys.exit("the two DEF files use different database units")
    window = round(args.window * dbu)
    for victim in args.victim:
        if victim not in after:
            sys.exit(f"{args.after}: no net {victim}")
        now = runs_beside(after, victim, window)
        old = runs_beside(before, victim, window) if victim in before else {}
        changed = "unchanged" if before.get(victim) == after[victim] else "changed"
        print(f"{victim}: wires {changed}")
        print(f"  {'neighbour':44s} {'distance um':>11s} {'run after um':>12s} {'run before um':>13s}")
        for (name, distance), length in sorted(now.items(), key=lambda item: -item[1]):
            if length / dbu < args.min_run:
                continue
            print(f"  {name:44s} {distance / dbu:11.3f} {length / dbu:12.2f} {old.get((name, distance), 0) / dbu:13.2f}")


if __name__ == "__main__":
    main()
