#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")
CHECKS = (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold"))


def fail(message):
    sys.exit(f"model_check.py: {message}")


def wrapper(args):
    declarations = []
    with args.netlist.open() as netlist:
        inside = False
        for line in netlist:
            if re.match(rf"^\s*module\s+{args.top}\b", line):
                inside = True
            elif inside and re.match(r"^\s*(wire|sky130|endmodule)", line):
                break
            elif inside:
                match = PORT_DECLARATION.match(line)
                if match and match.group(1) != "inout":
                    declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        fail(f"no ports of {args.top} in {args.netlist}")

    names = [name for _, _, name in declarations]
    lines = [f"module {args.top}_model_check ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.top} u_block (\n    {connections});", "endmodule", ""]
    args.output.write_text("\n".join(lines))


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        direction, check, port, start, end, slack, *credit = line.split()
        figures[(direction, check)] = (port, start, end, float(slack), float(credit[0]) if credit else None)
    if sorted(figures) != sorted(CHECKS):
        fail(f"{path} has {len(figures)} of {len(CHECKS)} figures")
    return figures


def compare(args):
    rows = []
    for item in args.corner:
        corner, block_path, model_path = item.split(",")
        block = read_figures(block_path)
        model = read_figures(model_path)
        for key in CHECKS:
            port, start, end, block_slack, credit = block[key]
            if model[key][0] != port:
                fail(f"{corner}: the model was timed at {model[key][0]}, the block at {port}")
            model_slack = model[key][3]
            difference = round(model_slack - block_slack, 3) + 0.0
            rows.append((corner, " ".join(key), block_slack, model_slack, difference, credit, f"{start} -> {end}"))

    header = ("corner", "check", "block_ns", "model_ns", "model-block_ns", "block_crpr_ns", "block path")
    text = [
        "Slack of the routed block (report_checks) and of its Liberty model at each corner,",
        "in the functional mode without the driving cell. The model is timed in a wrapper",
        "with the same clocks, uncertainty, derates and load, and with port delays of the",
        "reference register's arrival plus the budget. A negative difference means that the",
        "model is pessimistic. The block's clock reconvergence credit between the launching",
        "register and the reference register is beyond the model and accounts for most of",
        "the difference.",
        "",
        f"{header[0]:<12}  {header[1]:<12}  {header[2]:>8}  {header[3]:>8}  {header[4]:>14}  {header[5]:>13}  {header[6]}",
    ]
    for corner, check, block_slack, model_slack, difference, credit, path in rows:
        text.append(f"{corner:<12}  {check:<12}  {block_slack:8.3f}  {model_slack:8.3f}  {difference:14.3f}  "
                    f"{credit:13.3f}  {path}")
    args.output.write_text("\n".join(text) + "\n")
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Wrapper netlist for the timing models and their comparison with the block.")
    commands = parser.add_subparsers(dest="command", required=True)
    make_wrapper = commands.add_parser("wrapper", help="a top that holds the block as one instance")
    make_wrapper.add_argument("netlist", type=Path)
    make_wrapper.add_argument("--top", required=True)
    make_wrapper.add_argument("--output", type=Path, required=True)
    make_report = commands.add_parser("compare", help="the block's slack against the model's")
    make_report.add_argument("--corner", action="append", required=True, help="CORNER,BLOCK_FIGURES,MODEL_FIGURES")
    make_report.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
