#!/usr/bin/env python3
# usage: scan_lengths.py CHAIN_FILE --chains 16 --output LENGTHS.hex

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
MEMBER = re.compile(r"^  (flop|lockup) (\S+)( \S+)?$")


def fail(message):
    sys.exit(f"FAIL scan_lengths: {message}")


def read_chains(path):
    chains = {}
    current = None
    seen = set()
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index, port_in, port_out, length = map(int, header.groups())
                if not index == port_in == port_out:
                    fail(f"{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                if index in chains:
                    fail(f"{path}:{number}: chain {index} listed twice")
                current = chains[index] = {"length": length, "flops": 0, "lockups": 0}
            elif member and current is not None:
                kind, name = member.group(1), member.group(2)
                if name in seen:
                    fail(f"{path}:{number}: {name} is on a chain twice")
                seen.add(name)
                current["flops" if kind == "flop" else "lockups"] += 1
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chain_file)
    missing = sorted(set(range(args.chains)) - set(chains))
    extra = sorted(set(chains) - set(range(args.chains)))
    if missing or extra:
        fail(f"chains missing {missing}, unexpected {extra}")

    # A lockup latch passes its data on the low phase of the same shift
    # cycle, so only flops count towards the shift length.
    lengths = []
    for index in range(args.chains):
        chain = chains[index]
        if chain["flops"] == 0:
            fail(f"chain {index} holds no flops")
        if chain["flops"] != chain["length"]:
            fail(f"chain {index} header says {chain['length']} flops, {chain['flops']} listed")
        lengths.append(chain["flops"])
        print(f"chain {index:2d}: {chain['flops']:4d} flops, {chain['lockups']} lockup latches")

    with open(args.output, "w") as out:
        out.write("".join(f"{length:04x}\n" for length in lengths))


if __name__ == "__main__":
    main()
