#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

HELPER_SOURCE = re.compile(r"^source\s+/opt/signoff/sdc\.tcl\s*$")
ARRIVAL_SET = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$")
VARIABLE_SET = re.compile(r"^set\s+(\w+)\s")
INNER_OBJECTS = re.compile(r"get_pins|get_cells|get_nets|get_lib_cells|set_driving_cell")

# Which arrival at the reference register a port delay counts from, and
# whether the budget adds to it (inputs) or is reduced by it (outputs).
DELAY_SIDES = {
    ("set_input_delay", "max"): ("late", "+"),
    ("set_input_delay", "min"): ("early", "+"),
    ("set_output_delay", "max"): ("early", "-"),
    ("set_output_delay", "min"): ("late", "-"),
}


def fail(message):
    sys.exit(f"standalone_sdc.py: {message}")


def read_arrivals(pairs):
    arrivals = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if not path:
            fail(f"--arrivals takes CORNER=FILE, not {pair}")
        clocks = {}
        for line in Path(path).read_text().splitlines():
            clock, pin, early, late = line.split()
            clocks[clock] = (pin, float(early), float(late))
        if not clocks:
            fail(f"no clock arrivals in {path}")
        arrivals[corner] = clocks
    return arrivals


def variable_used(line, names):
    return any(re.search(r"\$\{?" + name + r"\b", line) for name in names)


def convert(lines, arrivals, ports_only):
    body = []
    outside = {}
    dropped = set()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("#") or not text:
            body.append(line)
            continue
        if HELPER_SOURCE.match(text):
            continue
        match = ARRIVAL_SET.match(text)
        if match:
            name, clock = match.groups()
            for corner, clocks in arrivals.items():
                if clock not in clocks:
                    fail(f"no arrival of {clock} at {corner}")
            outside[name] = clock
            if ports_only:
                body.append(f"lassign [dict get $clock_arrival {clock}] {name}_early {name}_late")
            else:
                body.append(f"set {name} [list -clock {clock} -reference_pin [get_pins [dict get $reference_pins {clock}]]]")
            continue
        match = PORT_DELAY.match(text)
        if match and ports_only:
            command, name, side, budget, ports = match.groups()
            if name not in outside:
                fail(f"line {number}: ${name} is not set from at_mean_arrival")
            arrival, sign = DELAY_SIDES[(command, side)]
            value = f"${name}_{arrival} + {budget}" if sign == "+" else f"{budget} - ${name}_{arrival}"
            body.append(f"{command} -clock {outside[name]} -{side} [expr {{{value}}}] {ports}")
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/|\bsource\b", text) or \
                (variable_used(text, outside) and not match):
            fail(f"line {number} can't stand alone: {text}")
        if ports_only and (INNER_OBJECTS.search(text) or variable_used(text, dropped)):
            match = VARIABLE_SET.match(text)
            if match:
                dropped.add(match.group(1))
            continue
        body.append(line)
    return body, outside


def corner_check(corners):
    return [
        "if {![info exists sdc_corner]} {",
        f'  error "set sdc_corner to one of {" ".join(corners)}"',
        "}",
        "",
    ]


def reference_table(arrivals, clocks):
    corners = list(arrivals)
    lines = [
        "# CORNER",
        "# Port budgets count from each clock's arrival at the register nearest the",
        "# mean of its tree, and that register is chosen per corner, so sdc_corner",
        f"# must name one of {', '.join(corners)}",
        "# before this file is read. OpenSTA can crash once a delay with a",
        "# reference pin is removed or replaced, so these delays are set only once.",
    ]
    lines += corner_check(corners)
    lines.append("# Early and late clock arrival in ns at each reference register")
    for corner in corners:
        for clock in clocks:
            _, early, late = arrivals[corner][clock]
            lines.append(f"#   {corner} {clock} {early:.4f} {late:.4f}")
    lines.append("set reference_pins [dict get {")
    for corner in corners:
        lines.append(f"  {corner} {{")
        for clock in clocks:
            lines.append(f"    {clock} {{{arrivals[corner][clock][0]}}}")
        lines.append("  }")
    lines += ["} $sdc_corner]", ""]
    return lines


def arrival_table(arrivals, clocks):
    corners = list(arrivals)
    lines = ["# CORNER"] + corner_check(corners)
    lines.append("# Early and late clock arrival in ns at each reference register")
    lines.append("set clock_arrival [dict get {")
    for corner in corners:
        lines.append(f"  {corner} {{")
        for clock in clocks:
            _, early, late = arrivals[corner][clock]
            lines.append(f"    {clock} {{{early:.4f} {late:.4f}}}")
        lines.append("  }")
    lines += ["} $sdc_corner]", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a mode's constraints without the sign-off helper.")
    parser.add_argument("sdc", type=Path)
    parser.add_argument("--arrivals", action="append", required=True, help="CORNER=FILE, one per corner")
    parser.add_argument("--ports-only", action="store_true",
                        help="port delays as numbers, and no driving cell or constraint on inner pins, cells or "
                             "library cells, for a model of the block")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    body, outside = convert(args.sdc.read_text().splitlines(), arrivals, args.ports_only)
    if not outside:
        fail(f"{args.sdc} has no at_mean_arrival budget")
    clocks = list(dict.fromkeys(outside.values()))
    table = arrival_table(arrivals, clocks) if args.ports_only else reference_table(arrivals, clocks)

    header = [f"# Generated by {os.path.relpath(__file__)} from {args.sdc}; edit that file, not this one.", ""]
    args.output.write_text("\n".join(header + table + body) + "\n")


if __name__ == "__main__":
    main()
