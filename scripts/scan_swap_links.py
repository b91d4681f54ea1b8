#!/usr/bin/env python3
# ============================================================================
# scan_swap_links.py
# Netlist copy with two scan links swapped
# ============================================================================
import argparse
import re
import sys


def chain_flops(path):
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            header = re.match(r"^chain (\d+) ", line)
            if header:
                current = chains.setdefault(int(header.group(1)), [])
            elif line.startswith("  ") and current is not None:
                current.append(line.split()[0])
    return chains


def pick(text):
    chain, position = text.split(":")
    return int(chain), int(position)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("first", type=pick, help="CHAIN:POSITION, counted from scan_in")
    parser.add_argument("second", type=pick, help="CHAIN:POSITION, counted from scan_in")
    args = parser.parse_args()

    chains = chain_flops(args.chains)
    with open(args.netlist) as stream:
        text = stream.read()

    # Each flop is written as "MASTER \NAME  (... .SI(net));" by the netlist
    # writer, with the backslash only where the name needs escaping.
    spans = []
    for chain, position in (args.first, args.second):
        name = chains[chain][position]
        pattern = re.compile(r"\n\s*SDF\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", re.S)
        found = pattern.search(text)
        if found is None:
            sys.exit(f"{args.netlist}: no scan flop {name}")
        pins = found.group(1)
        scan_in = re.search(r"\.SI\(([^)]*)\)", pins)
        if scan_in is None:
            sys.exit(f"{args.netlist}: {name} has no SI connection")
        start = found.start(1) + scan_in.start(1)
        spans.append((start, start + len(scan_in.group(1)), scan_in.group(1), name))

    spans.sort()
    (start_a, end_a, net_a, name_a), (start_b, end_b, net_b, name_b) = spans
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"{args.output}: SI of {name_a} ({net_a}) and {name_b} ({net_b}) swapped")


if __name__ == "__main__":
    main()
