#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROUTING_OBSTRUCTIONS = ["met1", "met2", "met3", "met4"]
STRAP_LAYER = "met5"


def fail(message):
    sys.exit(f"abstract_lef.py: {message}")


def parse(lines):
    size = None
    pins = {}
    obstructions = Counter()
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = {"use": None, "direction": None, "rects": []}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section and words[0] in ("USE", "DIRECTION") and section != "OBS":
            pins[section][words[0].lower()] = words[1]
        elif section and words[0] == "LAYER":
            layer = words[1]
        elif section == "OBS" and words[0] == "RECT":
            obstructions[layer] += 1
        elif section and words[0] == "RECT":
            pins[section]["rects"].append((layer, *map(float, words[1:5])))
    if size is None:
        fail("no SIZE in the abstract")
    return size, pins, obstructions


def side_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    for side, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)):
        if touches:
            return side
    return None


# The met5 obstruction is dropped and the straps stay as VDD and VSS pin
# shapes. write_abstract_lef -bloat_occupied_layers blocks every layer in use
# over the whole die, met5 too, so the straps would otherwise lie under an
# obstruction where the MCU grid can't join them.
def drop_strap_obstruction(lines):
    kept = []
    section = None
    skipping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif section == "OBS" and words[:1] == ["END"]:
            section = None
            skipping = False
        elif section == "OBS" and words[:1] == ["LAYER"]:
            skipping = words[1] == STRAP_LAYER
        if not skipping:
            kept.append(line)
    return kept


def main():
    parser = argparse.ArgumentParser(description="Checks the router's abstract and frees met5 for the supply straps.")
    parser.add_argument("abstract", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    lines = args.abstract.read_text().splitlines()
    (width, height), pins, obstructions = parse(lines)

    missing = [layer for layer in ROUTING_OBSTRUCTIONS if not obstructions[layer]]
    if missing:
        fail(f"no obstruction on {' '.join(missing)}")

    sides = Counter()
    supplies = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            straps = [rect for rect in pin["rects"] if rect[0] == STRAP_LAYER and rect[1] <= 0 and rect[3] >= width]
            if not straps:
                fail(f"supply pin {name} has no {STRAP_LAYER} strap across the block")
            supplies[name] = (pin["use"], len(straps))
            continue
        if not pin["rects"]:
            fail(f"pin {name} has no shape")
        rect = pin["rects"][0]
        side = side_of(rect, width, height)
        if side is None:
            fail(f"pin {name} does not reach the block's edge")
        sides[(side, rect[0], pin["direction"])] += 1
    if not supplies:
        fail("no supply pins")

    output = drop_strap_obstruction(lines)
    args.output.write_text("\n".join(output) + "\n")
    (_, _, kept_obstructions) = parse(output)

    print(f"abstract {width} x {height} um, {sum(sides.values())} signal pins")
    for (side, layer, direction), count in sorted(sides.items()):
        print(f"  {side:<5} {layer} {direction.lower():<6} {count}")
    for name, (use, straps) in sorted(supplies.items()):
        print(f"  {name} {use.lower()}: {straps} {STRAP_LAYER} straps across the block")
    print(f"  obstructions on {' '.join(sorted(kept_obstructions))}")


if __name__ == "__main__":
    main()
