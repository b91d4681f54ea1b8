#!/usr/bin/env python3
# ============================================================================
# sequence_flops.py
# Oldest-sequence flops of dispatch present in a netlist
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--bits", type=int, default=5)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    print(f"cannot read {args.netlist}: {error}")
    print("SEQUENCE_FLOPS FAIL")
    sys.exit(1)

# A flop instance is one cell line whose instance name holds the register.
# Synthesis names the register after the output port that it drives
# (lane_oldest) or after the RTL signal (oldest_seq).
pattern = re.compile(
    r"^\s*(SDF\w+|DFF\w+)\s+\\?(\S*u_dispatch\.(?:oldest_seq|lane_oldest)\[(\d+)\]\S*)\s*\(",
    re.M)
found = {}
for cell, name, bit in pattern.findall(text):
    found[int(bit)] = (cell, name)

expected = args.lanes * args.bits
missing = [bit for bit in range(expected) if bit not in found]
print(f"{'Bit':>4}  {'Cell':<24} Instance")
for bit in sorted(found):
    print(f"{bit:>4}  {found[bit][0]:<24} {found[bit][1]}")
print(f"oldest_seq flops: {len(found)} of {expected}, missing {missing if missing else 'none'}")
if missing or len(found) != expected:
    print("SEQUENCE_FLOPS FAIL")
    sys.exit(1)
print("SEQUENCE_FLOPS PASS")
