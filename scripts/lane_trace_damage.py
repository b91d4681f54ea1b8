#!/usr/bin/env python3
# ============================================================================
# lane_trace_damage.py
# Lane netlist copy with one damaged inverter
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--lane", type=int, default=2)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    print(f"cannot read {args.netlist}: {error}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Cells and their nets
# ----------------------------------------------------------------------------

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN"}

cells = {}
driver = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = dict(pin.findall(body))
    cells[name] = (cell, pins, match.start(1))
    for port, net in pins.items():
        if port in outputs and net:
            driver[net] = name

# ----------------------------------------------------------------------------
# Nearest inverter behind the tuple flops
# ----------------------------------------------------------------------------

# Breadth first from the D pins of the lane's tuple_q flops, so the chosen
# inverter sits as close to a tuple bit as the netlist allows. Synthesis may
# name them after the lane's tuple port.
prefixes = (f"\\gen_lane[{args.lane}].u_lane.tuple_q[", f"\\gen_lane[{args.lane}].u_lane.tuple[")
level = [name for name in sorted(cells) if name.startswith(prefixes)]
if not level:
    print(f"no tuple_q flops of lane {args.lane} in {args.netlist}")
    sys.exit(1)

seen = set(level)
chosen = None
depth = 0
while level and chosen is None and depth < 8:
    depth += 1
    following = []
    for name in level:
        cell, pins, _ = cells[name]
        for port, net in sorted(pins.items()):
            if port in outputs or port in {"CLK", "SE", "SI"} or net not in driver:
                continue
            source = driver[net]
            if source in seen:
                continue
            seen.add(source)
            following.append(source)
    for name in sorted(following):
        if cells[name][0].startswith("INVx"):
            chosen = name
            break
    level = following

if chosen is None:
    print(f"no inverter within {depth} cells of the tuple_q flops of lane {args.lane}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

cell, pins, start = cells[chosen]
buffer = re.sub(r"^INVx\w+?_", "BUFx2_", cell)
damaged = text[:start] + buffer + text[start + len(cell):]
with open(args.out, "w") as out:
    out.write(damaged)

print(f"swapped {chosen} ({cell}) for {buffer}, {depth} cells before a tuple_q flop of lane {args.lane}")
