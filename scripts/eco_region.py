#!/usr/bin/env python3
# ============================================================================
# eco_region.py
# ECO cell changes confined to the framer
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, read_liberty  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KINDS = ("added", "removed", "resized", "moved", "rewired")


def read_def(path):
    components = {}
    regions = {}
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("REGIONS"):
                for line in lines:
                    if line.startswith("END REGIONS"):
                        break
                    match = re.match(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        regions[match.group(1)] = tuple(int(v) for v in match.groups()[1:])
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
        else:
            sys.exit(f"{path}: no COMPONENTS section")
        text = []
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line.strip())
    for statement in " ".join(text).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if match is None:
            sys.exit(f"{path}: cannot parse component: {statement[:100]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[name.replace("\\", "")] = (master, location)
    if len(components) != declared:
        sys.exit(f"{path}: {len(components)} components, the header says {declared}")
    return components, regions


def inside(box, location):
    return location is not None and box[0] <= location[0] <= box[2] and box[1] <= location[1] <= box[3]


# A unit path is the instance path ahead of the cell's own name. Cells that
# layout added, and the top's own gates, have none.
def unit_of(name):
    head, dot, _ = name.rpartition(".")
    return head if dot else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--released-netlist", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True, help="netlist of the repaired database")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scope", default="u_framer.")
    parser.add_argument("--limit", type=int, default=300, help="cells added, resized or moved")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    released, regions = read_def(args.released_def)
    eco, _ = read_def(args.eco_def)
    released_pins = {name: pins for name, (_, pins) in Netlist(args.released_netlist, cells).instances.items()}
    eco_pins = {name: pins for name, (_, pins) in Netlist(args.eco_netlist, cells).instances.items()}

    # Both netlists must be those of the layouts compared
    for netlist, components, path in ((released_pins, released, args.released_netlist),
                                      (eco_pins, eco, args.eco_netlist)):
        logic = {name for name, (master, _) in components.items() if not PHYSICAL.match(master)}
        stray = sorted(set(netlist) ^ logic)
        if stray:
            sys.exit(f"{path}: {len(stray)} cells differ from the DEF's logic cells, such as {stray[:5]}")

    # Framer region
    # The box around the released cells named under the scope
    points = [location[:2] for name, (master, location) in released.items()
              if name.startswith(args.scope) and location]
    if not points:
        sys.exit(f"{args.released_def}: no placed cell under {args.scope}")
    region = (min(p[0] for p in points), min(p[1] for p in points),
              max(p[0] for p in points), max(p[1] for p in points))

    # Changes by kind
    changes = {kind: [] for kind in KINDS}
    for name, (master, location) in eco.items():
        if name not in released:
            changes["added"].append(name)
            continue
        old_master, old_location = released[name]
        if master != old_master:
            changes["resized"].append(name)
        if location != old_location:
            changes["moved"].append(name)
        if name in eco_pins and eco_pins[name] != released_pins[name]:
            changes["rewired"].append(name)
    changes["removed"] = [name for name in released if name not in eco]

    # Every change by unit and place
    outside = []
    fill = dict.fromkeys(changes, 0)
    in_regions = dict.fromkeys(regions, 0)
    for kind, names in changes.items():
        table = released if kind == "removed" else eco
        for name in names:
            master, location = table[name]
            if PHYSICAL.match(master):
                fill[kind] += 1
                continue
            if not name.startswith(args.scope):
                unit = unit_of(name)
                reason = f"in {unit}" if unit else "unattributed, no unit path"
                outside.append((kind, name, master, reason))
            if not inside(region, location):
                outside.append((kind, name, master, "outside the framer region"))
            for region_name, box in regions.items():
                if inside(box, location):
                    in_regions[region_name] += 1

    logic = {kind: len(names) - fill[kind] for kind, names in changes.items()}
    counted = logic["added"] + logic["resized"] + len(set(changes["moved"]) - set(changes["resized"]))
    unattributed = sum(1 for item in outside if item[3].startswith("unattributed"))
    foreign = sum(1 for item in outside if item[3].startswith("in "))

    print("ECO cell changes against the released layout")
    print(f"input: {args.released_def}")
    print(f"input: {args.released_netlist}")
    print(f"input: {args.eco_def}")
    print(f"input: {args.eco_netlist}")
    print(f"Framer region: ({region[0]} {region[1]}) ({region[2]} {region[3]}) in DEF units")
    print()
    print(f"{'Change':10s} {'Logic':>7s} {'Fill':>7s}")
    for kind in changes:
        print(f"{kind:10s} {logic[kind]:7d} {fill[kind]:7d}")
    for region_name, count in in_regions.items():
        print(f"{count} changed logic cells in {region_name}")
    print(f"{foreign} changed cells in other units, {unattributed} unattributed")
    print()
    for kind, name, master, reason in outside:
        print(f"outside: {kind} {name} ({master}), {reason}")

    verdicts = [
        ("module", not outside, f"{len(outside)} changes outside {args.scope.rstrip('.')} or its region"),
        ("count", counted <= args.limit, f"{counted} logic cells added, resized or moved, limit {args.limit}"),
    ]
    for item, passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'}  {item:8s} {text}")
    passed = all(verdict[1] for verdict in verdicts)
    print(f"ECO_REGION {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
