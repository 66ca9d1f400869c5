#!/usr/bin/env python3
# usage: break_scan_chain.py NETLIST.v CHAIN_FILE CHAIN OUTPUT.v

import re
import sys

netlist, chain_file, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# PICK THREE FLOPS IN A ROW
flops = []
inside = False
for line in open(chain_file):
    if line.startswith("chain "):
        inside = line.split()[1] == str(chain)
    elif inside and line.startswith("  flop "):
        flops.append(line.split()[1].replace("\\", ""))
first, middle, last = flops[len(flops) // 2 - 1: len(flops) // 2 + 2]

# SKIP THE MIDDLE FLOP
# The last flop's scan input is taken from the first flop's output, so the
# chain is one flop shorter than its list says.
text = open(netlist).read()


def instance(name):
    found = re.search(r"\s\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not found:
        sys.exit(f"no instance {name} in {netlist}")
    return found


first_q = re.search(r"\.Q\(([^)]*?)\s*\)", instance(first).group(1)).group(1)
body = instance(last)
broken = re.sub(r"\.SCD\([^)]*?\s*\)", f".SCD({first_q} )", body.group(1), count=1)
open(output, "w").write(text[:body.start(1)] + broken + text[body.end(1):])
print(f"chain {chain}: {last} now shifts from {first}, skipping {middle}")
