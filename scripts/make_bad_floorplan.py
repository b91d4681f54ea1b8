#!/usr/bin/env python3
# ============================================================================
# make_bad_floorplan.py
# Placed DEF copy breaking three floorplan rules
# ============================================================================
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_bad_floorplan.py PLACED.def CHAINS.txt BAD.def")
    source, chain_file, target = sys.argv[1], sys.argv[2], sys.argv[3]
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

    # Chain 0 starts in the middle of its region: its first flop and its
    # middle flop trade places.
    chain, members = None, []
    with open(chain_file) as stream:
        for line in stream:
            fields = line.split()
            if line.startswith("chain "):
                chain = fields[1]
            elif chain == "0" and line.startswith("  "):
                members.append(fields[0])
    swapped = None
    if len(members) > 2:
        first, middle = members[0], members[len(members) // 2]
        places = {}
        for index, line in enumerate(lines):
            match = re.match(r"\s*- (\S+) \S+ (\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+)", line)
            if match and match.group(1).replace("\\", "") in (first, middle):
                places[match.group(1).replace("\\", "")] = (index, match.group(2))
        if len(places) == 2:
            (first_index, first_place), (middle_index, middle_place) = places[first], places[middle]
            lines[first_index] = lines[first_index].replace(first_place, middle_place)
            lines[middle_index] = lines[middle_index].replace(middle_place, first_place)
            swapped = first

    if turned is None or moved is None or swapped is None:
        sys.exit(f"{source}: no record buffer, input stream pin or chain 0 flop to change")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))
    print(f"{target}: {turned} turned to R90, {moved} moved to the east edge, "
          f"{swapped} moved to the middle of chain 0")


if __name__ == "__main__":
    main()
