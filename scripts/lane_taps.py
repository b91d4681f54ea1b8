#!/usr/bin/env python3
# ============================================================================
# lane_taps.py
# Lane boundary taps of the lane trace testbench
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("--groups", type=int, default=8)
parser.add_argument("--root", default="u_bench.dut")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Register bits at the lane boundary
# ----------------------------------------------------------------------------

# Every lane input is a register of the framer, the crossbar, the
# configuration unit or the reset tree, and every lane output is a lane
# register, so each tap names one flop. Each entry is (tap bit, register bit).
taps = []


def vector(tap, register, width):
    for bit in range(width):
        taps.append((f"{tap}[{bit}]", f"{register}[{bit}]"))


vector("framer_wr_data", "u_framer.wr_data", 256)
vector("framer_wr_en", "u_framer.wr_en", args.lanes)
vector("framer_wr_half", "u_framer.wr_half", args.lanes)
vector("framer_wr_row", "u_framer.wr_row", 6 * args.lanes)
vector("framer_rec_valid", "u_framer.rec_valid", args.lanes)
vector("framer_rec", "u_framer.rec", 24)
vector("crossbar_token_full", "u_crossbar.token_full", args.lanes)
vector("config_schema_wr", "u_config.cfg_schema_wr", args.lanes)
vector("config_schema_rd", "u_config.cfg_schema_rd", args.lanes)
vector("config_schema_addr", "u_config.cfg_schema_addr", 6)
vector("config_schema_wdata", "u_config.cfg_schema_wdata", 28)
vector("lane_reset", "rst_lane", args.lanes)

for lane in range(args.lanes):
    for group in range(args.groups):
        taps.append((f"crossbar_entry_full[{lane}][{group}]",
                     f"u_crossbar.gen_group[{group}].gen_lane[{lane}].second_valid"))
    unit = f"gen_lane[{lane}].u_lane"
    taps.append((f"lane_tuple_valid[{lane}]", f"{unit}.tuple_valid_q"))
    taps.append((f"lane_token_valid[{lane}]", f"{unit}.token_valid_q"))
    taps.append((f"lane_release[{lane}]", f"{unit}.release_q"))
    vector(f"lane_tuple[{lane}]", f"{unit}.tuple_q", 81)
    vector(f"lane_token[{lane}]", f"{unit}.token_q", 70)

# ----------------------------------------------------------------------------
# Flops in the netlist
# ----------------------------------------------------------------------------

# A flop is a cell instance named after its register with the synthesis
# suffix ($_DFF_P_, $_DFFE_PP_ and the like). Its state is read at QN,
# inverted, or at Q.
try:
    text = open(args.netlist).read()
except OSError as error:
    print(f"cannot read {args.netlist}: {error}")
    print("LANE_TAPS FAIL")
    sys.exit(1)

# Synthesis names a register that drives a lane output after the port
# (tuple_q becomes tuple), so both names are taken.
aliases = {}
for lane in range(args.lanes):
    unit = f"gen_lane[{lane}].u_lane"
    for port, register in (("tuple_valid", "tuple_valid_q"), ("token_valid", "token_valid_q"),
                           ("release_half", "release_q")):
        aliases[f"{unit}.{port}"] = f"{unit}.{register}"
    for port, register, width in (("tuple", "tuple_q", 81), ("token", "token_q", 70)):
        for bit in range(width):
            aliases[f"{unit}.{port}[{bit}]"] = f"{unit}.{register}[{bit}]"

wanted = {register for _, register in taps}
instance = re.compile(r"^\s*(\w+)\s+\\((\S+?)\$_\w+)\s+\((.*?)\);", re.M | re.S)
found = {}
for cell, name, register, pins in instance.findall(text):
    register = aliases.get(register, register)
    if register not in wanted:
        continue
    if register in found:
        print(f"register {register} has two flops")
        print("LANE_TAPS FAIL")
        sys.exit(1)
    if re.search(r"\.QN\s*\(", pins):
        found[register] = (cell, "\\" + name, "QN", "~")
    elif re.search(r"\.Q\s*\(", pins):
        found[register] = (cell, "\\" + name, "Q", "")
    else:
        print(f"flop {register} ({cell}) has no Q or QN pin")
        print("LANE_TAPS FAIL")
        sys.exit(1)

missing = [register for register in sorted(wanted) if register not in found]
for register in missing[:20]:
    print(f"missing flop: {register}")
if missing:
    print(f"{len(missing)} of {len(wanted)} flops missing in {args.netlist}")
    print("LANE_TAPS FAIL")
    sys.exit(1)

lines = []
for tap, register in taps:
    cell, name, pin, invert = found[register]
    lines.append(f"assign {tap} = {invert}{args.root}.{name} .{pin};")

cells = {}
for cell, _, _, _ in found.values():
    cells[cell] = cells.get(cell, 0) + 1
for cell in sorted(cells):
    print(f"{cells[cell]:>6}  {cell}")

with open(args.out, "w") as out:
    out.write(f"// Written by scripts/lane_taps.py from {args.netlist}\n")
    out.write("\n".join(lines) + "\n")

print(f"{len(taps)} taps written to {args.out}")
print("LANE_TAPS PASS")
