#!/usr/bin/env python3
# ============================================================================
# make_bad_floorplan.py
# Copy of a placed DEF that breaks two floorplan rules
# ============================================================================
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_floorplan.py PLACED.def BAD.def")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as stream:
        lines = stream.read().split("\n")

    die = next((re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                for line in lines if line.startswith("DIEAREA")), None)
    if die is None:
        sys.exit(f"{source}: no DIEAREA")
    die_x1 = int(die.group(3))

    turned = None
    for index, line in enumerate(lines):
        match = re.match(r"(\s*- (\S+) fakeram7_64x256 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\S+)( .*)", line)
        if match:
            lines[index] = match.group(1) + "W" + match.group(4)
            turned = match.group(2)
            break

    moved = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*- (s_axis_tdata\[\d+\]) \+ NET", line)
        if not match:
            continue
        for offset in range(1, 6):
            placed = re.match(r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)", lines[index + offset])
            if placed:
                x = int(placed.group(2))
                lines[index + offset] = f"{placed.group(1)}{die_x1 - x} {placed.group(3)}{placed.group(4)}"
                moved = match.group(1)
                break
        if moved:
            break

    if turned is None or moved is None:
        sys.exit(f"{source}: no record buffer or no input stream pin to change")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{target}: {turned} turned to R90, {moved} moved to the east edge")


if __name__ == "__main__":
    main()
