#!/usr/bin/env python3
# usage: capture_map.py CHAIN_FILE --chains 16 --seed 1 --output CAPTURE_MAP.txt

import argparse
import random
import re
import sys

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
MEMBER = re.compile(r"^  (flop|lockup) (\S+)( \S+)?$")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")

TIME_BITS = 24
PRESCALER_BITS = 8
CHANNELS = 32


def fail(message):
    sys.exit(f"FAIL capture_map: {message}")


# RTL NAMES
# Crossing first stages and their sources, as written in tpu_time_sync.sv,
# tpu_time_base.sv and detmold_tpu.sv. Nothing here is traced from the netlist.
def crossing_pairs():
    pairs = []
    for i in range(TIME_BITS):
        pairs.append(("gray", f"u_tsync.u_gray_sync.stage1[{i}]", f"u_tbase.gray[{i}]"))
    pairs.append(("valid", "u_tsync.u_valid_sync.stage1", "u_tbase.valid"))
    pairs.append(("ack", "u_tsync.u_ack_sync.stage1", "u_tbase.cfg_ack"))
    pairs.append(("toggle", "u_tbase.u_toggle_sync.stage1", "u_tsync.cfg_toggle"))
    pairs.append(("return", "u_tbase.u_return_sync.stage1", "u_tsync.u_valid_sync.q"))
    return pairs


# pre_cur and en_cur load the core's TBCTRL copy only while take is set
def config_pairs():
    pairs = [("pre_cur", f"u_tbase.pre_cur[{i}]", f"u_tsync.cfg_pre[{i}]") for i in range(PRESCALER_BITS)]
    pairs.append(("en_cur", "u_tbase.en_cur", "u_tsync.cfg_en"))
    return pairs


def pin_pairs():
    return [("ch_in", f"u_events.u_chan[{k}].u_channel.u_pin_sync.stage1", k) for k in range(CHANNELS)]


def rtl_name(instance):
    return CELL_SUFFIX.sub("", instance.replace("\\", ""))


# CHAIN FILE
# Positions count flops from scan_in; a lockup latch takes no shift cycle.
def read_chains(path):
    chains = {}
    places = {}
    current = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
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
                current = chains[index] = {"length": length, "flops": []}
            elif member and current is not None:
                if member.group(1) == "lockup":
                    continue
                name = rtl_name(member.group(2))
                if name in places:
                    fail(f"{path}:{number}: {name} is on a chain twice")
                places[name] = (index, len(current["flops"]))
                current["flops"].append(name)
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} header says {chain['length']} flops, {len(chain['flops'])} listed")
    return chains, places


def place(places, name, role):
    if name not in places:
        fail(f"{role} {name} is on no scan chain")
    return places[name]


# PATTERNS
# Each pair of patterns is a random fill and its complement. The sources of
# each group carry one bit of their index, so that two first stages wired to
# each other's source disagree in at least one pair.
def code_bits(count):
    return max(1, (count - 1).bit_length())


def build_patterns(chains, places, seed):
    generator = random.Random(seed)
    crossings = crossing_pairs()
    configs = config_pairs()
    pins = pin_pairs()

    sources = [place(places, source, "source") for _, _, source in crossings + configs]
    current = [place(places, target, "first stage") for _, target, _ in configs]
    settle = place(places, "u_tbase.settle[1]", "control")
    reload = place(places, "u_tbase.reload", "control")
    en_cur = place(places, "u_tbase.en_cur", "control")

    pairs = max(code_bits(len(sources)), code_bits(len(pins)))
    patterns = []
    for pair in range(pairs + 1):
        take = pair < pairs
        base = {index: [generator.getrandbits(1) for _ in chain["flops"]] for index, chain in chains.items()}
        base_pins = [generator.getrandbits(1) for _ in pins]
        for complement in (0, 1):
            load = {index: [bit ^ complement for bit in bits] for index, bits in base.items()}
            pin_values = [bit ^ complement for bit in base_pins]
            if take:
                for number, (chain, position) in enumerate(sources):
                    load[chain][position] = (number >> pair & 1) ^ complement
                for number in range(len(pins)):
                    pin_values[number] = (number >> pair & 1) ^ complement

            # Copies start opposite to the core's values so a load and a hold differ.
            for (chain, position), (_, _, source) in zip(current, configs):
                source_chain, source_position = places[source]
                load[chain][position] = 1 - load[source_chain][source_position]

            # take = settle[1] & (reload | toggle_sync != cfg_ack) & (boundary | ~running)
            # en_cur = 0 stops the counter, so take follows settle[1] and reload.
            if take:
                load[settle[0]][settle[1]] = 1
                load[reload[0]][reload[1]] = 1
                load[en_cur[0]][en_cur[1]] = 0
            else:
                load[settle[0]][settle[1]] = 0
            patterns.append({"take": take, "load": load, "pins": pin_values})
    return patterns


def checks(places, take):
    rows = []
    for group, target, source in crossing_pairs():
        rows.append(("flop", group, place(places, target, "first stage"), place(places, source, "source"), target))
    for group, target, source in config_pairs():
        origin = source if take else target
        rows.append(("flop", group if take else group + "_hold", place(places, target, "first stage"),
                     place(places, origin, "source"), target))
    for group, target, bit in pin_pairs():
        rows.append(("pin", group, place(places, target, "first stage"), bit, target))
    return rows


def write_map(path, chains, places, patterns):
    with open(path, "w") as out:
        out.write(f"chains {len(chains)}\n")
        for index in sorted(chains):
            out.write(f"length {index} {len(chains[index]['flops'])}\n")
        out.write(f"patterns {len(patterns)}\n")
        count = 0
        for number, pattern in enumerate(patterns):
            for index in sorted(chains):
                bits = pattern["load"][index]
                value = sum(bit << position for position, bit in enumerate(bits))
                out.write(f"load {number} {index} {value:x}\n")
            pins = sum(bit << k for k, bit in enumerate(pattern["pins"]))
            out.write(f"ch_in {number} {pins:08x}\n")
            for kind, group, (chain, position), source, name in checks(places, pattern["take"]):
                origin = f"{source[0]} {source[1]}" if kind == "flop" else f"{source}"
                out.write(f"{kind} {number} {group} {chain} {position} {origin} {name}\n")
                count += 1
        out.write("end\n")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chain_file")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    chains, places = read_chains(args.chain_file)
    missing = sorted(set(range(args.chains)) - set(chains))
    extra = sorted(set(chains) - set(range(args.chains)))
    if missing or extra:
        fail(f"chains missing {missing}, unexpected {extra}")

    patterns = build_patterns(chains, places, args.seed)
    count = write_map(args.output, chains, places, patterns)
    stages = len(crossing_pairs()) + len(config_pairs()) + len(pin_pairs())
    print(f"capture map: {len(patterns)} patterns, {stages} first stages, {count} checks, seed {args.seed}")


if __name__ == "__main__":
    main()
