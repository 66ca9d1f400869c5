#!/usr/bin/env python3
# usage: inject_x.py NETLIST.v PORT_BIT OUTPUT.v

import re
import sys

netlist, port_bit, output = sys.argv[1:4]
text = open(netlist).read()

# The flop that drives the port bit gets an unknown data input.
pattern = re.compile(r"\.D\([^()]*?\s*\)(,\s*\.Q\(" + re.escape(port_bit) + r"\))")
text, count = pattern.subn(r".D(1'bx)\1", text)
if count != 1:
    sys.exit(f"found {count} flops driving {port_bit} in {netlist}")
open(output, "w").write(text)
print(f"data input of the flop driving {port_bit} tied to x")
