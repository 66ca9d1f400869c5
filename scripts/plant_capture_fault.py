#!/usr/bin/env python3
# usage: plant_capture_fault.py NETLIST OUT FLOP_A FLOP_B

import re
import sys

CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DATA_PIN = re.compile(r"\.D\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\)")


def fail(message):
    sys.exit(f"FAIL plant_capture_fault: {message}")


def register_name(instance):
    return CELL_SUFFIX.sub("", instance.lstrip("\\"))


# A flop is named either by its full instance name or by its RTL register.
def find_flop(lines, wanted):
    wanted = wanted.replace("\\[", "[").replace("\\]", "]").lstrip("\\")
    hits = []
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and wanted in (match.group(2).lstrip("\\"), register_name(match.group(2))):
            hits.append(number)
    if len(hits) != 1:
        fail(f"{len(hits)} instances match {wanted}")
    return hits[0]


def data_pin(lines, start, wanted):
    pins = []
    number = start
    while True:
        for match in DATA_PIN.finditer(lines[number]):
            pins.append((number, match))
        if ";" in lines[number]:
            break
        number += 1
        if number == len(lines):
            fail(f"instance {wanted} never ends")
    if len(pins) != 1:
        fail(f"{wanted} has {len(pins)} D connections")
    return pins[0]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: plant_capture_fault.py NETLIST OUT FLOP_A FLOP_B")
    netlist, out, first, second = sys.argv[1:]
    try:
        with open(netlist) as source:
            lines = source.readlines()
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")

    starts = [find_flop(lines, name) for name in (first, second)]
    if starts[0] == starts[1]:
        fail(f"{first} and {second} are the same instance")
    pins = [data_pin(lines, start, name) for start, name in zip(starts, (first, second))]
    nets = [match.group(1).strip() for _, match in pins]
    if nets[0] == nets[1]:
        fail(f"{first} and {second} share the D net {nets[0]}")

    # Rewrite the later pin first, since both may sit on one line.
    for (number, match), net in sorted(zip(pins, reversed(nets)), key=lambda item: (item[0][0], item[0][1].start()),
                                       reverse=True):
        spacer = " " if net.startswith("\\") else ""
        line = lines[number]
        lines[number] = line[:match.start()] + f".D({net}{spacer})" + line[match.end():]

    with open(out, "w") as sink:
        sink.writelines(lines)
    for name, net, other in zip((first, second), nets, reversed(nets)):
        print(f"planted: {name} D {net} -> {other}")


if __name__ == "__main__":
    main()
