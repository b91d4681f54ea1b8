#!/usr/bin/env python3
# ============================================================================
# make_bad_clock.py
# ECO layout copy with a framer clock buffer
# ============================================================================
import re
import sys

BUFFER = "u_framer.eco_selftest_clock"
MASTER = "BUFx2_ASAP7_75t_SL"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: make_bad_clock.py ECO.v ECO.def BAD.v BAD.def")
    netlist_in, def_in, netlist_out, def_out = sys.argv[1:]
    text = open(netlist_in).read()

    # First framer scan register and its clock net
    match = re.search(r"\n\s*SDFH\w+ \\(u_framer\.\S+) +\(\.CLK\(([^)]+)\)", text)
    if match is None:
        sys.exit(f"{netlist_in}: no framer scan register with CLK as its first pin")
    register, clock = match.group(1), match.group(2).strip()
    net = f"\\{BUFFER}_net "
    text = text[:match.start(2)] + net + text[match.end(2):]
    end = text.rindex("endmodule")
    text = text[:end] + f" {MASTER} \\{BUFFER}  (.A({clock}),\n    .Y({net}));\n" + text[end:]
    open(netlist_out, "w").write(text)

    # Buffer at the register's place in the DEF
    lines = open(def_in).read().split("\n")
    escaped = re.escape(register.replace("[", "\\[").replace("]", "\\]"))
    place = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            header = index
        found = re.match(rf"^\s*- {escaped} \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", line)
        if found:
            place = (found.group(1), found.group(2), index)
            break
    if place is None:
        sys.exit(f"{def_in}: {register} is not placed")
    count = int(lines[header].split()[1])
    lines[header] = f"COMPONENTS {count + 1} ;"
    lines.insert(place[2], f"    - {BUFFER} {MASTER} + PLACED ( {place[0]} {place[1]} ) N ;")
    open(def_out, "w").write("\n".join(lines))
    print(register)


if __name__ == "__main__":
    main()
