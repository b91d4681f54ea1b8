#!/usr/bin/env python3
# ============================================================================
# ungate_reference.py
# Clock gates of a word-level reference turned into enables
# ============================================================================

import argparse
import re
import sys

GATE = re.compile(
    r"  ICGx1_ASAP7_75t_L (\S+)  \(\n"
    r"    \.GCLK\(([^)]*)\),\n"
    r"    \.CLK\(([^)]*)\),\n"
    r"    \.ENA\(([^)]*)\),\n"
    r"    \.SE\(([^)]*)\)\n"
    r"  \);\n")
ALIAS = re.compile(r"  assign (\S+) = (.+?);\n")
FLOP = r"  \\\$dff  #\(\n(    \.CLK_POLARITY\(1'h1\),\n    \.WIDTH\([^)]*\)\n  \) \S+ \(\n)    \.CLK\({net} ?\),\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.reference).read()
    gates = list(GATE.finditer(text))
    if not gates:
        sys.exit(f"{args.reference}: no clock gate found")

    # Gates in front of flops
    moved_total = 0
    for index, gate in enumerate(gates):
        name, gated, clock, enable, test = (group.strip() for group in gate.groups())
        nets = {gated} | {alias.group(1).strip() for alias in ALIAS.finditer(text)
                          if alias.group(2).strip() == gated}
        flops = {net: re.compile(FLOP.format(net=re.escape(net))) for net in nets}
        count = sum(len(pattern.findall(text)) for pattern in flops.values())
        if count == 0:
            print(f"{name}: no flop behind it, kept as a box")
            continue

        # An ICG passes the enable latched in the low phase, which is the
        # value just before the edge, so a flop enable is the same function.
        wire = f"gate_enable_{index}"
        text = text.replace(gate.group(0),
                            f"  wire {wire};\n  assign {wire} = {enable} | {test};\n")
        for pattern in flops.values():
            text = pattern.sub(
                lambda match: "  \\$dffe  #(\n    .EN_POLARITY(1'h1),\n" + match.group(1)
                + f"    .CLK({clock}),\n    .EN({wire}),\n", text)

        # Every pin on the gated clock must be gone
        for net in nets:
            if re.search(r"\(" + re.escape(net) + r" ?\)", text):
                sys.exit(f"{name}: {net} still drives a pin other than a flop clock")
        print(f"{name}: {count} flops on {clock} with enable {enable}")
        moved_total += count

    if moved_total == 0:
        sys.exit(f"{args.reference}: no clock gate drives a flop")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
