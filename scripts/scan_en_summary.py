"""Judge the scan enable reports of the three corners."""

import argparse
import re
import sys

SLEW_LIMIT_NS = 1.5

PATTERNS = {
    "corner": re.compile(r"^scan enable tree at (\S+)$", re.M),
    "pins": re.compile(r"^(\d+) SE and SCE pins, (\d+) other loads, (\d+) drivers", re.M),
    "depth": re.compile(r"^buffers from the port to an SE or SCE pin: (\d+) to (\d+)$", re.M),
    "pin_slew": re.compile(r"^SE and SCE pins: worst slew ([-0-9.]+) ns", re.M),
    "setup": re.compile(r"^setup slack at SE and SCE pins: worst ([-0-9.]+) ns", re.M),
    "hold": re.compile(r"^hold slack at SE and SCE pins: worst ([-0-9.]+) ns", re.M),
}
PART = re.compile(r"^(port|root|trunk|branch|leaf|other)\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+(\d+)\s+(\d+)\s+"
                  r"([0-9.]+)\s+([0-9.]+)\s+(.*)$", re.M)


def read(path):
    text = open(path).read()
    found = {}
    for name, pattern in PATTERNS.items():
        match = pattern.search(text)
        if not match:
            sys.exit(f"FAIL scan enable report {path} has no '{name}' line")
        found[name] = match.groups()
    parts = PART.findall(text)
    if not parts:
        sys.exit(f"FAIL scan enable report {path} has no table of the tree's parts")
    found["parts"] = parts
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs=3, help="ss, tt and ff reports")
    args = parser.parse_args()

    failures = []
    print(f"{'corner':8} {'pins':>6} {'depth':>7} {'tree slew':>10} {'pin slew':>9} {'setup':>8} {'hold':>8}")
    for path, corner in zip(args.reports, ("ss", "tt", "ff")):
        found = read(path)
        if found["corner"][0] != corner:
            failures.append(f"{path} is the report of {found['corner'][0]}, not {corner}")
        if int(found["pins"][1]):
            failures.append(f"{corner}: scan_en reaches {found['pins'][1]} pins other than SE and SCE")
        tree_slew = max(float(part[7]) for part in found["parts"])
        setup = float(found["setup"][0])
        hold = float(found["hold"][0])
        print(f"{corner:8} {found['pins'][0]:>6} {found['depth'][0] + '-' + found['depth'][1]:>7} "
              f"{tree_slew:10.3f} {float(found['pin_slew'][0]):9.3f} {setup:8.3f} {hold:8.3f}")
        if tree_slew > SLEW_LIMIT_NS:
            worst = max(found["parts"], key=lambda part: float(part[7]))
            failures.append(f"{corner}: slew {tree_slew:.3f} ns in the tree's {worst[0]} level, "
                            f"over {SLEW_LIMIT_NS} ns")
        if setup < 0 or hold < 0:
            failures.append(f"{corner}: setup {setup:.3f} ns, hold {hold:.3f} ns at SE and SCE pins")
    for failure in failures:
        print(f"FAIL scan enable: {failure}")
    if failures:
        sys.exit(1)
    print("PASS scan enable: slew at most 1.5 ns and setup and hold met at every SE and SCE pin at ss, tt and ff")


if __name__ == "__main__":
    main()
